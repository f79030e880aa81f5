=====================================================
Parisite-CEQ integration notes
=====================================================

1 Design
========

Parisite-CEQ is the upstream OFDMA channel estimator and equalizer of a
DOCSIS 3.1 headend receiver. It sits between eight FFT engines, which
deliver 64 channels of 96 MHz, and eight LDPC decoders, and takes its
configuration and maps from the MAC, to which it returns burst, frame and
status reports. It is delivered as one top level, ``ceq_top``, that holds
eight instances of the hardened partition ``ceq_part``. These notes give
what the chip needs to connect, clock, power and test it. The ports and
formats are given in *Parisite-CEQ interface*, and the floorplan in
*Parisite-CEQ physical implementation*.

2 Levels and instances
======================

The design has the two levels below.

============ ===== ====================== ============== ========================
Level        Count Clocks                 Signal layers  Power
============ ===== ====================== ============== ========================
``ceq_top``  1     ``core_clk``,          M1 to M7       bumps on M9, M8 and M9
                   ``fabric_clk``                        mesh
``ceq_part`` 8     ``core_clk``           M1 to M6       M6 strap pins
============ ===== ====================== ============== ========================

Partition P is instance ``u_part<P>``. It takes ``fftP_*``, drives
``ldpcP_*``, answers to bit P of a packet's mask, and owns scan chains
4P to 4P+3. Instances 0 to 3 form the north row from west to east, and
instances 4 to 7 the south row, mirrored about the x axis. The
partitions contain all 104 macros. The top's own logic holds no macro.

3 Clocks and resets
===================

The chip must supply the clocks and resets below.

================== ========================================================================
Signal             Requirement
================== ========================================================================
``core_clk``       1.06 GHz (943 ps) in ``func``, 100 MHz in ``shift``. Setup uncertainty
                   28 ps and hold uncertainty 8 ps, jitter of the source included.
``fabric_clk``     500 MHz in ``func``, asynchronous to ``core_clk``, 100 MHz in
                   ``shift``. Setup uncertainty 60 ps, hold 8 ps.
``core_rst_n``     Active low, asserted and released at any time. Held low for at least
                   16 cycles of both clocks, with both clocks running.
``fabric_rst_n``   As ``core_rst_n``. Either reset can be asserted alone.
``test_mode``      0 in ``func``, 1 in ``shift``.
``scan_en``        0 in ``func``, 1 in ``shift``.
================== ========================================================================

Both clocks must run during a reset, because every flip-flop is reset
synchronously. Each reset is synchronized in its own domain at the top,
so the top's logic follows its pin three cycles later. The core reset
reaches the partitions through pipeline stages in the spine, and their
logic follows the pin seven core cycles later. In ``test_mode`` the
synchronizers are bypassed, so that the tester controls the resets
directly.

4 Pins by edge
==============

Each interface sits on one die edge. The pins per edge are these.

======= ================================================== ====== ==========
Edge    Pins                                               Count  Clock
======= ================================================== ====== ==========
west    ``fftP_data[31:0]``, ``fftP_valid``                264    core
east    ``ldpcP_data[39:0]``, ``ldpcP_valid``              328    core
north   ``mac_in_*``, ``mac_out_*``                        150    fabric
north   ``fabric_clk``, ``fabric_rst_n`` at the centre     2
south   ``core_clk``, ``core_rst_n`` at the centre         2
south   ``test_mode``, ``scan_en``, ``scan_in[39:0]``,     82     shift
        ``scan_out[39:0]``
======= ================================================== ====== ==========

The FFT pins of the north-row partitions are grouped near the north row,
and those of the south row near the south row, so that each bus enters
at the height of its partition's upper M6 band. The LDPC pins are grouped in
the same way. In the constraints every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

5 Port timing budgets
=====================

5.1 Top ports
-------------

The budgets at the top's ports are external delays against the port's
clock. The table also gives what is left inside after the setup
uncertainty. All minimum delays are 0.

