=====================================================
Parisite-CEQ physical implementation
=====================================================

1 Design
========

Parisite-CEQ is built as one top level, ``ceq_top``, holding eight copies
of one hardened partition, ``ceq_part``. The partitions stand in two rows
of four on either side of a horizontal spine, and the south row is
mirrored about the x axis so that both rows face the spine. Each partition
contains 13 macros and about 26,000 cells. The top's own logic, about
14,000 cells, sits in the spine, and its repeaters, retiming flops and
port registers in the channels around the partitions.

This document began as the plan, before any layout run. Where a run has
since measured a figure, the text names the run, and the run records in
``runs/`` hold its report excerpts; the other figures are planned.

2 Partition outline
===================

2.1 Macros
----------

The macros take a fixed area, listed below with the footprints of the
PDK's abstracts.

======================== ===== ================ ============ ============
Macro                    Count Use              Size (um)    Area (um2)
======================== ===== ================ ============ ============
``fakeram_256x64``       8     state banks      16.72 x 42.0 5,617.9
``fakeram7_256x32``      2     maps             8.36 x 42.0  702.2
``fakeregfile_128x64``   2     burst contexts   8.36 x 33.6  561.8
``fakeregfile_64x64``    1     delay line       8.36 x 28.0  234.1
Total                    13                                  7,116.0
======================== ===== ================ ============ ============

2.2 Utilization and size
------------------------

Partition utilization is the standard-cell area over the core area less
the macro footprints. Taps, the clock tree and buffers count as cells, but
filler and decap do not. The target is 53% on the routed partition. The
sign-off command's ``utilisation_pct``, which counts the macros as cells,
is reported beside it.

The synthesized partition is planned at about 26,000 cells and
4,150 um2. Scan, the clock tree, hold buffers on the macro inputs and
timing repair are expected to add 20 to 40% before the routed database,
so the outline is sized from routed area. The arithmetic for a width of
168 um is below.

======================================== ================ ================
Step                                     +20%             +40%
======================================== ================ ================
Routed cell area (um2)                   4,980            5,810
Core less macros at 53% (um2)            9,400            10,970
Core with macros (um2)                   16,520           18,090
Height at 168 um width (um)              98               108
======================================== ================ ================

The first outline, 168 x 103 um (17,304 um2), takes the middle of this
range. It holds (17,304 - 7,116) x 0.53 = 5,400 um2 of cells, which is
30% over the synthesized area. At that point ``utilisation_pct`` reads
(5,400 + 7,116) / 17,304 = 72%.

The first synthesis gave 6,900 um2 of cells, not 4,150 um2, and on this
outline the cells took 80% of the free core before placement. The
outline was therefore raised to 168 x 148.96 um (25,025 um2). It holds
(25,025 - 7,116) x 0.53 = 9,490 um2 of cells, which is the synthesized
area with 38% of growth. Placed, the partition reads 41.7% by this
definition and 58.8% by ``utilisation_pct``
(``runs/part_size_and_outline.rst``).

The first routed partition (run R2, ``runs/part_first_full.rst``) held
8,508 um2 of routed cells, 49.5% of the core less the macros of that
outline. The outline was therefore lowered to 168 x 142.88 um, which is
fixed at RTL freeze. The width stays at 168 um because it is set by the
bank row (section 3.1), so only the height moved. The height is a whole
number of rows inside the 1.08 um margins and keeps the M6 tracks on their
grid when the partition is mirrored.

======================================== ================
Step                                     Size
======================================== ================
Core (165.84 x 140.72 um, 521 rows)      23,337 um2
Core less macros                         16,221 um2
Cells at 53%                             8,597 um2
======================================== ================

The mends of the estimate and of the fit order after the freeze added
about 1,500 flops, and with them the routed cells took 59.9% (run R15).
Synthesis and repair therefore use the kit's weak-drive cells (the xp and
x1p forms of NAND, NOR, AOI, OAI and XNOR gates), which the platform bars
by default and which take up to a third less area than the x1 forms. On
the RTL of commit 2e5f32c they brought the synthesized area from 8,054 to
6,950 um2, and the queue depths of specification 7.2 to 6,786 um2. The
kit's delay cells stay barred, since ABC takes them for its smallest
buffer.

3 Partition floorplan
=====================

3.1 Bank row
------------

