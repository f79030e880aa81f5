=====================================================
M1 spacing at short edges: run R18
=====================================================

1 Cause
=======

The partition of commit e483518 holds an M1 gap of 17 nm at x = 126.127
to 126.144 um, y = 16.40 um, on the common edge of two abutted cells. The
router's M1 wire to the Y pin of the NAND5xp2 ``_95994_`` (net
``_49564_``) reaches the cell's west edge, 9 nm beyond the pin, and
stands 17 nm from an M1 shape of the MAJIxp5 ``_96011_`` (net
``_49581_``) to its west. Detailed routing marked it as an M1 spacing
(run R17, and R18a below), and the final stage's second route kept it.

The sign-off command's drc passed that layout. Its deck is the flow's
KLayout deck, whose line for rule M1.S.1 drops every spacing marker that
touches an edge of 36 nm or less, and whose line for M1.S.2 keeps only
markers that touch no longer edge, so a gap between a short edge and a
long one is checked by neither. The lines for M2 and M3 are the same. On this die the command also runs the deck on 51 of 255
windows of 10 um. The flow's deck, run alone on a drawn stub whose tip
stands 16 nm from a wire, reported nothing.

2 Fix
=====

``signoff/metal_spacing.drc`` is the project's own deck, which the
command runs on the whole GDS of each level (``decks.own``). It marks
every M1, M2 and M3 gap under 18 nm, the least of rules M1.S.1 to M1.S.5
of the ASAP7 design rule manual (section 3.12), at any edge length.
``make metal-spacing-fault``, a CI step, draws a stub 16 nm and one 18 nm
from a wire on each layer, and requires the deck to mark the first alone.
It fails on the deck with the flow's short-edge filter, with the bound at
16 nm and with the bound at 19 nm.

The final stage (``flow/ceq_part/final.tcl``) now sets two abutted
cells with an M1 router marker on their common edge one site apart,
before its second route. On R18 it moved the NAND5xp2 one site east:

.. code-block:: text

   _95994_ moved by 0.054 um from (126.144, 16.200), apart from _96011_
   router markers: 1, 369 nets routed again
   router markers after the second route: 0

3 Runs
======

R18a rebuilds the partition of commit e483518 from an empty build folder
at eight threads (the flow of R17). Synthesis matches R17 (57,241 cells,
6,786 um2), but the later stages differ slightly: clock tree -0.6 ps
against -0.4 ps, global route -11.6 ps against -57.8 ps, both with no
overflow. R18 repeats R18a's final stage with the cell move. The table
gives the sign-off command's figures, from ``signoff run --only drc
--seed 1`` on R18a and the whole run on R18.

=================================== ============================ ============================
Item                                R18a                         R18
=================================== ============================ ============================
Router markers, route stage         1 (M1, ``_49564_``)          1 (same)
Router markers, final stage         1                            0
Own deck, M1 to M3 gaps < 18 nm     1 at (126.14, 16.41)         0
Flow's deck, 51 of 255 windows      pass                         pass
drc                                 FAIL                         pass
routing                             not run                      pass
electrical                          not run                      pass
ir                                  not run                      0.483% VDD, 0.503% VSS (open)
Setup, hold SS, hold FF             +6.1, +14.5, +2.7 ps (flow)  +6.1, +14.5, +5.9 ps
=================================== ============================ ============================

.. code-block:: text

   FAIL  drc          4 of 5 items passed, 882 s
           fail own/metal_spacing/M1.S.1-5: 1 of 'M1 gap under 18 nm, at any edge length' at (126.14, 16.41) in ceq_part
           note: the deck ran on 51 of the die's 255 windows; --seed draws others

R17's other two misses do not recur on R18: its slew miss on net
``_20116_`` and its M4 marker against bank 4 came from a global route
that R18a's differs from. R18's whole run (``make
build/signoff/ceq_part/report.json SIGNOFF_RECORD=1``) ends in SIGNOFF
OPEN, 27 checks passed, with IR drop as the only miss, at the same clock
tree buffers as R17's. ``make utilization`` reads 52.4%, and ``make
check-floorplan`` passes with 746 M6 tracks free for the top.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 730 s
           fail drop/VDD: 0.48314 % (at most 0.48), 3.38 mV at clkbuf_6_20__f_core_clk_regs (13.77, 73.17)
           fail drop/VSS: 0.503 % (at most 0.48), 3.52 mV at clkbuf_6_17__f_core_clk_regs (18.522, 71.82)
   PASS  drc          4 of 4 items passed, 775 s
   SIGNOFF OPEN ceq_part (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own deck has not yet run on the top's GDS, since the top has not
been built on this partition.