============= ======= =================== ============================================
Ports         Mode    External delay      Left inside
============= ======= =================== ============================================
``fft*``      func    380 ps input        943 - 380 - 28 = 535 ps to the port register
``ldpc*``     func    420 ps output       943 - 420 - 28 = 495 ps from the register
``mac_*``     func    1.0 ns each way     2,000 - 1,000 - 60 = 940 ps
every port    shift   2.0 ns each way     10,000 - 2,000 - 28 = 7,972 ps
============= ======= =================== ============================================

Every FFT and LDPC pin is registered at the die edge. A word at an FFT
pin reaches the partition's pins three cycles later, and an LDPC word
leaves the partition three cycles before it reaches the die edge.

5.2 Partition ports
-------------------

Every partition port is registered inside the partition at its edge, and
the top drives and samples each one from a register in the spine or in a
channel, so every path between the levels runs from a flop to a flop. The
partition is constrained with an external delay of 0.60 ns on every input
and output in ``func``, against ``core_clk`` at its clock pin. That
leaves 943 - 600 - 28 = 315 ps inside the partition, which covers a
buffer and the short wire to the edge register, and gives the top
600 ps for its register, the wire and the clock latency difference
between the levels. In ``shift`` the partition's ports have 2.0 ns each
way, as the top's have. The paths between the levels are checked flat
with each level's routed netlist and parasitics.

6 Hand-off views
================

``make handoff`` builds the views of both levels into
``build/handoff/ceq_part`` and ``build/handoff/ceq_top``, from each
level's final database and its whole sign-off run. On a clean checkout it
runs the flow and the sign-off of both levels first. A sign-off run that
ends in SIGNOFF FAIL gives no view, while an open run gives them, so that
the views come from the best routed database until the design is signed
off. The views are built, never kept in the repository. ``make
handoff-sdc-check`` then times each level's views with its hand-off SDC
alone (section 6.3).

6.1 Views
---------

Each level is handed off with the views below, each named after its level
(``ceq_top.gds``, ``ceq_top_SS.lib``, ``ceq_top_func_SS.sdc``).

============ ================================= ===================================================
View         Made from                         Leaves out or estimates
============ ================================= ===================================================
GDS          the flow's layout, merged with    the macros, whose cells are empty because the
             the kit's cell GDS and, for the   kit's memories ship no GDS
             top, the partition's GDS
Database     the flow's final ODB and its DEF
LEF          the partition's abstract, and     the bump positions
             ``write_abstract_lef`` for the
             top
Liberty      ``write_timing_model``, one       the paths inside the level, the top's pin design
             session for each of SS, TT and FF rules and any macro view but the typical one
Netlist      sign-off's export of the final    physical cells (filler and taps)
             database, without and with
             supply pins (``_pg``)
SPEF         sign-off's extraction at SS, TT   the partitions' nets, in the top's file
             and FF
SDC          sign-off's constraints of         the exceptions' written reasons, which stand in
             ``func`` and ``shift`` at SS, TT  the project's constraints. Each file holds for
             and FF, as plain SDC              one corner (section 6.3).
============ ================================= ===================================================

6.2 LEF and Liberty
-------------------

The partition's LEF holds its outline, signal pins, M6 power pins and
obstructions on M1 to M6 that leave the free M6 tracks of the band open to
the top. The top's LEF closes every layer that the top uses, M1 to M9,
over the whole die (732 x 333.728 um), since nothing may route over the
chip. Its supply pins carry the whole grid of each rail, from the M1 rails
to the M9 straps, so the view of run T7 is 15.9 MB. The bumps stand on the
50 um grids of section 7.1.

Each Liberty view is written in a session that holds only its own corner,
from the ``func`` constraints read without ``set_driving_cell``. With
several corners loaded every view takes the slow clock-to-output, and
with the driving cell the model would add the input driver's delay to
every arc. The top's model times the partitions by their own view of the
same corner. Its output arcs run from the clock ports and hold the clock
tree's insertion delay. On T7, ``ldpc0_valid`` follows ``core_clk`` by
894 ps at SS, 672 ps at TT and 544 ps at FF, at the smallest load. The
area in the top's Liberty views is the cells' area (129,118 um2 on T7),
not the die's, so the LEF gives the size. Every view of both levels
carries the cells' transition limit (320 ps) on each input and, on each
output, the load at which the pin's own transition table reaches that
limit, since ``write_timing_model`` writes no design rule. The top's view
was written and read on T7 before the limits were added to it. The macros have only a typical
Liberty view, used at every corner with a 10% derate, so every timing and
power figure through a macro is an estimate. The top is timed with the
partitions' Liberty views, which leave out the paths inside a partition,
so timing across both levels is also checked flat.

