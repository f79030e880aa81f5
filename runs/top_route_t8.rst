=====================================================
Top run T8: registers on the trunk, pin limits in the views
=====================================================

1 Causes on T7
==============

The whole sign-off run of T7 (``top_route_t7.rst``) and the project
checks on it left these causes open.

- The top's register tree and the partitions' trunk parted at the clock
  pin. A trace of T7's tree stage showed the trunk at 126 ps after six
  BUFx2 at the pin, the partition pins at about 540 ps, and the top's
  registers at 820 ps through an H-tree of their own whose paths held up
  to 20 BUFx2 to reach the partitions' latest flops. With no common path
  the 5% derates took about 80 ps off every path between the levels, and
  the tree stage added 10,606 hold buffers.
- The top's registers were balanced on placement estimates. Against the
  routed and extracted tree of T7 the estimate was off by region, from 53
  ps late to 55 ps early (the east edge's LDPC port registers 45 ps early
  on the mean, the spine's report merge up to 55 ps late), so the top's
  own skew grew from 42 ps at the tree stage to 99.9 ps signed off, and
  the skew across the hierarchy to 112.4 ps.
- The partition's timing views carry no design rule at the pins. Read
  with a transition limit of 320 ps on every partition input, T7's routed
  database has 386 partition pins over it, the worst ``u_part3``'s
  ``cfg_addr[15]`` at 1,000 ps and ``scan_in[0]`` at 884 ps: none was
  ever repaired, and the views' setup arcs are scalars that do not grow
  with the input slew. Flat timing's -137.1 ps on the configuration
  address broadcast is that slew in the partition's first buffer (154.8
  ps of it); sign-off's top run read the same pin at +30.3 ps.
- One fabric clock buffer drove 24 read registers of the outbound FIFO
  over 100 um (69 ps of clock slew against 60 ps at TT).

2 Changes
=========

- Each timing view of the partition carries the cells' transition limit
  (320 ps) on every input and, on every output, the load at which the
  pin's own transition table reaches that limit (22.4 fF for most). The
  top's repair then buffers the wires into the partitions.
- The trunk is built first, from the pin up the central channel to the
  spine centre, out to a buffer in the middle of each half and to a
  BUFx24 at each partition pin. Beside each partition column a tap
  buffer hangs from the same side net, and every top register and clock
  gate of the core clock moves to the tap of the nearest column. The tree
  builder then builds the listed nets only: the four taps, the fabric
  clock and every clock gate's output below them. The taps are fixed
  while it runs, because it clones the driver of a listed net whose sinks
  lie far apart and builds no tree below the clones (on a first trial
  1,040 registers were left on clones of the taps).
- A clock net that still drives more than 16 sinks after the tree has
  them split by position into clusters of at most eight behind buffers of
  their own (2 nets and 6 buffers on T8).
- A partition pin counts as the middle of its flops' spread when the
  top's registers are balanced, instead of its latest flop.
- Every stage's signature of a level holds the content of its hardened
  blocks' views, since a Liberty view can change while the floorplan
  database does not (on the first attempt of T8 the placement did not
  run again after the views changed).

3 Trials
========

Three tree stages on T7's scan database decided the structure, each of
about 12 minutes at 4 threads.

============================== ========== ============ ========= =========
Trial                          Tree nets  Top regs     Hold      Setup
                                          (ps, SS)     buffers   (ps, SS)
============================== ========== ============ ========= =========
T7 as built                    pin        800 - 843    10,606    -63.8
Two taps, drivers not fixed    67         711 - 740    6,744     -33.5
Two taps, fixed                67         838 - 876    7,965     -42.8
Four taps, fixed               69         726 - 763    7,582     -38.6
============================== ========== ============ ========= =========

The first trial looked best only because the tree builder had left 1,040
registers on clones of the two taps with no tree. With the taps fixed,
one tree over each half of the die put the latest registers at 876 ps,
and the partitions were delayed to match. A tap for each partition column
halves the span of each tree, and took the latency back to 763 ps.

