=====================================================
Partition timing at placement
=====================================================

1 Setting
=========

Each run below is ``make ceq_part-place``: synthesis at 943 ps, the
floorplan of ``runs/part_size_and_outline.rst``, global placement,
``repair_design`` and legalization, with no timing repair. Timing is
OpenSTA at SS with ideal clocks, 5% derates, 28 ps setup uncertainty and
the placement's wire estimate. The goal at this stage is a WNS no worse
than -47 ps (5% of the period), with SLVT under 32% of cells.

2 Runs
======

The table below gives each run in order.

===== ============ ========== ========== ======== ======= ==============================
Run   RTL          WNS (ps)   TNS (ns)   Hold     SLVT    Change before the run
===== ============ ========== ========== ======== ======= ==============================
P1    9fb055d      -213.7     -40.8      -14.3    12.4%   first complete RTL
P2    4c03645      -40.3      -0.24      -14.3    12.9%   six RTL fixes (section 3)
P3    (reverted)   -77        -2.2       -14.3            three more fixes, reverted
P4    164352a      -57.7      -1.46      -14.2    11.5%   test and mutant changes only
P5    74f6ac6      +0.9       0          -14.2    13.8%   phase-error stage rebuilt
===== ============ ========== ========== ======== ======= ==============================

Hold is the worst hold slack with ideal clocks at SS; the clock tree and
hold repair come later. P4 was run twice, in the work tree and in a clean
clone, with the same figures, so the flow repeats at a fixed thread
count.

3 Causes and fixes
==================

P1 failed on 578 endpoints. The worst were the burst fit's serial divider,
which did two steps a cycle (-208 ps), the map's write enable, which
carried the swap decision and the frame-number compare (-210 ps), the
equalizer's and rotator's pre-adders, which did not fit the first
multiplier stage (-28 to -123 ps), the phase loop's theta select in front
of the rotator table (-201 ps), the state update (-214 ps) and the
reciprocal's divider, whose steps were spread 3, 3, 3, 3, 1, 0 over its
stages (-114 ps). The fixes for P2 were one divider and multiplier step a
cycle in the burst fit (122 cycles a burst, within the 128 of the
specification), a map write enable freed of the swap logic, four direct
products instead of three with pre-adders, the theta select registered
one stage early, ``(H_ls + H) >>> 1`` with one adder, and the divider
steps spread 3, 2, 2, 2, 2, 2. Every change is bit-exact and the
partition bench passed after each.

P3 packed the square-sum trees and moved two selects. Paths that had
passed began to fail, because ABC's own estimate of the worst path rose
and its area recovery slowed every path towards it, so the changes were
reverted.

P4 ran on the same RTL logic as P2 with later changes to tests and one
removed redundant flag. Its worst path was the phase loop's error stage:

.. code-block:: text

   Startpoint: u_phase_loop.product_q_di[4]$_DFF_P_
   Endpoint: u_phase_loop.error_kp[1]$_DFF_P_
                                -57.7   slack (VIOLATED)

That stage subtracted the detector products, shifted by the modulation,
clamped to eight bits and then added the rounding constant of each gain
shift before a second shift. For P5 the clamp is decided on the
unshifted value beside the shift, and the rounded gain terms are formed
from the unshifted value with one add and one shift. Rounding
e = d >>> s by k bits equals rounding d by s + k bits, so the result is
unchanged. The partition bench passed, with two scenarios changed to use
kp = 0 and ki = 0, which no scenario had used before.

4 Not checked
=============

Placement runs no timing repair, so these figures are raw synthesis and
wire estimates. Hold at ideal clocks is not judged here. The path
distribution of P5 beyond its worst path was not read.