6.3 Netlist, parasitics and constraints
---------------------------------------

The netlists and parasitics are those that sign-off exported and
extracted from the final database, so their instance and net names agree.
The top's netlist instantiates ``ceq_part``, which the partition's netlist
defines. The kit has one set of extraction rules, so the SS, TT and FF
parasitics are the same file under three names (as on R8 and T7). The
top's SPEF covers the top's nets, with each partition as a block. For
timing across the levels, each partition's SPEF is read for each instance
with ``-path u_part<P>``.

The SDC files are plain SDC, one for each mode and corner
(``ceq_part_func_SS.sdc``), written by ``scripts/handoff_sdc.tcl`` from the
level's sign-off run. They hold no ``source``, procedure, variable or loop,
only commands with literal values on ports, clocks and library cells, in
ps and fF. Each file holds the mode's constraints as sign-off's timer held
them at that corner, with the clocks propagated and on-chip variation
analysis set.

In the project's constraints every port budget counts from the clock
arrival at one register, the one nearest the mean arrival of the clock's
registers, which the sign-off tool's SDC helper finds in the loaded design
and names as a reference pin. In the hand-off SDC that arrival is written
out as a number, as sign-off's timing of the mode and corner took it. The
late arrival is added to every maximum input delay and subtracted from
every maximum output delay, and the early arrival is used in the same way
for the minimum delays. The arrival moves with the corner, and sign-off
picks the register at each corner afresh, so each file holds for its own
corner alone. Each file lists its reference pins with their late, early
and mean arrivals in a comment at its head.

