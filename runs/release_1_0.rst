=====================================================
Release 1.0: make signoff on the release commit
=====================================================

1 Run
=====

Release 1.0 is commit 24be907. ``make signoff SIGNOFF_RECORD=1
NUM_THREADS=8 CHECK_THREADS=4`` ran on a clean clone of that commit with
an empty build folder, from 21:18 to 01:54 (the project steps) and 01:57 (``make handoff``) (UTC, 2026-12-22 and 23), and
nothing was committed to the clone while it ran. It built the partition
(run R9) and the top (run T14) from the sources, ran the whole sign-off
run of each level, the project's checks and the clock-latency report.
Beside it, once each level's run had passed, ``signoff run --release``
ran on the same build folder with its own output folder (section 5), and
``make handoff`` followed (section 7). ``make signoff`` ended with exit
code 2: one project check, the skew across the hierarchy at SS, failed
(section 6).

The flow and its inputs are those of R8 and T13, but this machine's
partition build differs from R8 from the clock stage on (hold at SS after
the tree +17.8 ps against +18.3 ps), so R9 and T14 are new databases. The
earlier machine repeated R8 to the last digit; this one, at the same 8
threads, does not. Each figure below is this run's.

Both grids are built by the flow of the release commit, and no change to
the grid of either level follows it. The timing of sections 3, 5 and 6
is therefore the timing after the last grid change.

2 Partition build (run R9)
==========================

The stages from the flow's own reports (setup and hold in ps at SS and
FF, on estimates up to global route and on extraction after; the eco row
is its reading before its swaps):

============== ======= ========== =========== ======
Stage          Time    Setup SS   Hold SS/FF  Slew
============== ======= ========== =========== ======
place          2 min   -9.0       -14.3/-15.4 25
scan           1 min   -18.0      -7.4/-10.9  0
clock          2 min   +0.1       +17.8/+9.9  0
global route   25 min  -4.7       +28.5/+9.6  0
detailed route 25 min
eco            2 min   -21.6      +18.2/+3.5  0
final          1 min   +7.3       +18.3/+6.0  0
============== ======= ========== =========== ======

The tree stage added 1,837 hold buffers and global routing 152 and 14.
Detailed routing ended with 0 markers. The routed repair swapped 65
cells to SLVT for setup and 16 to slower flavors for hold (R8: 102 and
28), and ended at +6.0 ps of hold at FF, the margin that it keeps for
flat timing. Cell area 8,415.4 um2 (R8 8,421.4), wire 336,095 um (R8 335,905),
53,284 synthesized cells as R8. Synthesis to the final database took
58 minutes.

3 Partition sign-off
====================

``signoff run signoff/ceq_part.toml -j 7 --record`` ran beside the top's
build and took 14 minutes.

::

    PASS  slack        36 of 36 items passed, 176 s
    PASS  clocks       10 of 10 items passed, 403 s
    PASS  power        3 of 3 items passed, 440 s
    PASS  ir           2 of 2 items passed, 550 s
    PASS  drc          3 of 3 items passed, 677 s
    PASS  mutants      2 of 2 items passed, 735 s
    SIGNOFF PASS ceq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ============== ==============
Item (sign-off)                     R8 again       R9
=================================== ============== ==============
Setup, func SS                      +5.6 ps        +7.3 ps
Hold, SS / TT / FF                  +26.3 / - /    +18.3 / +11.9 /
                                    +2.5 ps        +6.0 ps
Port skew, core clock, SS (47.15)                  14.5 ps
Clock slew at TT (60)                              20.9 ps
Worst slew, SS (320)                               308.8 ps
IR drop VDD / VSS (0.48%)           0.288 / 0.291% 0.288 / 0.291%
Power, virus run                    87.61 mW       87.60 mW
Verdict                             PASS           PASS
=================================== ============== ==============

The worst setup path at SS (+7.3 ps) runs from a state bank's capture
register through the phase loop's cosine lookup:

::

    Startpoint: u_state.capture[333]$_DFF_P_
    Endpoint: u_phase_loop.cosine_q[6]$_DFF_P_
     0.3023 ^ u_state.capture[333]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.4395 ^ u_state.capture[333]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...     21 cells of the lookup and its select
     1.1274 ^ u_phase_loop.cosine_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1.1869   capture clock at the register (core_clk_regs tree)
    -0.0280   clock uncertainty
    -0.0242   library setup time
     0.0073   slack (MET)

