=====================================================
Partition congestion at placement
=====================================================

1 Cause
=======

The first placement on the 168 x 148.96 um outline was routed globally
for an estimate. It overflowed in 2,040 routing cells, almost all in the
two inner bank pin channels, where the state banks' pins face each other
on M4. The congestion map showed two causes. The M6 keep-out for the
top's buses had been drawn as one third of the new height, so it reached
past the bank row and closed the mouths of the pin channels to M6. The
placer had also filled the channels with logic, which left no room for
the wires from the bank pins or for hold buffers later.

2 Fix
=====

The keep-out now covers the bank row only: 34.3 um, which is 536 M6
tracks, one third of the first outline's height and more than the
top's FFT and LDPC buses need. It is created after the power grid, so
the partition's M6 straps still cross it. Soft placement blockages now
keep logic out of the bank pin channels.

3 Result
========

The same estimate then overflowed in 2 routing cells, both on M6, with
21% usage overall.

============================ ========== ==========
Figure                       Before     After
============================ ========== ==========
Overflowing routing cells    2,040      2
M6 keep-out height           49.7 um    34.3 um
============================ ========== ==========

Detailed routing was not run.