The floorplan is described in the master orientation, with the spine to
the south. The eight state banks form one row along the north edge, the
edge away from the spine. They stand in four mirrored pairs. The west bank
of a pair is flipped about the y axis so that the M4 pin edges of both
banks face one shared pin channel between them. The row takes
8 x 16.72 = 133.8 um of the 168 um width, which leaves 34 um for the four
pin channels and the margins at both ends.

Each pair serves two channels, and the logic that updates their state
words sits directly below the pair. The multipliers, which draw the most
current, are therefore spread across the width rather than bunched in one
place.

3.2 Logic region
----------------

The logic region lies between the bank row and the spine edge, and is
103 - 42 = 61 um high in the first outline. The datapath runs west to
east, so the maps and the delay line stand at the west end of the region,
beside the FFT pins, and the two burst-context macros at the east end,
beside the LDPC pins.

3.3 M6 bands
------------

Two horizontal bands of M6 are kept for the top, which routes its buses
over the partition there. Together they hold 746 tracks free of
partition metal, where a third of the 2,233 M6 tracks that the outline
holds at the 64 nm pitch, rounded up, is 745. The upper band, 34.3 um
(536 tracks) from the north edge, lies over the bank row and holds the
FFT and LDPC pins. It stops 8.8 um above the row's lower edge, where the
bank pins escape over the banks on M6. A band that reached past the row
left the pin channels without a horizontal track, and global routing
overflowed there (``runs/part_m6_band.rst``). The lower band, 14.3 um
(223 tracks) at y 64.7 to 79.0 um, lies in the middle of the logic, clear
of every macro's pins.

The top's FFT and LDPC buses pass over the partition in the upper band.
In each row, at most three 41-bit LDPC buses pass over the eastmost
partition, so at most 123 top wires cross any one partition. The top
routes nothing in the lower band, which it keeps in reserve.

Only one M6 power strap pair lies in a band, at the core's north edge in
the upper band, where it takes 13 tracks (section 7.1). No other strap
lies in a band or within 0.072 um of one, which is the spacing of a wire
wider than the minimum, so a minimum-width top wire fits on every other
band track. A track counts as free for the top when a minimum-width
wire on it keeps its spacing from every M6 shape of the partition across
the whole die: straps, vias, hard blockages and macros. The FFT and LDPC
pins are not counted against their tracks, because the top's wire to
each pin ends there. The floorplan check (``make check-floorplan``)
counts the free tracks on the placed partition, each once, and requires
745. The following table gives its count with the straps of run R12,
which crossed the bands, with the grid of R15, and with the present grid
(a placement at 4 threads).

======================== =================== ========= ============ ============ ============
Band                     y (um), now         Tracks    Free, R12    Free, R15    Free now
======================== =================== ========= ============ ============ ============
Upper                    108.576 to 142.880  536       457          536          523
Lower                    64.736 to 79.008    223       143 of 209   209 of 209   223
Both                                         759       600          745          746
======================== =================== ========= ============ ============ ============

Over the first and last 3 um of each band the partition's view obstructs
only its own M6 wires, so that the top's wires can cross the band's whole
width. In the upper band the FFT and LDPC pin nets enter the partition on
M6 there, and a pin net's own M6 wire is part of the pin's port in the
view, so that the top's wire that ends on the pin is judged against its
own net. Outside the bands the view closes M6 from one M6 spacing
(32 nm) beyond each band edge, where the partition's own nearest wire can
begin, so that a top wire on a band's outer track keeps its spacing and
the top can use all 745 tracks in the view.

3.4 Pins
--------

The pins stand on the edges below.

======================== ======= ========================= ======
Group                    Edge    Layer and place           Pins
======================== ======= ========================= ======
FFT input                west    M6, in the upper band     33
LDPC output              east    M6, in the upper band     41
Configuration            south   M5                        49
Reports                  south   M5                        66
Clock, reset and test    south   M5, clock pin at centre   12
Power                            M6 straps
======================== ======= ========================= ======

4 Top die
=========

4.1 Size
--------

The channels between partitions, and between the partitions and the die
edge, are 12 um wide. The spine is 24 um high. With the first outline and
with the present one the die is these sizes.

======================== ====================================== ==========
Dimension                Arithmetic                             Size (um)
======================== ====================================== ==========
Width                    4 x 168 + 5 x 12                       732
Height, first outline    2 x 103 + 24 + 2 x 12                  254
Height, second outline   2 x 148.96 + 24 + 2 x 12               345.9
Height, frozen outline   2 x 142.88 + 24 + 2 x 12, on the grid  333.728
======================== ====================================== ==========