The worst hold at FF (+6.0 ps) is the scan input of
``u_state.capture[34]`` from ``u_output.reliability_q[3][4]``, a shift
path that ``func`` times too.

4 Top build (run T14)
=====================

T14 is the top built from the sources on R9's views, at 8 threads. Its
stages, as for the partition (the eco row is the eco stage's reading of
the routed database before its swaps; the final row the flow's
extraction after the final stage):

============== ======= ========== =========== ======
Stage          Time    Setup SS   Hold SS/FF  Slew
============== ======= ========== =========== ======
floorplan      6 min
place          7 min   -170.5     +0.1/-32.1  73
scan           5 min   -197.5     +12.2/-27.0 0
clock          7 min   -16.6      +9.4/+5.6   0
global route   17 min  -21.2      +14.4/+4.4  1
detailed route 23 min
eco, final     20 min  -26.6      +3.4/-8.2   9
final                  +30.6      +3.9/+3.7   0
============== ======= ========== =========== ======

The tree stage added 7,870 hold buffers (T8: 10,606) and global routing
204. The detailed route ended with 0 markers. The eco stage swapped 8
cells to SLVT and 42 to slower flavors. The final stage's log:

::

    before the buffer ECO: setup 30.5 ps, hold 3.4 ps (slow) -13.7 ps (fast), 5 slew and 0 capacitance misses
    early leaves swapped: 25
    long wires split: 0
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    [INFO RSZ-0032] Inserted 212 hold buffers.
    after the buffer ECO, before legalisation: setup 30.5 ps, hold 5.4 ps (slow) 5.1 ps (fast), 0 slew and 0 capacitance misses
    buffer ECO: 217 new or moved cells, 418 nets routed again
    router markers after the buffer ECO: 0

No repeater wire reached the slew limit on its own this time, so no long
wire was split (T13: 5). The final stage reads the partitions' output
arcs at their nominal delay for its repair, and so reads setup from
the partitions 25 ps better than sign-off, which derates the view's late
tables once more (+30.6 ps against +5.5 ps on the same path).

5 Top sign-off and the release runs
===================================

``signoff run signoff/ceq_top.toml -j 12 --record`` on T14 with R9's
passing run took 71 minutes; its DRC deck was the last check to end,
at 4,255 s.

::

    PASS  electrical   13 of 13 items passed, 1337 s
    PASS  slack        30 of 30 items passed, 1339 s
    PASS  clocks       16 of 16 items passed, 1992 s
    PASS  ir           2 of 2 items passed, 2416 s
    PASS  lvs          7 of 7 items passed, 2776 s
    PASS  routing      6 of 6 items passed, 3275 s
    SIGNOFF PASS ceq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================== ============== ==============
Item (sign-off, SS unless named)    T13            T14
=================================== ============== ==============
Setup                               +7.1 ps        +5.5 ps
Hold SS / TT / FF                   +9.9 / - /     +7.0 / +4.9 /
                                    +3.6           +4.8
