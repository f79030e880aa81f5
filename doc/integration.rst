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
at the height of its partition's M6 band. The LDPC pins are grouped in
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

6 Partition abstract and views
==============================

Each level is handed off with the views below.

=========== ================================================================
View        Content
=========== ================================================================
LEF         outline, signal pins, M6 power pins, obstructions on M1 to M6
            that leave the free M6 tracks of the band open to the top
Liberty     timing model for each corner (SS 0.63 V 100 C and FF)
GDS         full layout
Netlist     routed Verilog netlist
SPEF        parasitics for each corner
SDC         constraints for ``func`` and ``shift``
=========== ================================================================

Each Liberty view is written in a session that holds only its own corner,
from constraints without a driving cell on the clock port, because the
timing model would otherwise add the clock driver's delay to every arc.
The top is timed with the partitions' Liberty views, which leave out the
paths inside a partition, so timing across both levels is also checked
flat. The macros have only a typical Liberty view, used at every corner
with a 10% derate, so every timing and power figure through a macro is an
estimate.

7 Power connection
==================

The design has one supply, VDD with VSS. Each rail has its own bump array
on M9 at a 50 um pitch, and the VDD and VSS arrays are offset by half a
pitch. The bumps are the only sources of the top's grid. M8 and M9 form a
mesh, and M7 straps connect it to the partitions' M6 power straps, which
are the partition's power pins. The partition's straps continue under the
top's buses in the M6 band.

The IR limit is 3% static drop per rail at 1.25 times the virus power,
measured from the bumps, so the package and board are outside it. It is
shared out as 0.48% for a partition from its M6 pins and 1.92% for the
top from the bumps to the partition pins and its own cells, both at the
virus power, as *Parisite-CEQ physical implementation*, section 7.2,
derives. The partition pitch is not a multiple of the bump pitch, so each
instance lands differently on the bumps. Each instance's worst drop per
rail is therefore reported as the top's drop at its pins plus the
partition's own.

8 Scan and memory test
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

9 What the system must do
=========================

9.1 FFT engines and LDPC decoders
---------------------------------

Each FFT engine must present its eight channels on the wheel of eight
slots, symbol and frame aligned, with ``sos`` and ``sof`` on bin 0 of all
eight channels in one wheel turn, at 102.4 M subcarriers/s per channel.
The FFT input has no back-pressure. Each LDPC decoder must take one word
in any cycle, because the LDPC output has no back-pressure either.

9.2 MAC after a core reset
--------------------------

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

9.3 MAC after a fabric reset
----------------------------

A reset of the fabric domain alone leaves the partitions running with
their registers and maps. The MAC resends the inbound packet that the
reset cut. Reports that were in the top's outbound FIFO are lost without
a count, and a status request after the reset shows the drops that the
partitions counted.

9.4 Maps and reports in normal operation
----------------------------------------

The MAC sends the map for frame N+1 after it has received the frame
report of frame N, and the commit must reach the partitions more than
eight cycles before the ``sof`` of frame N+1. A ``BIST_START`` write
clears both maps, so a map must follow it. The MAC should keep
``mac_out_tready`` high most of the time. At the end of a frame each
partition can report up to 128 bursts, and a partition whose report FIFO
stays full drops later bursts and counts them in ``drop_cnt``. The MAC
can read the counts at any time with ``STATUS_REQ``.

10 Open items
=============

The following items are open.

* No layout run has been made. The partition outline, the die size and
  every physical figure here are planned, and the outline is fixed at RTL
  freeze from the first routed trial.
* The partition's 0.60 ns port budget awaits the first timing of the top
  with the partition's Liberty views.
* The widths of the M8 and M9 straps are set from the first power figure,
  and the top's expected drop of 1.7 to 2.1% at virus power is not yet
  below its 1.92% limit.
* The scan chain lengths are known only after stitching.
* No view has been produced yet.