The generator takes the reference figures from the sign-off run. It reads
the Liberty files, database and parasitics that sign-off's timer read for
the mode and corner (the head of that session's script) and the
constraints that the timer held (its ``write_sdc`` record,
``effective.sdc``), which name the reference pin of each budget. It loads
them as sign-off's session does and reads the late and early arrival at
that pin. Their mean must equal, within 0.002 ps, the reference arrival
that sign-off recorded for the pin (``sta.tsv``), or the generator stops.
Sign-off records that mean alone, which lies half the derated spread of
the clock path from either arrival, so the two arrivals are read in this
way and held to sign-off's figure.

``make handoff-sdc-check`` (``scripts/handoff_sdc_check.py``) times each
level's hand-off netlist, with the SPEF and hand-off SDC of each mode and
corner, in a fresh OpenSTA session that reads no project constraint and
nothing of the sign-off tool. It reads the Liberty files that sign-off's
session read at that corner, with the partition's hand-off view in place
of its abstract at the top. Sign-off reads the kit's sequential libraries
through its own copy, in which the clock gate's falling arc has no
condition, because with the kit's files OpenSTA passes no rising edge
through a clock gate whose test enable is held at 1 and leaves the gated
registers untimed in ``shift``. The check reads that copy from the
sign-off run's folder, and an integrator who times ``shift`` in OpenSTA
needs the same. Beyond the SDC
the session only switches on the recovery, removal and clock gating
checks, as sign-off does, since no SDC command sets them. The check
compares the worst setup and hold slack with sign-off's figures and every
endpoint's slack with sign-off's own, and fails where any differs by more
than 1 ps or where a figure or an endpoint is found on one side only. The
worst slacks alone would miss a wrong budget on a port whose paths are not
the worst. ``make handoff-sdc-check-fault`` moves the late core clock
reference of the partition's ``func`` SS file 10 ps later, which the
check must refuse.

The table gives the check's report on the hand-off views of partition
run R13 and its whole sign-off run, in ps. Diff is the hand-off figure
less sign-off's, and the last figure is the largest difference at any
endpoint. The top's rows are empty because the top on R13's views has no
passing sign-off run yet (``runs/mends_r13.rst``, section 3).

======== ===== ====== ======== ======== ===== ======== ======== ===== ========= ==========
Level    Mode  Corner Sign-off Hand-off Diff  Sign-off Hand-off Diff  Endpoints Endpoint
                      WNS      WNS            WHS      WHS                      diff
======== ===== ====== ======== ======== ===== ======== ======== ===== ========= ==========
ceq_part func  SS     +3.3     +3.3     +0.00 +27.1    +27.1    +0.00 40,830    0.00
ceq_part func  TT     +167.1   +167.1   +0.00 +14.5    +14.5    +0.00 40,830    0.00
ceq_part func  FF     +202.2   +202.2   +0.00 +6.1     +6.1     +0.00 40,830    0.00
ceq_part shift SS     +7750.5  +7750.5  +0.00 +27.1    +27.1    +0.00 40,830    0.00
ceq_part shift TT     +7824.1  +7824.1  +0.00 +14.5    +14.5    +0.00 40,830    0.00
ceq_part shift FF     +7859.2  +7859.2  +0.00 +6.1     +6.1     +0.00 40,830    0.00
ceq_top  func  SS
ceq_top  func  TT
ceq_top  func  FF
ceq_top  shift SS
ceq_top  shift TT
ceq_top  shift FF
======== ===== ====== ======== ======== ===== ======== ======== ===== ========= ==========

7 Power connection
==================

7.1 Grid and limit
------------------

The design has one supply, VDD with VSS. Each rail has its own bump array
on M9 at a 50 um pitch, and the VDD and VSS arrays are offset by half a
pitch. The bumps are the only sources of the top's grid. M8 and M9 form a
mesh, and M7 straps connect it to the partitions' M6 power straps, which
are the partition's power pins. No partition strap lies in the M6 bands
of the top's buses, and a pair of straps stands against each band edge.

The IR limit is 3% static drop per rail at 1.25 times the virus power,
measured from the bumps, so the package and board are outside it. It is
shared out as 0.48% for a partition from its M6 pins and 1.92% for the
top from the bumps to the partition pins and its own cells, both at the
virus power, as *Parisite-CEQ physical implementation*, section 7.2,
derives. The partition pitch is not a multiple of the bump pitch, so each
instance lands differently on the bumps.

7.2 Worst drop per instance
---------------------------

Each instance's worst drop per rail is the top's worst point inside the
instance's footprint plus the partition's own worst drop.
``make instance-ir`` forms it from the two levels' sign-off runs. The
top's point is taken from the top's voltage file within the instance's
placed outline in the top's DEF, so each instance has its own place on the
bumps. The top's analysis draws each partition's current at one node per
rail, which joins the partition's M6 power pins at the mean position of
their shapes. Each footprint therefore holds exactly one point of the
top's voltage file per rail, which stands for the drop at the partition's
pins. The partition's own drop is its worst point with ideal supplies at
its pins, and is the same for every instance. The drop at 1.25 times the
virus power is the sum scaled linearly, because static drop is
proportional to the current.

The worst drops of the release run (R9 and T14, present virus case) are
listed below, in percent of the 0.7 V supply, with the top's worst point
for each instance in die coordinates. The ``ceq_top`` rows give the top's
own cells outside every footprint. The figures rest on the macros'
estimated power (section 8.1), so they are estimates.

========= ==== ======= ========= ======= ========== ========= =========
Instance  Rail Top (%) Partition Sum (%) At 1.25 x  x (um)    y (um)
                       (%)               (%)
========= ==== ======= ========= ======= ========== ========= =========
u_part0   VDD  1.774   0.288     2.062   2.577      95.997    240.625
u_part1   VDD  1.150   0.288     1.438   1.798      275.997   240.625
u_part2   VDD  1.225   0.288     1.513   1.891      455.997   240.625
u_part3   VDD  1.460   0.288     1.748   2.185      635.997   240.625
u_part4   VDD  1.763   0.288     2.051   2.564      95.997    93.102
u_part5   VDD  1.110   0.288     1.398   1.748      275.997   93.102
u_part6   VDD  1.213   0.288     1.501   1.876      455.997   93.102
u_part7   VDD  1.430   0.288     1.717   2.147      635.997   93.102
ceq_top   VDD  1.302             1.302   1.627      721.494   38.610
u_part0   VSS  1.313   0.291     1.604   2.005      95.997    240.241
u_part1   VSS  1.829   0.291     2.120   2.649      275.997   240.241
u_part2   VSS  1.196   0.291     1.487   1.859      455.997   240.241
u_part3   VSS  1.752   0.291     2.043   2.554      635.997   240.241
u_part4   VSS  1.372   0.291     1.663   2.079      95.997    93.486
u_part5   VSS  1.885   0.291     2.175   2.719      275.997   93.486
u_part6   VSS  1.253   0.291     1.543   1.929      455.997   93.486
u_part7   VSS  1.811   0.291     2.102   2.627      635.997   93.486
ceq_top   VSS  1.236             1.236   1.545      279.072   10.260
========= ==== ======= ========= ======= ========== ========= =========

Every instance and the top's own cells are within 3% at 1.25 times the
virus power. The worst is ``u_part5`` on VSS, 2.719%, and on VDD
``u_part0``, 2.577%. The partition's own worst points are 0.288% at the
delay line (VDD) and 0.291% at a burst context's write clock gate (VSS).
The figures come from ``make instance-ir`` within one ``make signoff``
from an empty build folder on commit 24be907, the release run of release
1.0 (``runs/release_1_0.rst``), on the sign-off runs of T14 (top
database ``614f68f67bd3``) and of R9 (partition database
``80852ec100ef``), both SIGNOFF PASS on RTL 886f067. Each partition
counts with 87.60 mW, its own run's power on the present virus case. On
T13 with R8 the worst was 2.720%, at the same point, and on T9 with R8
and the old case (84.52 mW a partition) 2.636%.

8 Power
=======

8.1 Virus and sustained power
-----------------------------

Sign-off gives each level's power at the TT corner on the testbench's
virus window and, in a run of its own, on the sustained run's window.
Its figures fall into groups that add up to the total: the clock tree
(every cell that drives a clock), registers, logic (the other standard
cells), macros and pads. Leakage lies within the groups and is also given
on its own. ``make power-ratio`` prints them with the ratio of the virus
run to the sustained run.

The partition's power on run R9 (release 1.0, commit 24be907) is given
below. The virus window is 1,400 cycles and the sustained window 26,504
cycles.

================================ ========== ========== =======
Group                            Virus (mW) Sustained  Ratio
                                            (mW)
================================ ========== ========== =======
Clock tree                       10.168     10.095     1.007
Registers                        16.276     15.975     1.019
Logic                            12.578     12.121     1.038
Macros (estimate)                48.573     41.089     1.182
Macros, Liberty and activity     24.573     17.089     1.438
Macros, fixed amount             24.000     24.000     1.000
Pads                             0          0
Total (estimate)                 87.595     79.281     1.105
Leakage, within the groups       1.794      1.790      1.002
================================ ========== ========== =======

The macro figures rest on the kit's abstract memory models, which have a
typical view only, and on a fixed 1.5 mW for each single-port and 3 mW
for each two-port macro, which the power analysis adds whatever the
access rate. They and the totals are therefore estimates.

The top's sign-off runs count each partition with the virus power of the
partition's own run, 87.60 mW, in both the virus and the sustained run.
Their ratio, 726.1 to 722.8 mW or 1.005, therefore shows the change in
the top's own cells alone. The chip's power below puts each partition's
own run of the same workload in its place, group by group (T14 with R9).

================================ ========== ========== =======
Group                            Virus (mW) Sustained  Ratio
                                            (mW)
================================ ========== ========== =======
Clock tree                       89.976     89.322     1.007
Registers                        136.611    133.645    1.022
Logic                            110.968    104.600    1.061
Macros (estimate)                388.582    328.714    1.182
Macros, Liberty and activity     196.582    136.714    1.438
Macros, fixed amount             192.000    192.000    1.000
Pads                             0          0
Total (estimate)                 726.137    656.281    1.106
Leakage, within the groups       14.423     14.387     1.002
Top's own cells, within these    25.375     22.036     1.151
================================ ========== ========== =======

The virus load draws 10.6% more than the sustained load. The partitions'
macros account for 86% of the difference: the state banks' pilot updates
and phase saves and the writes into the map buffer that is not in use
(each map buffer takes an access in 31% of the sustained window's cycles,
against 87.2% and 100% in the virus window). The fixed
amounts, which do not change with the load, are half of the macros'
power. Logic rises by 6.1% and registers by 2.2%.

8.2 Macro accesses
------------------

An access of a macro port takes a rising edge at its gated clock pin with
its enable asserted, at most one a cycle. The top functional rate of each
port under the virus load is given below as a share of the core cycles.

======================== ============ ======================================
Macros                   Port         Top functional rate
======================== ============ ======================================
State banks              single       14.1% in 256-bin symbols on the
                                      densest pilots (17.2% at most)
Map buffer in use        single       100%
Map buffer not in use    single       91.4% with 128-entry maps back to
                                      back
Delay line               read, write  100%
Burst contexts           read, write  75% on the densest pilots
======================== ============ ======================================

A state bank serves one channel, whose subcarriers arrive once in each
eight-cycle turn, and its cycle plan allows six accesses a turn. A pilot
update and a grant's phase save each take two accesses, so short grants
raise the rate. At 2,048 bins a full channel needs grants of 16
minislots, and the ceiling is then 12.7%. The map buffer that is not in
use takes the next map's entries from the MAC at two entries a fabric
beat (2.0 ns) while the other is read, which is 94.3% of the core cycles,
less the header and commit beats of each packet. The burst contexts take
one read and one write per data subcarrier, and on the densest pilots two
subcarriers in eight are pilots. The delay line and the map buffer in use
run at their ceiling.

The virus case gives every channel 16 grants of two minislots, all
4096-QAM on the densest pilots, and the MAC writes the next frame's map
back to back from 200 cycles before the window to its end. The stream
ends before the frame's last symbol, so no burst ends inside the case,
because the report order of bursts that end in the same symbol depends on
the fit engine's timing, which the reference model leaves open.

``make macro-access`` runs the partition bench with a counter on each
macro enable in the virus window (``tb/access``) and compares each
port's share with a bar just under its ceiling. Its fault target cuts one
state bank's count by a tenth and must fail. The counts of the old virus
case are from the same counters on R8. The partition bench delivers the
MAC's beats with gaps between packets, so the idle map buffer reaches
87.2% against the 91.4% that the MAC's rate allows, and its bar is 85%.

======================== ============ ============= ============== =====
Macros                   Port         Old virus     Virus          Bar
                                      case (R8)     case
======================== ============ ============= ============== =====
State banks              single       177 (12.6%)   197 (14.1%)    14.0%
Map buffer in use        single       1,400 (100%)  1,400 (100%)   99.9%
Map buffer not in use    single       0 (0%)        1,221 (87.2%)  85%
Delay line               read, write  1,400 (100%)  1,400 (100%)   99.9%
Burst contexts           read         1,053 (75.2%) 1,048 (74.9%)  74%
Burst contexts           write        1,048 (74.9%) 1,048 (74.9%)  74%
======================== ============ ============= ============== =====

The tables of sections 7 and 8.1 are from the release run of R9 and T14
on the present case. In the old virus case the multipliers beside the
state banks, which carry the largest current, changed their operands in
98 to 100% of the window's cycles, with about half of their operand bits
toggling (R8).

The top's run holds no pin inside a partition, so it gives no access
count of its own. At the ports of every instance it shows the partition
run's activity, ``fft_valid`` at 1 throughout the window and
``ldpc_valid`` at 1 for 74.9% of it (T7).

9 Scan and memory test
======================

The design has full scan with 40 chains, each within one clock domain,
so no lockup latch is needed. Chains 0 to 31 are the partitions' (chain
c of partition P is chain 4P+c), chains 32 to 37 are the top's core-clock
chains and 38 and 39 its fabric-clock chains. The chains are stitched
after placement, and their lengths are known only then. In ``shift`` the
tester holds ``test_mode`` and ``scan_en`` at 1 and drives both clock
pins at 10 ns.