4 Run
=====

T8 was built by ``make ceq_top-gds`` at 8 threads on RTL 886f067, on the
views of R8 written again with the pin limits, from T7's synthesis. Its
stages, from the flow's own reports (setup and hold in ps, on estimates
up to global route and on the flow's extraction after):

============== ======= ========== =========== ======
Stage          Time    Setup SS   Hold SS/FF  Slew
============== ======= ========== =========== ======
floorplan      6 min
place          7 min   -180.3     +0.1/-38.9  74
scan           7 min   -238.4     +12.2/-33.1 2
clock          10 min  -28.7      +12.0/+8.2  2
groute         28 min  -28.7      +13.1/+7.3  1
route          54 min  -3.2       -8.2/-7.1   13
eco            3 min   +2.1       -4.4
============== ======= ========== =========== ======

T7's clock, global-route and route stages read -63.8, -144.7 and -53.9
ps of setup and +9.5, +9.8 and -29.0 ps of hold at SS. The detailed
router ended with 0 markers (14,622 after its first pass, T7 15,378).

5 Sign-off
==========

``signoff run signoff/ceq_top.toml -j 12 --record`` on T8 with R8's
passing run took 95 minutes. It ended in SIGNOFF FAIL on one item alone:

::

    FAIL  clocks       16 of 17 items passed, 3980 s
            fail pending/*: nothing fails under the pending row ceq_top:clocks: remove the row
    OPEN  slack        28 of 30 items passed, 2680 s
            fail hold/func/FF: -0.00442 ns (at least 0), u_rpt_merge.head[1][5]$_SDFFCE_PN0P_/QN
                 to u_outbound_fifo.g_entry[3].entry_q[36]$_DFF_P_/SI; 3 of 15814 endpoints miss
    OPEN  electrical   7 of 13 items passed, 2678 s
            fail slew/func/SS: 13 pins over; worst wire3298/A 0.3835 ns (at most 0.32)
    SIGNOFF FAIL ceq_top (not signed off): 26 passed; failed: clocks; open: slack, electrical

The clock checks, open on T7, now pass: port skew 46.9 ps against 47.2 ps
and clock slew 59.7 ps against 60 ps, both with little margin. Their
pending row was removed, and ``signoff run signoff/ceq_top.toml --only
clocks,slack,electrical -j 12`` was run again with its own output folder
(28 minutes):

::

    OPEN  electrical   7 of 13 items passed, 1078 s
    OPEN  slack        28 of 30 items passed, 1078 s
    PASS  clocks       16 of 16 items passed, 1655 s
    SIGNOFF PARTIAL ceq_top (not signed off): 1 passed; open: slack, electrical; not run: ...

A whole run with the row removed would therefore end in SIGNOFF OPEN; it
was not made. The worst hold path at FF is a scan hop between two top
registers: its launch clock arrives at 385.3 ps through a free branch of
a tap's tree, its capture clock at 461.6 ps behind the clock gate of an
outbound FIFO entry.

::

    0.3853 ^ u_rpt_merge.head[1][5]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
    0.4473 v u_outbound_fifo.g_entry[3].entry_q[36]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    0.4616 ^ u_outbound_fifo.g_entry[3].entry_q[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0044   slack (VIOLATED)

The following table gives T8's sign-off figures against T7's.

=============================== ============== ==============
Figure                          T7             T8
=============================== ============== ==============
Setup, SS                       -46.3 ps       +2.1 ps
Hold, SS                        -14.1 ps       +2.2 ps
Hold, FF                        -6.8 ps        -4.4 ps
Port skew, core clock           48.7 ps        46.9 ps
Clock slew, TT                  69.0 ps        59.7 ps
Top registers' skew, SS         99.9 ps        93.0 ps
Mean clock latency, SS          769.8 ps       678.7 ps
Slew pins over 320 ps, SS       22             13
IR drop, worst rail             1.82%          1.82%
Power at virus                  700.9 mW       700.7 mW
=============================== ============== ==============

6 Project checks
================

On T8's final views with R8's, at 3 threads:

=========================== ========================================= ========
Check                       T8 with R8                                Result
=========================== ========================================= ========
flat timing, func SS        setup +3.4 ps, hold +2.6 ps               pass
flat timing, func FF        hold -3.8 ps (u_part5's rpt_data[57]      fail
                            into the edge pipeline)
flat timing, shift SS       hold +1.2 ps                              pass
flat timing, shift FF       hold -4.4 ps (the hop of section 5)       fail
clock skew, SS              partitions 43.1 ps (54.6 ps with their    fail
                            macros), chip 93.0 ps over the flops and
                            101.6 ps with the macro clock pins
clock skew, FF              partitions 27.3 ps (45.5 ps), chip 45.6   pass
                            ps (56.3 ps with the macros)
combined IR at 1.25 x       2.636% (u_part5, VSS)                     pass
SLVT share                  partition 13.5%, top 5.3%, chip 12.8%     pass
power ratio                 chip 1.067, top's own cells 1.101         reported
=========================== ========================================= ========

T7's flat timing read -137.1 ps of setup at func SS and hold down to -49.4
ps in shift. The macros' clock pins stand 4 ps after the flops' mean on
average in each partition, and state bank 0 of ``u_part5`` is the chip's
latest sink. ``make clock-latency`` gives the insertion delay by segment,
quoted in the physical plan (section 6.1).

7 Hold ECO on the routed database
=================================

The final stage's buffer ECO was run on a copy of T8's routed database
with its hold repair alone (4 threads, outside the build folder): 92
endpoints under the 5 ps margin took 12 hold buffers, and 77 cells were
new or moved in all. The router's two first passes each swept the whole
die, 24 and 25 minutes, though only 150 nets had lost their wires; the
next three passes took 44 s, 33 s and under 1 s, on the tiles with
markers alone (221, 37, 28, 2, 0). The routed database then read -1.3 ps
of setup at SS and +8.9 ps (SS) and +4.1 ps (FF) of hold on the flow's
extraction. On T7 the same stage with its clock delay chains changed 471
cells, had 713 markers at 90% of the first pass and stopped on DRT-1231:
the chains on routed clock nets, not the router's passes, made that ECO
fail. A second trial, at 8 threads, added the slew repair (``repair_design``
with the test-mode case lifted and a stronger flavor for each driver still
over the limit) to the hold repair. It left 1 slew miss before
legalisation, changed 90 cells and 173 nets, and routed to 0 markers
(passes of 12 and 12 minutes over the whole die, then 110, 12, 9, 2, 2
and 0 markers). On the flow's extraction it read:

====================== ============ ============ ============
Final stage on T8      ECO off (T8) Hold ECO     Slew and hold
====================== ============ ============ ============
Setup, SS              +2.1 ps      -1.3 ps      +1.9 ps
Hold, SS               +1.8 ps      +8.9 ps      +10.3 ps
Hold, FF               -4.4 ps      +4.1 ps      +3.7 ps
Slew pins over limit   13           14           0
Router markers         0            0            0
====================== ============ ============ ============

The slew and hold repair is on in the committed final stage from the
commit that adds this table; T8 was built and signed off with it off,
and the next whole run of the top takes it. Neither trial was signed
off.

Scan shift through all 40 chains of T8 with R8 passes (``scripts/scan_shift.sh
top``, Verilator, 2,463 shift cycles).

8 Left open
===========

- Hold at FF on three endpoints, in sign-off and flat.
- 13 slew pins on long wires after extraction, which the repair on the
  global routes' estimate did not see.
- The top's registers spread from 36 ps at the tree stage to 93 ps on the
  extracted routes, by region, as on T6 and T7, and the skew across the
  hierarchy with the macros in misses by 1.6 ps.
- The partition's views leave out the 5% derates and the input slew, so
  the top's own run can read better than flat timing across the levels.