Port skew, core clock (47.15)       42.8 ps        40.5 ps
Port skew, fabric clock (100)                      48.9 ps (FF)
Clock slew at TT (60)               59.1 ps        30.8 ps
Clock skew (sign-off's figure)                     92.9 ps
Pins over the slew limit            0              0 (worst 319.7 ps)
IR drop, VDD / VSS (1.92%)          - / 1.885%     1.774 / 1.885%
Power, virus run                    726.5 mW       726.1 mW
Router markers, DRC, LVS            0, pass, pass  0, pass, pass
Verdict                             PASS           PASS
=================================== ============== ==============

The worst setup path (+5.5 ps) leaves ``u_part4`` at ``ldpc_valid``
(454.5 ps through the partition's view) and crosses the channel on
twelve repeaters to the edge pipeline; its capture leaf is one of the
early leaves that the final stage swapped to a slower flavor:

::

    0.9548 v u_part4/ldpc_valid (ceq_part)
    1.5253 v u_edge_pipe.ldpc_valid_stage[0][4]$_SDFF_PN0_/D   after 12 repeaters and an AND2
    1.5638 ^ u_edge_pipe.ldpc_valid_stage[0][4]$_SDFF_PN0_/CLK via clkbuf_leaf_93_clock_tap_636_clock (BUFx12_ASAP7_75t_R)
   -0.0280   clock uncertainty
   +0.0142   clock reconvergence pessimism
   -0.0192   library setup time
    0.0055   slack (MET)

Flat timing reads the same path at +19.3 ps (section 6), since it times
the partition's own cells rather than the view's late table under a
second derate. The worst hold (+4.8 ps at FF) is the scan input of
``cfg_data_part[29]`` from ``u_rpt_merge.buffer[759]``.

Once each level's run had passed, ``signoff run signoff/NAME.toml
--release`` ran on the same build folder with ``--out
build/signoff_release/NAME``: the partition at -j 6 from 22:32 to 22:46,
the top at -j 7 from 00:56 to 01:54, beside the top's build and the
project steps.

::

    SIGNOFF PASS ceq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ceq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both compared their figures with ``runs/signoff.csv`` as the main runs had
written it (record: 20 and 22 of 22 items). A release run does not count
the top's test-mode bench; the top's mutants were still 27 of 30 and 17
of 20 without it, and coverage 8 of 8 items.

6 Project checks
================

=============================== ================================ ======
Step                            Figure                           Result
=============================== ================================ ======
power-ratio                     partition 87.595 / 79.281 mW,    pass
                                1.105; chip 726.1 / 656.3 mW,
                                1.106 (top's own cells 1.151)
power-ratio-fault               swapped runs refused             pass
combined-ir, instance-ir        worst 2.719% at 1.25 x virus     pass
                                (``u_part5``, VSS), limit 3%
combined-ir-fault,              added drop and a missing point   pass
instance-ir-fault               refused
macro-access, its fault         every port at its bar; cut bank  pass
                                refused
scan-shift, its fault           4 chains of the partition, 40 of pass
                                the top with its partitions; cut
                                chain refused
xcheck, xcheck-fault            control outputs known 256 cycles pass
                                after reset; run without reset
                                refused
flat-timing, func SS            setup +8.9 ps, hold +8.2 ps      pass
flat-timing, func FF            hold +4.8 ps                     pass
flat-timing, shift SS / FF      hold +7.0 / +4.8 ps              pass
flat-timing-fault               delayed flop refused             pass
clock-skew, SS                  42.1 ps a partition over its     FAIL
                                flops, 47.2 ps with macros;
                                chip 114.2 ps (limit 100)
clock-skew, FF                  23.1 / 31.1 ps a partition; chip pass
                                54.8 ps
utilization                     52.6% (limit 53%)                pass
slvt-share                      13.4% partition, 5.1% top's own, pass
                                12.8% chip (limit 32%)
clock-latency                   report by segment (below)        read
=============================== ================================ ======

The skew across the hierarchy misses at SS. ``make clock-latency`` gives
the cause (SS, ps, midway between early and late):

=================== ================= =============== =========
Instance            Centre to driver  Driver to gates Flops
=================== ================= =============== =========
u_part0, 1, 3, 4,   339.8 - 361.9     165.9 - 168.6   683.0 -
5, 7                                                  748.9
u_part2             309.6             237.5           724.5 -
                                                      765.5
u_part6             310.1             246.1           733.6 -
                                                      774.6
=================== ================= =============== =========

The tap at x = 456 um is reached about 67 ps sooner than the others, so
the clock stage's balancing put two BUFx2 (``clock_delay_454`` and
``455``, ``445`` and ``446``) on each of ``u_part2`` and ``u_part6``. It
places a chain at the sink pin, after the BUFx24 driver
``clock_trunk_u_partP``, so a BUFx2 drives the partition's clock pin.
On the placement estimate of the clock stage the two instances came out
25 to 30 ps late (``clock_arrivals.rpt``); on the extracted routes they
are 40 to 50 ps late, and the top's earliest registers (660.4 ps, port
registers of ``ldpc6_data``) lie 114.2 ps before ``u_part6``'s latest
flop. The fix is to place a partition's chain ahead of its driver, so
that the BUFx24 keeps the pin, and to rebuild the top from its clock
stage with a new whole sign-off run. It was not made in this session.

7 Hand-off
==========

``make handoff`` on the same build folder took 2 minutes and built, for
each level, the GDS, ODB, DEF, LEF, netlist with and without supply
pins, Liberty and SPEF at SS, TT and FF, and the SDC of ``func`` and
``shift`` into ``build/handoff``. The top's LEF is 15.9 MB and its GDS
254 MB; the partition's Liberty views are 178 kB each. No view is
committed.

8 What is open
==============

- The skew across the hierarchy at SS (section 6), so the design is not
  signed off as a whole although both levels give SIGNOFF PASS.
- The idle map buffer at 87.2% in the virus window against its ceiling
  of 91.4% (integration notes, section 8.2).
- This machine did not repeat R8 at 8 threads (section 1).