Memory BIST is not run from the test pins. It is started in each
partition by a ``BIST_START`` configuration write from the MAC, and its
result returns in a status report.

10 What the system must do
==========================

10.1 FFT engines and LDPC decoders
----------------------------------

Each FFT engine must present its eight channels on the wheel of eight
slots, symbol and frame aligned, with ``sos`` and ``sof`` on bin 0 of all
eight channels in one wheel turn, at 102.4 M subcarriers/s per channel.
The FFT input has no back-pressure. Each LDPC decoder must take one word
in any cycle, because the LDPC output has no back-pressure either.

10.2 MAC after a core reset
---------------------------

A core reset clears every register, map and count, and the partitions
restart their frame count from 0 at the first ``sof`` they align to. The
MAC must then:

1. wait for ``mac_in_tready``, and resend any inbound packet that the
   reset cut
2. discard any outbound packet that ends in an abort beat
3. resend the configuration registers
4. send ``FRAME_SET`` with the number of the next frame, and the map for
   that frame
5. check the frame report of every partition at each ``sof``, and resend
   ``FRAME_SET`` and the map where a frame number is wrong or a frame is
   unmapped

Frames before the first match are unmapped and give no output.

10.3 MAC after a fabric reset
-----------------------------

A reset of the fabric domain alone leaves the partitions running with
their registers and maps. The MAC resends the inbound packet that the
reset cut. Reports that were in the top's outbound FIFO are lost without
a count, and a status request after the reset shows the drops that the
partitions counted.

