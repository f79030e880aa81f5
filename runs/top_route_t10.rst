=====================================================
Top run T10: the boundary correction in the constraints (trial)
=====================================================

1 Cause and change
==================

On T9 the partitions' output arcs were corrected in the final stage's
session only (``top_route_t9.rst``, section 1): the views hold one
late-derated table an arc, so the top reads hold from the partitions
about 10% of the arc too well. T10 carried the same correction in the
top's constraints of both modes, so that every stage of the top and
sign-off's top run would see it.

::

    if {[llength [get_lib_cells -quiet */ceq_part]]} {
        set_timing_derate -cell_delay -early [expr {0.95 / 1.05}] [get_lib_cells */ceq_part]
        set_timing_derate -cell_delay -late 1.0 [get_lib_cells */ceq_part]
        ... 16 ps of hold uncertainty on the registers that capture from the partitions
    }

Flat timing reads the partitions' netlists, finds no such cell and skips
the section (checked on T8: func FF read -3.8 ps with and without it).
The final stage was T9's with the long-wire split of T11, and the
section's copy in the final stage was taken out.

2 Run
=====

T10 was a whole ``make ceq_top-gds`` at 8 threads from T8's synthesis, on
R8's views, in a separate checkout and build folder. Its commits are not
part of the repository: the run is kept as a record of the trial.

============== ======= ========== =========== ====== =============
Stage          Ends    Setup SS   Hold SS/FF  Slew   T8 setup SS
============== ======= ========== =========== ====== =============
place          02:15   -180.3     +0.1/-56.0  74     -180.3
scan           02:22   -238.4     +12.2/-50.2 2      -238.4
clock          02:31   -27.8      +12.0/+8.0  2      -28.7
groute         02:58   -2.8       +10.9/+7.0  1      -28.7
route          03:52   -9.7       -13.0/-9.8  8      -3.2
final          05:02   -7.7       +6.1/+3.8   2      +2.1
============== ======= ========== =========== ====== =============

The tree stage added 8,243 hold buffers (T8 7,705), the extra 538 for
the boundary's uncertainty. With no late derate on the partitions'
arcs, setup at global route came out 26 ps better than T8's, since the
report merge's paths from the partitions had carried it. The detailed
route gave the gain back (-9.7 ps against T8's -3.2 ps).

The final stage's routed repair did not route to completion:

::

    early leaves swapped: 62
    long wires split: 19
    [INFO RSZ-0032] Inserted 82 hold buffers.
    buffer ECO: 102 new or moved cells, 200 nets routed again
    [INFO DRT-0199]   Number of violations = 1702.
    [INFO DRT-0199]   Number of violations = 467.
    router markers after the buffer ECO: 409

The 409 markers (244 shorts, 118 end-of-line keep-outs) lie almost all
within 20 um of the west edge, at y of 140 to 180 um and near the
corners, many of them shorts against clock nets of tap 96's tree
(``clock_delay_638_clock``, ``clknet_leaf_5_clock_tap_96_clock``). Legalisation
had moved one new cell 68 um there (T9: 15 um at most). The cause was
not traced further.

The tree also differed: the first register of leaf 113 of tap 96 stood
61.4 ps ahead of the core clock's mean of 674.0 ps (T8 53.7 ps), so one
slower Vt would not have taken the skew across the hierarchy under 100
ps with the partitions' latest macro at 726.7 ps.

3 Outcome
=========

T10 was not signed off. The correction stays in the final stage's
session (T9, T11) and in flat timing, which is the reading that holds
across the levels. Moving it into the constraints needs the west edge's
routed repair understood first, and a leaf delay that can move a leaf by
more than one Vt step.
