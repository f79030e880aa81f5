=====================================================
Partition trial through clock tree and routing
=====================================================

1 Run
=====

The placed partition of run P4 (RTL 164352a) was taken through the new
stages ``make ceq_part-scan``, ``ceq_part-clock``, ``ceq_part-groute``
and ``ceq_part-gds``, with SS and FF loaded together and 8 threads. The
table gives each stage's figures.

============== ======== =============== ========== ============== ======= ========= ===========
Stage          Time     Setup SS (ps)   Setup FF   Hold SS / FF   Slew    Cells     Utilization
============== ======== =============== ========== ============== ======= ========= ===========
place (P4)              -57.7 / -1,458  +229       -14.2 / -15.4  29      52,868    41.7%
scan           3 min    -83.2 / -4,911  +214       -7.2 / -11.3   4                 46.6%
clock          11 min   -1.8 / -7.9     +173       +46.8 / +19.6  28      68,885    52.3%
global route   24 min   -1.7 / -4.6     +154       +47.7 / +20.0  17      69,393    52.7%
detailed route 52 min   not saved
============== ======== =============== ========== ============== ======= ========= ===========

Setup is WNS / TNS. Utilization is the plan's figure; sign-off's
``utilisation_pct`` read 67% at global route.

Scan swapped all 9,596 flops for SDFHx1 and stitched four chains of
2,399 by location, each running up the west half of its quarter and back
down the east half so that both ends sit near the south-centre test
pins. The clock tree put the flops' latency at 390 to 433 ps at SS, with
43.1 ps of skew at SS and 24.3 ps at FF across the flops after global
route, within the 80 ps target. Hold repair with a 20 ps margin added
9,177 buffers, 4.5% of the cell area, most of them on scan shift paths.
Global route had no overflow on any layer.

2 Failure
=========

Detailed routing converged from 20,137 violations to 0 in 52 minutes,
with no antenna violation. The stage then stopped at filler placement:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

The filler list held only LVT cells, and the stage saved nothing before
filler placement, so the routed database was lost. ``route.tcl`` now
saves ``route.odb`` right after detailed routing and fills with each
Vt's FILLER and FILLERxp5 cells. The new fill was tried on a copy of
the global-route database (255,423 fillers, ``check_placement`` clean),
but detailed routing was not run again.

3 Seen and left for the next run
================================

The ``core_clk`` pin sits on the die edge half outside it (GRT-0036),
which the sign-off ``inside`` check will refuse. The macros' clock pins
arrive about 230 ps before the flops, because they sit behind clock gates
on the tree builder's separate macro tree. The hold margin of 20 ps is
larger than the 4 to 6 ps that flat timing is expected to take, and a
smaller one should cut the hold buffers. ``scripts/check_floorplan.tcl``
traces scan chains through flops only, so it reports a buffered chain as
broken and must follow buffers before it runs after scan. None of these
was changed, because each rebuilds the floorplan that CI places.