10.4 Maps and reports in normal operation
-----------------------------------------

The MAC sends the map for frame N+1 after it has received the frame
report of frame N, and the commit must reach the partitions more than
eight cycles before the ``sof`` of frame N+1. A ``BIST_START`` write
clears both maps, so a map must follow it. The MAC should keep
``mac_out_tready`` high most of the time. At the end of a frame each
partition can report up to 128 bursts, and a partition whose report FIFO
stays full drops later bursts and counts them in ``drop_cnt``. The MAC
can read the counts at any time with ``STATUS_REQ``.

11 Open items
=============

Both levels are signed off on commit 785442a: the partition (run R10)
and the top (run T23) each give SIGNOFF PASS in their whole run and in
their run with the release bars, timing across the levels, checked flat
with both levels' routed views, passes in both modes at SS and FF, and the
skew across the hierarchy is 85.2 ps at SS and 62.1 ps at FF against 100
(``runs/top_final_t21.rst``). The hand-off views come from those
databases. Release 1.0 (commit 24be907) had missed that skew at SS (114.2
ps; ``runs/release_1_0.rst``, section 6). The following items remain
open.

* The top's setup margin is +4.1 ps at SS, on ``u_part4/ldpc_valid`` into
  the edge pipeline, which crosses the channel on twelve SLVT repeaters;
  the final stage closes it with a later capture clock at the edge
  pipeline's register. Hold is +4.3 ps at FF and the port skew 41.7 ps
  against 47.15.

* Each output arc of the partition's timing views is one table, that of
  the slowest path inside at nominal delay (``write_timing_model`` leaves
  the derates out), and the input arcs do not grow with the input slew.
  The top therefore reads hold from the partitions too well, since the
  faster paths inside are not in the table. The top's final stage
  corrects the output arcs for its own hold repair, but the top's
  sign-off run reads the views as given. Flat timing is the reading that
  holds across the levels.
* Each hand-off SDC holds for one corner, since its port budgets count
  from that corner's clock arrival, and it leaves out the exceptions'
  written reasons. Timing ``shift`` in OpenSTA needs sign-off's copy of
  the kit's sequential Liberty files (section 6.3).
* The macros are abstract models. Their GDS cells are empty, their timing
  is typical-only and derated, and their power is estimated (sections 6.1
  and 8.1).
* The virus case runs the map buffer that is not in use at 87.2% of the
  window's cycles, against the 91.4% that the MAC's rate allows, because
  the partition bench leaves gaps between map packets (section 8.2).