The first die estimate of about 732 x 250 um rounds the first row. The
die of the frozen outline is 732 x 333.728 um, because the partition rows
stand on the 0.064 um M6 grid (11.968 um from the die edge to the south
row and 178.88 um to the north row).

4.2 Spine and channels
----------------------

The spine holds the reset logic, the configuration decoder, the report
merge, both CDC FIFOs and the MAC framing, with the configuration and
report buses and the clock trunk. A 24 um spine has 500 M4 and 375 M6
tracks. The channels hold only repeaters, the retiming flops of the edge
pipeline (2 x 8 x 33 for the FFT buses and 2 x 8 x 41 for the LDPC
buses) and the port registers at the die edges. Each bit's two retiming
flops stand in the channels nearest the thirds of its run from the
partition pin to its port register, so that no stage spans more than
about 190 um of the band. The placement stage places them before global
placement, in rows around the line from the pin to the port register.

The FFT buses enter at the west edge at the height of their row's M6
band, and the LDPC buses leave at the east edge in the same way. Soft
placement blockages keep global placement out of the edge strips, of the
channels outside the band rows, and of the whole central channel of each
row, under the MAC pins, so the MAC port registers and FIFOs stand in the
spine near its centre. Their wires to the MAC pins run
through the central channel of the north row and over the partitions on
M7, within the 1.0 ns budget of the fabric ports.

4.3 Instances
-------------

The instances are placed as follows.

============== ===== ============= ============== ===============
Instance       Row   Column (W-E)  Orientation    x origin (um)
============== ===== ============= ============== ===============
``u_part0``    north 0             R0             12
``u_part1``    north 1             R0             192
``u_part2``    north 2             R0             372
``u_part3``    north 3             R0             552
``u_part4``    south 0             MX             12
``u_part5``    south 1             MX             192
``u_part6``    south 2             MX             372
``u_part7``    south 3             MX             552
============== ===== ============= ============== ===============

The partition pitch of 180 um is not a multiple of the 50 um bump pitch,
so the four columns sit 12, 42, 22 and 2 um past a bump column. Every
instance lands differently on the bumps, and the IR drop is checked for
each instance.

5 Routing layers
================

The layers are shared between the levels as below.

============ ================================================================
Layer        Use
============ ================================================================
M1 to M5     partition signals and power
M6           partition signals and power straps outside the bands, top
             buses in the bands
M7           top signals and the straps that join M8 to the partitions' M6
M8, M9       power only
============ ================================================================

The top's global route ranges up to M8 at zero capacity. The global router
closes the last layer of its range over a block that obstructs the layer
below, so with a range ending at M7 it left no M7 over the partitions.

The router can end an M1 wire at a cell's edge, 9 nm beyond a pin, and
leave it 17 nm from the M1 of the abutted cell (run R18a), which the
flow's deck passes, since it filters out edges of 36 nm or less. The final stage therefore
sets two abutted cells with an M1 marker on their common edge one site
apart before its second route, and sign-off runs the project's M1 to M3
spacing deck on the whole die beside the flow's deck.

6 Clock structure
=================

6.1 Core clock
--------------

``core_clk`` enters at the south centre of the die and runs north through
the central channel of the south row to the centre of the spine. From
there the trunk runs along the spine as a balanced tree. It branches at
x = 186 and 546 um and ends in four taps at x = 96, 276, 456 and 636 um,
the centres of the partition columns. Each tap feeds the clock pins of the
north and south partition of its column, which both face the spine. Every
path from the spine centre to a tap is 270 um long, so the trunk adds no
systematic skew between partitions.

Each partition builds its own tree from its south-centre clock pin. The
clock buffers are spread over the logic region below the bank row rather
than bunched near the banks, where they would deepen the hot spot of the
multipliers. The partition's view puts its flops 214.5 to 279.6 ps after
its pin at SS.

The top's own registers in the spine and channels hang from the same
trunk. Beside each partition driver a tap buffer, fed from the same side
net, drives the tree of the top registers nearest to that column, so that
those registers share the trunk with the partitions' flops down to the
side buffer. Each tap's tree is built by the tree builder, with leaf
clusters of at most eight flops within 20 um, and every clock net longer
than 60 um takes a repeater. A tree buffer that still drives more than two
clusters' worth of sinks has them split by position behind buffers of
their own. The taps are fixed while the trees are built, because the tree
builder otherwise clones the driver of a net with distant sinks, as it
does a clock gate, and builds no tree below the clones.

