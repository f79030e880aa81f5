=====================================================
Parisite-CEQ runs
=====================================================

1 Flow runs
===========

The table lists every flow run that decided something, in order. The
RTL column gives the commit of the RTL. WNS, TNS and hold are at SS; up
to C1 they are with ideal clocks and the placement's wire estimate, for
R2 to R6 they are the sign-off command's on extracted parasitics (hold
the worse of SS and FF), and for T2 the flow's after the clock tree.
Overflow counts the overflowing routing cells of global routing. R2 and
R3 had no violation left after detailed routing. Cells are the
synthesized netlist's.

====== ======= =========== ========== ========= ========= ======== ========= ======== ===========================
Run    Block   RTL         Stage      WNS (ps)  TNS (ns)  Hold     Overflow  Cells    Record
====== ======= =========== ========== ========= ========= ======== ========= ======== ===========================
S1     part    9fb055d     synthesis                                         53,511   part_size_and_outline.rst
S2     part    9fb055d     synthesis                                         51,341   part_size_and_outline.rst
S3     part    9fb055d     synthesis                                         57,177   part_size_and_outline.rst
F1     part    9fb055d     floorplan                                                  part_size_and_outline.rst
P0     part    9fb055d     placement                               2,040              part_congestion.rst
P1     part    9fb055d     placement  -213.7    -40.8     -14.3                53,593   part_placed_timing.rst
P2     part    4c03645     placement  -40.3     -0.24     -14.3                52,585   part_placed_timing.rst
P3     part    reverted    placement  -77       -2.2      -14.3                         part_placed_timing.rst
P4     part    164352a     placement  -57.7     -1.46     -14.2    2         52,868   part_placed_timing.rst
P5     part    74f6ac6     placement  +0.9      0         -14.2    1         53,297   part_placed_timing.rst
C1     part    164352a     groute     -1.7      -0.005    +47.7    0         69,393   part_route_trial.rst
R1     part    164352a     route                                                      part_route_trial.rst
T1     top     b4a5615     floorplan                                         21,919
R2     part    886f067     final      -24.8     -0.166    +7.5     0         53,297   part_first_full.rst
R3     part    886f067     final      +4.0      0         +4.1     0         53,284   part_signoff_r3.rst
T2     top     886f067     clock      -106.2    -1.005    +4.6     11,551    21,919   top_first_pass.rst
T3     top     886f067     final      -1,034.7  -29.2     -225.6   5         21,919   top_route_t3.rst
R4     part    886f067     final      +2.9      0         +2.6     0         53,284   part_signoff_r6.rst
R5     part    886f067     final      +4.3      0         -0.3     0         53,284   part_signoff_r6.rst
R6     part    886f067     final      +3.3      0         +9.3     0         53,284   part_signoff_r6.rst
T4     top     886f067     groute     -1,504.9  -56.1     -501.6   96        21,919   top_route_t5.rst
T5     top     886f067     final      -3.2      -0.008    -23.7    0         21,919   top_route_t5.rst
R7     part    886f067     final      +6.8      0         +4.0     0         53,284   part_signoff_r7.rst
T6a    top     886f067     groute     -69.2     -0.443    -19.1    0         21,919   top_route_t6.rst
T6     top     886f067     final      -5.9      -0.011    -13.5    0         21,919   top_route_t6.rst
R8     part    886f067     final      +5.6      0         +2.5     0         53,284   part_signoff_r8.rst
T7     top     886f067     final      -46.3     -0.160    -14.1    0         21,605   top_route_t7.rst
T8     top     886f067     final      +2.1      0         -4.4     0         21,605   top_route_t8.rst
T9     top     886f067     final      +7.5      0         +3.5     0         21,605   top_route_t9.rst
T10    top     886f067     final      -7.7      -0.008    +3.8     0         21,605   top_route_t10.rst
T11    top     886f067     final      +1.4      0         +3.5     0         21,605   top_route_t9.rst
T12    top     886f067     final      +7.9      0         +3.5     0         21,605   top_route_t12.rst
R8     part    886f067     final      +5.6      0         +2.5     0         53,284   signoff_clean_build.rst
T13    top     886f067     final      +7.1      0         +3.6     0         21,605   signoff_clean_build.rst
R9     part    886f067     final      +7.3      0         +6.0     0         53,284   release_1_0.rst
T14    top     886f067     final      +5.5      0         +4.8     0         21,597   release_1_0.rst
R9     part    886f067     final      +7.3      0         +6.0     0         53,284   top_clock_t15.rst
T15    top     886f067     final      -28.8     -0.034    +4.2     0         21,597   top_clock_t15.rst
T16    top     886f067     final      +9.0      0         +3.9     0         21,597   top_clock_t15.rst
T17    top     886f067     final      +16.8     0         +2.3     0         21,597   top_clock_t15.rst
T18    top     886f067     final      -10.8     -0.019    +4.4     0         21,597   top_clock_t15.rst
T21    top     886f067     final      -7.7      -0.008    +4.3     0         21,597   top_final_t21.rst
T22    top     886f067     final      +4.1      0         +4.3     0         21,597   top_final_t21.rst
R10    part    886f067     final      +7.3      0         +6.0     0         53,284   top_final_t21.rst
T23    top     886f067     final      +4.1      0         +4.3     0         21,597   top_final_t21.rst
R11    part    9781081     groute                                  116       53,437   part_m6_band.rst
R12    part    9781081     final      +5.5      0         +6.3     0         53,437   mends_r12.rst
T24a   top     9781081     groute     -93.9     -0.218    -9.0     1         21,605   mends_r12.rst
T24    top     9781081     groute     -0.9      -0.001    +3.2     1         21,605   mends_r12.rst
R13    part    9781081     final      +3.3      0         +6.1     0         53,437   mends_r13.rst
T25    top     9781081     route      -4.0      -0.004    -27.1    2         21,605   mends_r13.rst
T25b   top     9781081     final      +13.9     0         +3.9     0         21,605   mends_r13.rst
R14a   part    9781081     groute     -19.4     -0.105    +6.2     0         53,450   part_m6_free.rst
R14    part    2e5f32c     groute                                  20        60,970   mends_r15.rst
R15    part    2e5f32c     final      +7.1      0         +7.0     0         60,970   mends_r15.rst
R16    part    2e5f32c     groute     -23.4     -0.087    +9.9     0         60,970   mends_r15.rst
R17a   part    00961a3     groute                                  15        57,241   mends_r17.rst
R17b   part    00961a3     groute                                  17        57,241   mends_r17.rst
R17    part    00961a3     final      +5.9      0         +6.2     0         57,241   mends_r17.rst
R18a   part    00961a3     final      +6.1      0         +2.7     0         57,241   mends_r18.rst
R18    part    00961a3     final      +6.1      0         +5.9     0         57,241   mends_r18.rst
====== ======= =========== ========== ========= ========= ======== ========= ======== ===========================

