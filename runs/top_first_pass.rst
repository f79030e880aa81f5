=====================================================
Top through its clock tree, global route not converged
=====================================================

1 Runs
======

The top was taken through floorplan, placement, scan and clock tree on
the views of the routed partition R3 (run T2, 4 threads), after trials on
the views of the placed partition and of R2. The die is
732 x 333.728 um. Its global route did not converge, so the top has no
routed database, GDS or sign-off run.

======================== ======= ============ ============ =========== ======
Stage (T2)               Time    Setup SS     TNS SS (ns)  Hold SS/FF  Slew
======================== ======= ============ ============ =========== ======
floorplan                4 min   +245         0            -14.5/-24.3 0
place                    8 min   -271.7       -3.01        -17.8/-21.6 100
scan                     5 min   -319.7       -3.66        -6.9/-19.9  29
clock                    8 min   -106.2       -1.00        +7.9/+4.6   29
======================== ======= ============ ============ =========== ======

The committed placement also buffers the top's ports with buffer_ports,
which T2 did not yet do. A repeat of T2 with it reached -271.7 ps at
placement and -319.7 ps after scan, with 14 slew misses instead of 29.

Scan stitched 6,298 core-clock flops into chains 32 to 37 (1,049 and
1,050 flops) and 1,239 fabric-clock flops into chains 38 and 39 (619 and
620), none ending on a synchronizer's first stage. Hold repair at the
clock stage added 10,275 buffers for 6,524 endpoints.

2 What was found and changed
============================

================================== ==========================================================
Finding                            Cause and change
================================== ==========================================================
Placed-partition views unusable    A view written before the partition's tree shows the whole
                                   clock net at its pin (4,237 fF) and a clock path of 5.1 to
                                   8.0 ns. The top now reads views of the routed partition.
Four partition clock pins without  The partition's clock pin stood 12 nm off its M5 track.
an access point (DRT-0073)         Both levels now put clock pins on the nearest track.
Setup -409 ps on ldpc outputs      The placer had put port registers up to 540 um from their
                                   pins. Placement now holds each FFT and LDPC port register
                                   at the die edge beside its pin.
Register skew 381 ps               One stock tree drove leaf buffers up to 300 um from the
                                   spine. The clock stage now balances the top's subtrees
                                   against the partitions' flops: top registers at 677 to
                                   725 ps at SS, partition flops at 640 to 709 ps, 85 ps
                                   apart at worst.
Unbuffered partition scan outputs  32 nets of 85 fF and 1.5 ns of slew; each now has a buffer
                                   at the partition pin.
================================== ==========================================================

3 Open
======

Global routing after the clock tree overflowed. A five-iteration trial
with congestion allowed gave a total overflow of 11,551 (M7 7,878, M6
2,453, other layers under 600):

- About 8,000 lie on global-route cells with no vertical capacity over
  the south row of partitions, where the partitions' scan nets run from
  their pins on the spine side to the test pins on the south edge. The
  partition view does not obstruct M7, and the top's M7 straps cover
  about a quarter of it, so the cause of the zero capacity is not found.
- About 2,500 lie in the north-centre channel, at the MAC ports and the
  inbound FIFO.

Hold repair adds more buffers than before (10,275 against 7,381), because
inputs have a hold budget of zero from the mean register arrival, the
5% derates on about 700 ps of clock path cost about 70 ps at SS, and
mac_in feeds 16 FIFO entries directly. A shorter tree, or balancing at
FF as well as SS, is the next step. scan_en and test_mode have no port
buffer, because buffer_ports skips inputs under case analysis.

In a flat trial of the placed top before scan, the shift-mode path from
core_rst_n (2.0 ns input budget) to the fabric side's reset-state
synchronizer fell under the 943 ps crossing bound and missed it by about
4.9 ns. A bound of the input budget plus 943 ps broke the specification's
limit of 0.943 ns on set_max_delay (early sign-off, sdc:limits/shift)
and was taken out again. Whether the path stands once the scan flop's
scan enable selects the chain in shift mode has not been checked.

Not run: detailed route, the eco and final stages, GDS, and every
sign-off check of the top.
