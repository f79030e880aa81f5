Setup at the channel crossings and the ports: T19 to T23
=========================================================

1 Runs
======

T18 (``top_clock_t15.rst``, section 6) left the top's sign-off failing
setup on ``u_part4/ldpc_valid`` into the edge pipeline, -10.8 ps. This
record covers the cause of that miss and of a second one on
``scan_in[14]``, the final-stage changes of commits 910d57f and 785442a,
their trials, and the whole ``make signoff`` of commit 785442a.

=========== ========================================================= =======
Run         What                                                      Threads
=========== ========================================================= =======
T19         T16's routed database through the final stage with the    4
            later capture alone; stopped during detailed routing,
            when the setup swaps were written
T20         T19 with the setup swaps and the slew margin on every     3
            repair; stopped during detailed routing (the margin
            buffered an output, section 4)
T21         T16's routed database through the final stage of commit   4
            910d57f, then ``signoff run --only slack,electrical,
            clocks`` with its own ``--out``
T22         the same with commit 785442a (ports judged with the        3
            reference register's shift, section 3)
R10, T23    ``make signoff SIGNOFF_RECORD=1 NUM_THREADS=8              8
            CHECK_THREADS=4`` on a clean clone of the project in an
            empty build folder (section 5)
=========== ========================================================= =======

T19 to T22 are trials outside ``make``, on copies of T16's routed
database (the top of 0ead46c built from the clock stage at 4 threads).
T16's eco stage ended exactly as T15's (8 threads): 4 cells swapped to
SLVT, setup -35.6 ps. Their figures are the flow's or the partial
sign-off runs', as named.

2 The views carry no derate
===========================

The T15 record said that the partition's timing views carry the late
derate in their tables, so that sign-off derates them twice. That is
wrong. An SS view of R9's final database written with the derates set to
1.0 (the macros' extra derate kept as 1.10/1.05) is identical, digit for
digit, to the one that ``flow/ceq_part/abstract.tcl`` writes under the
constraints: ``write_timing_model`` leaves the derates out, and sign-off
applies the constraints' 5% once, as flat timing does. The gap between
flat timing and the top's sign-off run on this path is therefore not the
derate; it was not traced further. Nothing was changed in the views.

3 The two misses
================

``u_part4/ldpc_valid``. On T18's sign-off run the data leave
``u_part4`` at 963.1 ps (clock pin 509.9 ps, view arc 453.2 ps) and cross
the channel on twelve BUFx4f repeaters, all SLVT already, to 1555.7 ps.
The launch clock comes down the west trunk (seven balancing BUFx2 before
``clock_trunk_u_part4``), the capture clock down the east trunk and tap
636, so the common path ends at ``clock_trunk_centre`` (13.8 ps of
reconvergence credit). The eco stage's routed repair swaps the cells of
the worst path to SLVT and stops at the first path with nothing left to
swap, which was this one (-35.6 ps), so no other path was repaired
either. The capture register's leaf arrived at 690 ps, inside the
balance window (674.8 to 754.8 ps), so a later capture clock had room.

``scan_in[14]`` into ``u_part3``. T18's sign-off read -7.9 ps there,
behind four RVT repeaters. The ports' delays count from the register
nearest the core clock's mean (``at_mean_arrival``), chosen when a
session reads the constraints. The final stage reads them before the
balance; sign-off chooses again on the final database. On T22 the final
stage's session had chosen ``u_edge_pipe.rpt_data_stage[0][344]``,
sign-off's choice on the changed clocks is
``u_edge_pipe.rpt_data_stage[0][374]``, 14.7 ps later (fabric clock:
4.6 ps). The stage therefore read inputs 14.7 ps too well and outputs
14.7 ps too badly: on T21 its setup swaps mended ``scan_out[18]`` and
``scan_out[28]`` (-12.7 ps in the stage, +12.3 and +17.3 ps at sign-off
on T22 without the swaps) and left ``scan_in[14]`` (+9.2 ps in the stage,
-5.5 ps as sign-off chooses).

4 Changes
=========

- Commit 910d57f, final stage, after the balance and the early leaves:

  - Later capture. A register that captures from a partition with less
    than 5 ps of setup gets a later clock: the buffers above it, from
    its leaf to the tap, take the next slower Vt a step at a time. A step
    stays while the register's slack rises, the subtree stays inside the
    balance window, no port register below it comes more than 40 ps
    after the clock's mean and the subtree's launched paths keep their
    slack.
  - Setup swaps. Every path below 5 ps takes SLVT on its LVT and RVT
    cells, registers and clock gates left out, round by round.
  - Slew margin. The long-wire splits and the drivers' stronger flavors
    aim at 305 ps, 15 ps inside the 320 ps limit, and a driver with no
    stronger flavor takes its SLVT flavor. On T15 ``_28089_/B`` read
    319.1 ps on the routed database and 322.6 ps at sign-off. T20 had
    the margin on the resizer's ``repair_design`` as well, which judges
    on its own estimates; it buffered the net of the output
    ``mac_out_tdata[62]``, and that port read 357.8 ps in the stage. The
    resizer keeps the plain limit from 910d57f on. A limit set on the
    design covers ports too, which sign-off does not limit, so the
    stage's final slew count from then on includes ``mac_out_tdata[62]``
    (357.8 ps behind a BUFx4, the only count on T21 to T23).

- Commit 785442a: the setup swaps judge a port's path with the shift of
  the reference register (section 3), and log each path that they take.

5 Trials
========

Final stage (flow's figures, ps at SS, hold SS/FF):

====== ============= ============ ============= ======= ============ =====
Run    Later capture Setup swaps  Hold buffers  Markers Setup        Hold
====== ============= ============ ============= ======= ============ =====
T21    2 buffers     8 cells      260           0       +4.1         +4.5/+4.3
T22    2 buffers     5 cells      260           0       -5.4 (a)     +4.5/+4.3
====== ============= ============ ============= ======= ============ =====

(a) The stage's own reading, with the ports' register chosen before the
balance: the worst paths are ``scan_out[28]`` and ``scan_out[18]``, which
sign-off reads at +12.3 and +17.3 ps.

On both, the later capture swapped ``clkbuf_leaf_93_clock_tap_636_clock``
(BUFx12, L to R, 8 flops) and ``clock_split_7`` (BUFx6f, L to R, 49
flops): ``ldpc_valid_stage[0][4]`` went from -10.8 to +5.2 ps, the
subtree to 689.2 to 700.7 ps, its launched paths kept 339.5 ps. The slew
repair split 7 long wires (3 at the plain limit) and gave 13 drivers a
stronger or SLVT flavor.

``signoff run signoff/ceq_top.toml --only slack,electrical,clocks -j 4``
with its own ``--out``:

::

    T21  PASS  electrical   13 of 13 items passed
         FAIL  slack        29 of 30 items passed
                 fail setup/func/SS: -0.007657 ns (at least 0), scan_in[14] to u_part3/scan_in[2]
         PASS  clocks       16 of 16 items passed
    T22  PASS  electrical   13 of 13 items passed
         PASS  slack        30 of 30 items passed
         PASS  clocks       16 of 16 items passed
         figures: setup_slack_ns=0.004146 hold_slack_ns=0.004304 clock_skew_ns=0.074994
                  port_skew_ns=0.041743 clock_slew_ps=35.463

T22's worst setup paths at SS (sign-off):

::

    +4.1 ps  u_part4 (ldpc_valid) to u_edge_pipe.ldpc_valid_stage[0][4]
    +12.3 ps u_part7 to scan_out[28]
    +17.3 ps u_part4 to scan_out[18]
    +19.3 ps scan_in[0] to u_part0
    +27.6 ps u_part4 to scan_out[17]

The worst slew pin is ``_24767_/A`` at 304.1 ps (T18: ``_27642_/B`` at
319.7 ps).

6 Whole run of commit 785442a (R10, T23)
========================================

A clean clone of the project in an empty build folder. Its partition was
built first by ``make build/ceq_part/final.gds NUM_THREADS=8`` on the
clone's first commit (cf7f723, 08:30 to 09:33), whose partition inputs
are those of 785442a (the two commits differ only in the top's final
stage); the clone then moved to 785442a and ran ``make signoff
SIGNOFF_RECORD=1 NUM_THREADS=8 CHECK_THREADS=4`` from 09:33, which found
the partition's stages up to date by their content and built and signed
off the rest.

The partition, R10, is R9 but for the routed hold repair of its eco
stage, which made 17 Vt swaps where R9's made 16: three flops
(``u_state.capture[59]``, ``[83]`` and ``[97]``) and the filler beside
them take other flavors, so the final database differs (sha256
aaa1b897b013 against R9's 80852ec100ef), while its LEF and its three
Liberty views are identical to R9's and its sign-off figures equal R9's
to the digits reported (setup +7.3 ps, hold +6.0 ps, 87.595 mW). This
machine did not repeat that stage exactly at 8 threads this time; the top
is unaffected, since it reads only the views.

::

    SIGNOFF PASS ceq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ceq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release, 09:44 to 09:56)

The top's final stage made the same swaps as T22's (balance 13 buffers,
later capture 2 buffers, setup swaps 5 cells on ``scan_in[14]``
into ``u_part3``, read -5.5 ps as sign-off chooses the ports' register,
260 hold buffers, 0 router markers; flow setup -5.4 ps in its own
reading, hold +4.5 / +4.3 ps). Its routed database before the stage
differs slightly from T16's (built at 4 threads): hold at FF read -17.3 ps
there against -11.5 ps, and the hold repair's first total -290.2 against
-283.3 ps.

The top's stages (the flow's reports):

============== ============= ========== =========== ======
Stage          Ended (UTC)   Setup SS   Hold SS/FF  Slew
============== ============= ========== =========== ======
floorplan      09:38
place          09:46
scan           09:51
clock          09:57
global route   10:12
detailed route 10:32
final          10:51         -5.4 (a)   +4.5/+4.3   1 (b)
============== ============= ========== =========== ======

(a) The final stage's own reading, with the ports' register chosen before
the balance (section 3). (b) The output ``mac_out_tdata[62]``, which
sign-off does not limit (section 4).

``signoff run signoff/ceq_top.toml -j 12 --record``, 10:53 to 11:30:

::

    PASS  electrical   13 of 13 items passed, 1072 s
    PASS  slack        30 of 30 items passed, 1074 s
    PASS  clocks       16 of 16 items passed, 1453 s
    PASS  ir           2 of 2 items passed, 1982 s
    PASS  drc          3 of 3 items passed, 2195 s
    PASS  routing      6 of 6 items passed, 2209 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: synth_cells=21597 cell_area_um2=5915.6 wire_length_um=5.5842e+05 power_mw=726.19
             setup_slack_ns=0.004146 hold_slack_ns=0.004304
    SIGNOFF PASS ceq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

T23's worst setup path at SS, sign-off's report with the clock buffers
left out (the launch clock reaches ``u_part4/core_clk`` at 510.0 ps down
the west trunk, the capture clock the register at 651.7 ps down the east
trunk and tap 636, through the two buffers that the later capture made
RVT):

::

    0.5100 ^ u_part4/core_clk (ceq_part)
    0.9632 v u_part4/ldpc_valid (ceq_part)
    1.0010 v wire2434/Y (BUFx6f_ASAP7_75t_SL)
    1.0724 v wire2433/Y (BUFx4f_ASAP7_75t_SL)
      ...     ten more BUFx4f_ASAP7_75t_SL, wire2432 to wire2423
    1.5048 v wire2423/Y (BUFx4f_ASAP7_75t_SL)
    1.5562 v _25507_/Y (AND2x4_ASAP7_75t_SL)
    1.5566 v u_edge_pipe.ldpc_valid_stage[0][4]$_SDFF_PN0_/D   data arrival time
    1.5947 ^ u_edge_pipe.ldpc_valid_stage[0][4]$_SDFF_PN0_/CLK
   -0.0280   clock uncertainty
    0.0138   clock reconvergence pessimism
   -0.0197   library setup time
    1.5608   data required time
    0.0041   slack (MET)

R10's worst setup path at SS is inside the partition, from
``u_state.capture[333]`` to ``u_phase_loop.cosine_q[6]``, +7.3 ps, as in
R9.

Its figures equal T22's: setup +4.1 ps at SS (``u_part4/ldpc_valid``
into ``u_edge_pipe.ldpc_valid_stage[0][4]``), hold +4.5 ps SS and +4.3 ps
FF, skew of the top's registers 74.9 ps, port skew 41.7 ps (limit 47.15),
clock slew 35.5 ps, IR 1.885%, 0 router markers and DRC markers. The
worst setup paths at SS are those of T22 (section 5).

The top's run with the release bars, ``signoff run signoff/ceq_top.toml
--release -j 8 --out build/signoff/ceq_top_release`` (11:30 to 12:24):

::

    SIGNOFF PASS ceq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks in the same ``make signoff`` (16 passed, 0 failed,
09:33 to 12:27):

=============================== ================================ ======
Step                            Figure                           Result
=============================== ================================ ======
power-ratio, its fault          partition 1.105, chip 1.106      pass
combined-ir, instance-ir and    2.719% at 1.25 x virus           pass
their faults                    (``u_part5``, VSS)
macro-access, its fault         every port at its bar            pass
scan-shift, its fault           4 and 40 chains                  pass
xcheck, its fault               control outputs known            pass
flat-timing, func SS            setup +9.4 ps, hold +13.1 ps     pass
flat-timing, func FF, shift     hold +4.3 ps; +4.5 / +4.3 ps     pass
SS / FF
clock-skew, SS                  42.1 ps a partition over its     pass
                                flops, 47.2 ps with its macros;
                                chip 85.2 ps (675.3 to 760.5
                                ps), the top's registers 675.4
                                to 750.3 ps
clock-skew, FF                  chip 62.1 ps                     pass
utilization                     52.6%                            pass
slvt-share                      partition 13.4%, top's own       pass
                                5.2%, chip 12.8%
the four checks' fault runs     each refused its bad input       pass
clock-latency                   every partition 165.8 to 168.3   reported
                                ps from its driver to its gates
=============================== ================================ ======

``make handoff`` then built the views of both levels from these
databases (12:27 to 12:30). After it, ``make build/ceq_part/final.gds
build/ceq_top/final.gds NUM_THREADS=8`` in the clone, at 785442a, found
every stage's inputs unchanged and ran nothing, so both databases are
those that commit 785442a builds.

7 State
=======

- Commit 785442a is signed off at both levels: the whole runs and the
  release runs of R10 and T23 give SIGNOFF PASS, and every project check
  passes, the skew across the hierarchy (85.2 ps at SS against 100) and
  flat timing in both modes at SS and FF among them.
- The margins are thin: setup +4.1 ps on ``u_part4/ldpc_valid`` (the
  later capture clock closes it; the crossing itself still loses about
  67 ps between global and detailed routing), hold +4.3 ps at FF, port
  skew 41.7 ps against 47.15.
- The final stage's own setup figure (-5.4 ps) is read with the ports'
  register chosen before the clock changes; only its setup swaps correct
  for the shift. Its slew figure counts ``mac_out_tdata[62]``, which
  sign-off does not limit.
- ``launch_slack`` in the final stage repeats the shape of
  ``capture_slack`` (the project's duplicate check lists the pair). They
  were left apart, since merging them changes the final stage's file and
  so the signed-off build.