S2 and S3 are COEF_W = 10 and 14. F1 was stopped at the floorplan, where
the cells took 80% of the free core of the first outline (168 x 103 um).
P0 is the first placement on the present outline, before the congestion
fixes. C1 is the clock tree and global route of P4 with hold repaired at
SS and FF. R1 reached zero detailed-routing violations, and the routed
database was then lost at filler placement. T1 is the top's floorplan on a 732 x 345.9 um die. Its timing is
not recorded, because the partition abstract that it reads comes from a
placed database without a clock tree, whose clock pin shows a 2.7 ns
insertion delay.

The partition's synthesized cell area is 6,790 um2 at S1 on a core of
168 x 148.96 um with 7,116 um2 of macros. The top's own cells are
3,328 um2.

R2 is the first partition routed to GDS, on the 168 x 148.96 um outline.
R3 is the partition on the frozen 168 x 142.88 um outline, with the fixes
that R2's sign-off run asked for. T2 is the top on R3's views, through its
clock tree, whose global route did not converge. T3 is the top on R3's views
with the global route opened over the partitions (flow of commit 773b98c
and the route and groute changes after it), routed with 754 markers left,
and its figures are the sign-off command's (setup and hold at SS,
extracted); its overflow is that of the second global route. R4 to R6
are the partition with its own straps over the end macros and slew and
hold repair after the last global route; R6 passes its whole sign-off
run, and its figures are the command's. T4 and T5 are the top on R6's
views; T4 was stopped in its groute stage, whose figures are the first
route's estimate before repair, and T5's figures are the sign-off
command's. R7 is the partition with a 10 ps hold margin at global route
and hold swaps on the routed block; its figures are the sign-off
command's. T6a is a trial of the top on R6's views with the top
registers' trees hung below the partitions' trunk drivers, stopped after
global route; its figures are the flow's estimate after global route.
T6 is the top on R7's views with the new mesh and two-cut rail stacks;
its figures are the sign-off command's.
R8 is the partition with no M5 strap over a macro's pin column; it
passes its whole sign-off run, and its figures are the command's.
T7 is the top on R8's views with the port registers found from the timed
paths and the final stage's buffer ECO off; its figures are the sign-off
command's.
T8 is the top on R8's views with pin limits, its registers' trees on taps
of the partitions' trunk; its figures are the sign-off command's.
T9 is T8's routed database through the final stage with the routed slew
and hold repair, the early leaves' Vt swaps and the boundary hold
correction; its figures are the sign-off command's. T10 is a whole top
build with that correction in the constraints, from a separate checkout;
its routed repair left 409 markers, and its figures are the flow's
extraction. T11 is T9 with a buffer midway along each long wire; its
figures are the flow's extraction, and the flow was set back to T9's.
T12 is T8's routed database through the final stage with each long
repeater wire split at the RC midpoint of its routed path; its figures
are the flow's extraction, and its whole sign-off run was lost with the
machine before it ended.
The second R8 row is the partition built again in an empty build folder
by one ``make signoff``, with the same figures as R8; T13 is the top of
the same run, built from the sources on it. Both pass their whole
sign-off runs, and their figures are the command's. R9 and T14 are the
partition and top of release 1.0, built by one ``make signoff`` on commit
24be907; both pass their whole runs and their release runs, and the
skew across the hierarchy at SS misses (114.2 ps against 100).
The second R9 row is R9 built again by one ``make signoff`` on commit
0ead46c, with R9's database and figures; T15 is the top of that run, which
fails its whole sign-off run (setup and one slew pin); their figures are
the command's. T16 is the top of 0ead46c built again from the clock stage
at 4 threads outside ``make``, T17 T16's routed database through the
final stage with the balance on the extraction, and T18 the same with
setup read as sign-off reads it; T16's and T17's figures are the flow's
extraction, T18's those of a sign-off run of its slack, electrical and
clock checks alone (``top_clock_t15.rst``).
T21 and T22 are T16's routed database through the final stages of
commits 910d57f and 785442a (later capture, setup swaps, slew margin;
ports judged as sign-off chooses their reference register), outside
``make``, with the figures of sign-off runs of their slack, electrical and
clock checks alone; T19 and T20 were stopped during detailed routing and
have no figures. R10 and T23 are the partition and the top
of one ``make signoff`` on commit 785442a, with the command's figures
(``top_final_t21.rst``).
R11 is the partition of the mended RTL with a single M6 keep-out of 745
tracks (commit d90ef04), stopped by overflow in its global route; its
overflow is the router's. R12 is the partition with the keep-out in two
bands and the final stage's buffer move (commit a34767a), which passes
its whole sign-off run; its figures are the command's. T24a is the top on
R12's first views (before the buffer move), stopped in its global route
by GRT-0232, with the flow's figures after the first repair. T24 is the top
on R12's final views with the full route after the final repair (commit
491444d); its figures are the flow's at the end of global routing, and it
had not finished detailed routing when it was recorded.
R13 and T25 are the partition and the top of ``make signoff`` on commit
1ce5ba6 in an empty build folder on a new machine. R13 passes its whole
and its release sign-off runs; its figures are the command's. T25's are
the flow's after detailed routing, before the final stage, which stopped
in its buffer ECO (GRT-0232). T25b is T25's routed database through the
final stage of commit fc79038 (route in new sessions, routed setup
swaps), with the figures of its whole sign-off run, which ended in
SIGNOFF FAIL on routing, DRC, LVS, clock slew and one pin's slew
(``mends_r13.rst``, section 3); its figures are not in ``signoff.csv``.
R14a is the partition with its M6 straps out of the top's bands (commit
ba7c274), taken through global routing at 4 threads; its figures are the
flow's after the global route stage's repair.
R14 and R15 are the partition of the present RTL. R14 stopped in global
routing on 20 overflows in the channel of banks 0 and 1. R15 adds room
below the end banks for the pins' buffers (commit b06f432); its figures
are the command's, from its whole sign-off run, which ended in SIGNOFF
FAIL on IR drop and slew (``mends_r15.rst``); they are not in
``signoff.csv``.
R16 is R15's RTL with the north strap pair of commit 1498a8c, taken
through the global route stage; its figures are the flow's.
R17a, R17b and R17 are the RTL of 00961a3 with the kit's weak-drive
cells. R17a stopped in global routing at two bank pin gcells. R17b sized
the drivers of macro inputs before placement repair and stopped there
again. R17 also derates M4 and M5 by 10% in global routing (commit
a8b28b2). R17's figures are the command's, from its whole sign-off run,
which ended in SIGNOFF FAIL on routing (two markers), IR drop and slew
(``mends_r17.rst``); they are not in ``signoff.csv``.
R18a rebuilds commit e483518 (R17's RTL and flow) from an empty build
folder and keeps its M1 router marker, which the sign-off command's drc
passed; its figures are the flow's. R18 repeats R18a's final stage with the cell move of
``mends_r18.rst``. Its figures are the command's, from its whole run,
which ended in SIGNOFF OPEN on IR drop alone, and are in
``signoff.csv``.

2 Sign-off runs
===============

R3's whole run (``signoff run signoff/ceq_part.toml``) is recorded in
``part_signoff_r3.rst``. ``signoff.csv`` holds the figures of the latest whole runs with
``--record``: the partition's are R18's (``mends_r18.rst``), and the top's are T23's, from the run on commit 785442a (``top_final_t21.rst``). The top's whole
runs are recorded from T5 on (``top_route_t5.rst`` to
``top_route_t9.rst``).

The function checks (``signoff run --only lock,design,bench,mutants``)
decided the test work. Their figures are in ``mutants.rst``.
