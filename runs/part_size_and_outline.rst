=====================================================
Partition size and outline
=====================================================

1 Synthesis count
=================

The first complete partition RTL was synthesized by ``flow/synth.tcl``
at 943 ps and the SS corner (commit 9fb055d). The flow's count:

.. code-block:: text

   block        ceq_part
   cells           53511
   flops            9469
   macros             13
   slvt_share      13.3%
   Chip area for module '\ceq_part': 6789.876840
     of which used for sequential elements: 2755.328400 (40.58%)

This is about twice the planned 26,000 cells. Of the 53,511 cells, 9,449
are DFFHQNx1 and 7,400 are inverters, most of them on the inverted flop
outputs. The datapath units counted by the same flow were phase loop
11,003, state 9,540, burst fit 7,814, interp 6,584, recip 5,741 and
equalizer 5,521 cells. A 12 x 12 multiplier maps to 850 to 1,000 cells
because the flow uses no full-adder cells, which were too slow at 943 ps.

``COEF_W`` was then set to 10 and 14 in a copy of the package, with
nothing else changed (run folder ``build/coef``).

========= ========= ========= ===========
COEF_W    Cells     Flops     SLVT share
========= ========= ========= ===========
10        51,341    9,138     12.7%
12        53,511    9,469     13.3%
14        57,177    9,809     12.9%
========= ========= ========= ===========

No width brings the partition near the plan, and the word-length study
rejects W below 12, so ``COEF_W`` stays 12 and the size is recorded as it
is. The top's own logic synthesized to 21,919 cells against the planned
14,000, of which 7,652 are flops (FIFOs 2,280, edge registers 1,776,
report spine 1,040, report buffers 2,048).

2 Outline
=========

The first outline, 168 x 103 um from the plan, was floorplanned with
this netlist. The cells took 80% of the free core area before placement,
against 53% allowed after routing, so the run was stopped there.

The outline is now 168 x 148.96 um. It holds the synthesized cell area
with 30% growth for scan, clock tree and repair at 53%. The top die
follows as 732 x 345.9 um (``build/ceq_top/die.txt``), against the plan's
estimate of about 732 x 250 um. The outline is fixed at RTL freeze from
the first routed run, which has not happened yet.

3 Not checked
=============

The 30% growth is the plan's estimate, not a measured figure. No scan,
clock tree or routing has run on this outline yet.