The registers' latency is balanced to the middle of the partitions' flop
spread by chains of BUFx2 at the node or pin. The chains fill 80%, 90%
and then all of each gap in up to four rounds, and a port register gets
its own buffer once it is 20 ps early, because sign-off bounds the spread
of those registers (port skew, 5% of the period from the clock's mean).
The port registers are those on the timed paths from the data and scan
inputs and to the outputs.

The following table gives the insertion delay at the tree stage at SS of
run T8 against that of T7, whose top registers had a tree of their own
from the clock pin and were balanced to the partitions' latest flops.

================================== ============== ==============
Tree stage, SS                      T7             T8
================================== ============== ==============
Common path of top and partitions   none           pin to side
Top registers, earliest to latest   800.6 - 842.5  726.4 - 762.1
Partition flops, all instances      754.5 - 831.6  709.8 - 786.2
Hold buffers after the tree         10,606         7,705
Setup after the tree's repair       -63.8 ps       -28.7 ps
================================== ============== ==============

With no common path, the 5% derates put about 80 ps of pessimism on every
path between the levels. A trial on T5's placement had hung the top
registers on taps beside each partition driver, but from the partition
drivers' own nets, with the trunk's delay buffers at the clock pin. Its
registers under different taps then shared less of the trunk than they
did under the single tree, and at global route it read -69.2 ps of setup
at SS. On T8 every tap hangs from its side net, the trunk carries no delay
buffer above the sides, and the top registers' tree is about 80 ps shorter
than on T7.

The insertion delay of the core clock is budgeted by segment at SS, each
arrival taken midway between early and late as the skew check takes it.
The partitions' flops set the total: their tree spends 215 to 280 ps
after the pin. Everything above the side buffers is common to both
levels, so it is kept short and free of delay buffers. The balancing
chains stand below the sides, where they delay a partition's pin or a
tap as a whole. The top's registers must centre on the partitions' flops
with a spread of at most 60 ps, so that the skew across the hierarchy
stays under 100 ps with the partitions' own 45 ps.

The following table gives the budget against the routed top of T7 and T8
with R8 (``make clock-latency``, flat timing with extracted parasitics).

=================================== =============== ============= =============
Segment, SS                          Budget          T7            T8
=================================== =============== ============= =============
Pin to spine centre                  120             248 (1)       117
Spine centre to side buffer          140             140 - 154     108 - 132
Side buffer to partition pin         220             95 - 105      186 - 215
Partition pin to its flops           215 - 280       243 - 246     243 - 246
Top registers, from spine centre     450, mean at    522 mean      562 mean
                                     the flops'
Top registers, spread                60              100           93
Partition flops, all instances                       712 - 766     665 - 715
Top registers                                        725 - 825     625 - 718
=================================== =============== ============= =============

(1) T7 had six BUFx2 at the pin ahead of the partition trunk, and its top
registers hung from the pin itself.

T8 meets every segment's budget but the spread of the top's registers.
They were within 36 ps at the tree stage, on placement estimates, and
the extracted routes moved them by region, as on T6 and T7.

On the routed database the final stage gives every leaf buffer whose
first register arrives more than 40 ps ahead of the core clock's mean
over the port registers the next slower Vt of the same footprint. That
adds about 8 ps below the leaf and needs no new wire. On T9 it took 51
leaves, the top's earliest register moved from 625.0 to 633.4 ps, the
spread of the top's registers from 93.0 to 84.5 ps and the port skew from
46.9 to 41.3 ps.

A partition's clock pin keeps its BUFx24 driver: the clock stage's
balancing puts a partition's chain ahead of the driver, never at the pin
(from commit 0ead46c). On T14 two BUFx2 stood at the pins of ``u_part2``
and ``u_part6``, which then came 40 to 50 ps late.

The placement estimates misjudge the top's subtrees as a whole: on T16's
routed database they held the top's registers within 31 ps, the
extraction over 107 ps, with the subtree below tap 636 35 ps early and
the register tree below tap 276 29 ps late (``runs/top_clock_t15.rst``,
section 4). The final stage therefore balances the top's trees again on
the extraction before the early leaves' swaps (from commit 650425b).
From the taps down, a clock buffer whose latest register comes more than
40 ps after the partitions' flops' mean takes the next faster Vt, and one
whose earliest register comes more than 40 ps before it the next slower,
as long as the subtree's other end stays within the window and setup
holds.
No wire changes. On the trial T17 it swapped 12 buffers, the top's
registers spread over 75.2 ps and the chip over 85.2 ps at SS.

A register that captures from a partition and still misses setup after
the balance gets a later clock in the same way (from commit 910d57f): the
clock buffers above it, from its leaf up to its tap, take the next slower
Vt one step at a time until its slack reaches 5 ps. A step stays only
while the register's slack rises, the subtree stays inside the balance
window, no port register below it comes more than 40 ps after the clock's
mean (the port skew's limit is 47.15 ps) and the paths that the subtree
launches keep their slack. On T21 two steps, at the leaf and the split
above it (49 flops), took ``u_part4/ldpc_valid`` into the edge pipeline
from -10.8 to +5.2 ps; its data cross the channel on twelve repeaters
that are SLVT already.

Then every path below 5 ps takes SLVT on its LVT and RVT cells, registers
and clock gates left out. A port's path is judged as sign-off will judge
it: its delay counts from the register nearest the clock's mean, which
the session chose before the clock changes and sign-off chooses on the
final database, so an input's slack is read less the shift between the
two registers' arrivals and an output's plus it (T22: +14.7 ps for the
core clock; from commit 785442a).

6.2 Fabric clock
----------------

``fabric_clk`` enters at the north centre and drives only the MAC side of
the top, that is the MAC port registers and the fabric half of the CDC
FIFOs and framing near the spine centre. Its tree is local to that area.

6.3 Skew
--------

The skew targets are 80 ps within a partition and 100 ps across the
hierarchy. Because every partition has the same tree, the difference
between partitions comes from the trunk and its taps, which therefore
have 20 ps. In scan shift both clock pins run at 10 ns, and every clock
gate passes the clock while ``scan_en`` is 1.

7 Power grid and IR drop
========================

7.1 Grid
--------

Each rail has its own bump array at a 50 um pitch, with the VDD and VSS
arrays offset by half a pitch. Over the die that is about 14
by 5 bumps per rail. The bumps on M9 are the only sources of the top's
grid, and each is fed over its pad area. M8 and M9 form a mesh, and M7
straps join it to the partitions' M6 straps, which are the partition's
power pins. Inside the partition, the M5 and M6 straps are denser over
the logic region below the bank row, where the multipliers draw the most
current. The maps, the delay line and the contexts take M5 straps of
their own, 0.216 um wide at 1.35 um, so that the longest run of their M4
rails to a strap is 0.675 um and each rail takes a bar of eight V4 cuts.
With the logic pitch over them the drop peaked at 0.714% beside the delay
line (run R3); with these straps it is 0.301% (run R6). The M4 of each
V4 bar into a macro's 96 nm rail is 72 nm tall, inside the rail: pdngen
sized it to the rail, the macros' layouts draw no rail under it, and the
deck forbids an M4 height of an even multiple of 24 nm (M4.W.3; 5,826
markers in the windows that the sign-off run of T5 drew).

The M6 straps stay out of the top's bands (section 3.3), so the M5
straps alone carry the supply across a band. They run 13.5 um across the
lower band, and 33.2 um from the upper band's lower edge to the north end
of the bank row, where the banks and the cells of their pin channels draw
through them. A pair of M6 straps therefore stands against each band edge
inside the core, 0.072 um clear of the band, and a pair at the core's
north edge inside the upper band, so that the M5 straps over the bank row
are fed from both ends. A regular pair within half its pitch of such a
pair is left out. The partition has 35 M6 strap pairs, which are its
power pins, where the grid of R12 had 44. Run R15, without the north
pair, read 0.822% (VDD) and 0.836% (VSS) in sign-off at the north end of
the bank channels. Its routed database with the north pair added (not as
a pin, so still fed over the other pairs alone) read 0.492% on VSS and
passed on VDD. No run has taken the present grid to sign-off.

The following table gives the flow's own estimate of the worst static
drop of three grids on one placed partition (the placement of R13's sources). The drops are
OpenROAD's grid analysis, fed at the M6 pins as the sign-off command
feeds it, with each instance's virus power from R13's sign-off run. Only
77 of R13's 87.6 mW found their instance by name, so the figures are
estimates that compare the grids, not sign-off figures. Scaled to the
whole 87.6 mW, the grid of R15 read about 0.39% on each rail, and about
0.41% on the placement of R14a (``runs/part_m6_free.rst``), half of what
sign-off then read on R15, so the estimate does not decide the grid.

============================================ =============== ===============
Grid                                         VDD             VSS
============================================ =============== ===============
M6 straps through the bands (R12, R13)       2.01 mV, 0.29%  1.39 mV, 0.20%
M6 straps out of the bands                   2.80 mV, 0.40%  2.83 mV, 0.40%
Out of the bands, a pair at each band edge   2.37 mV, 0.34%  2.40 mV, 0.34%
============================================ =============== ===============

No M5 strap runs over a macro's pin column. On R7 a VDD strap of the
core grid (x 150.012 to 150.132 um) lay over the M4 pins of bank 7 (x
150.066 to 150.090 um): the router had no room to leave the pin
``wd_in[50]`` on M4 and shorted its net to the macro and the strap, and
pdngen found no room for 55 of that strap's vias either (PDN-0110). The
floorplan now puts a temporary M5 obstruction over each macro's pin column
with two M5 tracks (96 nm) of clearance on each side, reaching the die
edge where the column ends within 1 um of the core edge. pdngen cuts its
straps there, and the obstructions go once the grid stands. On the 13
macros of the partition that cuts the VDD strap over bank 0, the VSS strap
over bank 1 and both straps over bank 7 along the bank row, and the
PDN-0110 warnings are gone.

The M8 and M9 straps were sized from the first power figure. Run T5 had
1.6 um straps every 10 um per rail, one under each 16 um pad, and
dropped 3.36% at the partitions, whose virus power is 84.8 mW, twice
the plan's. Each rail's M8 and M9 straps are now 2 um wide (the deck's
widest) every 6.25 um, the two rails 1.125 um apart (the deck's 1 um
spacing beside long edges), so that a VDD pad covers three M9 straps of
its rail and a VSS pad two, and each bump feeds all of them. Before the
run, OpenROAD's grid analysis of the new floorplan alone, with each
partition at R6's virus power and the top's own cells left out, read
1.82% on each rail against 3.38% for T5's grid in the same analysis;
with the M7 straps and the V6 and V7 cuts at a tenth of their resistance
it read 1.58%, so the mesh and the bumps' feed make most of the drop.
These were exploratory runs, not sign-off figures. The sign-off run of
the routed top T6 read 1.71% on VDD and 1.82% on VSS, and with R7's own
0.301% and 0.275% the worst instance drops 2.615% at 1.25 times the
virus power (``runs/top_route_t6.rst``).

7.2 IR split
------------

The limit is 3% static drop per rail at 1.25 times the virus power.
Static drop is proportional to current, so the limit at the virus power
itself is 3 / 1.25 = 2.4%. The drops of the two levels add, so the limit
is shared out between them as below, with most of it given to the top,
where most of the drop is expected. The top's share runs from the bumps
to the partition pins and to its own cells.

============================================= ============ ============ ==============
Level                                         Share at     Limit at     Expected at
                                              1.25 x virus virus        virus
============================================= ============ ============ ==============
``ceq_part``, from its M6 pins                0.6%         0.48%        about 0.35%
``ceq_top``, from the bumps                   2.4%         1.92%        1.7 to 2.1%
Sum                                           3.0%         2.4%
============================================= ============ ============ ==============

A partition is expected to draw about 40 mW at virus power, or
40 mW / 17,304 um2 = 2.3 W/mm2 over the first outline, and the eight
together about 320 mW. Each macro counts at least 3 mW for a two-port and
1.5 mW for a single-port, so the three two-port and ten single-port
macros of a partition account for at least 3 x 3 + 10 x 1.5 = 24 mW of
that. Where a macro's Liberty gives less, the difference is added in the
power analysis. The upper end of the top's expected drop is above its
limit, so the M8 and M9 straps are sized for the limit from the first
power figure.

The virus activity for IR drop is taken from a window inside a symbol,
where valid is high in every cycle. Each instance's worst drop per rail
is the top's drop at its pins plus the partition's own, and is held to
3% at 1.25 times the virus power.

8 Targets
=========

The physical targets are these. Their measured figures, with the run
that made each, are in the README's table of targets.

========================== ============================================ =====================
Target                     Value                                        Checked by
========================== ============================================ =====================
Partition utilization      53% of the core less macros, after routing   project script
SLVT cells                 at most 32% of cells                         project script
Clock skew                 80 ps per partition, 100 ps across levels    project script
Static IR per rail         0.48% partition, 1.92% top, at virus power   sign-off command
Combined IR per instance   3% at 1.25 x virus power                     project script
========================== ============================================ =====================

SLVT cells are used only where a path fails with LVT and RVT cells. The
two loops that must close in eight cycles, the phase loop and the
burst-context read-modify-write, cross multipliers and, for the second,
macro pins at 943 ps, so they are expected to take most of the SLVT
share.
