=====================================================
Partition M6 keep-out at a third of the tracks
=====================================================

1 Cause
=======

The partition kept 536 of its 2,233 M6 tracks (24%) for the top, in one
band of 34.3 um from the north edge over the bank row. The requirement is
a third, which is 745 tracks on the outline's M6 grid. The floorplan
check had judged the band against the setup's own height, so it passed
whatever that height was.

The first attempt (commit d90ef04, partition run R11) made the band
47.68 um high, 745 tracks from the north edge. It reached 4.5 um below
the 42 um bank row, and the bank channels' placement blockages were
extended down to its lower edge. Placement and the clock tree were as
before (setup +0.4 ps, hold +22.8 / +10.0 ps after the tree), but global
routing stopped:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              550341        231058           41.98%             0 /  1 / 11
    M4              434656        105710           24.32%             1 /  0 / 98
    M5              462134         56231           12.17%             0 /  1 /  6
    M6              227860         24895           10.93%             1 /  0 /  1
    Total          2083531        594055           28.51%             2 /  2 / 116
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 105 congested routing cells, 88 were horizontal, all at y 99 to
137 um and in the four bank pin channels (x 14 to 26, 56 to 68, 98 to
110 and 140 to 150 um). The bank pins lie along the banks' channel edges
on M4 over the row's whole height. In the row's lower 8.8 um the pin
nets had turned onto M6 over the banks, and the taller band took those
tracks away, so the channels were left with M4 alone for every
horizontal leg.

2 Fix
=====

The keep-out is now two bands (commit 7fe97b9). The upper band is the
former one, 536 tracks over the bank row with the FFT and LDPC pins, and
it stops 8.8 um above the row's lower edge. The lower band holds the
other 209 tracks at y 64.7 to 78.1 um, in the middle of the logic, at
least 21.6 um from every macro. The partition's view opens both bands to
the top. The floorplan check counts the tracks that the bands cover,
each once and the tracks under the power straps included, against a
third of the outline's M6 grid, and needs one band over the banks and
two straps across the core in each band. Its fault run takes the lower
band out and must fail.

3 Result
========

The global route of the two-band partition (run R12) has no overflow.

============================ ============== ============== ==============
Figure                       One band (R9)  745 in one     745 in two
                                            band (R11)     bands (R12)
============================ ============== ============== ==============
M6 tracks kept for the top   536            745            745
Global-route overflow        0              116            0
M4 usage                     (not kept)     24.3%          22.3%
M6 usage                     (not kept)     10.9%          13.8%
Setup after global route     -4.7 ps        (stopped)      +1.4 ps
Hold SS / FF after it        +28.5 / +9.6   (stopped)      +29.7 / +5.6
============================ ============== ============== ==============

Two things were not met. The top routes nothing in the lower band: its
FFT and LDPC buses end on pins in the upper band, where they take 123 of
its tracks, so the lower band is capacity that the top keeps and does
not use. Of the 745 tracks, 149 lie under the partition's M6 power
straps or their spacing, so the top can route in about 596 of them
(27%), against about 625 in the single band of R11.
