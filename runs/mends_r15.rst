=====================================================
Second partition mends and the M6 bands: run R15
=====================================================

1 Faults and mends
==================

Four faults of the RTL frozen at commit 9781081 broke rules of the
specification under legal input. They are mended in the RTL now frozen at
commit 2e5f32c, each with a test of the project's benches that fails on
9781081 and passes after the mend.

``ceq_interp`` took the oldest queued pilot of a lane as H_n whenever one
was queued. After a grant's last arriving pilot that could be the first
pilot of another grant or of the next symbol, as when a grant runs past
the last bin of a 200-bin symbol. Each queued pilot now carries a flag
set at the pilot that opens its grant, and a data subcarrier holds H_p
when the queue is empty or the oldest pilot carries the flag. At a
restart the lanes' counts were cleared in the restart's first cycle, one
cycle before the last unmuted word left the line, so that word held H_p
after an alignment error although its next pilot had arrived. The counts
are now cleared in step with the mute at the read stage. The queues held
two grant starts and four pilots, which an ``SC_BASE`` change at a frame
start overran. They now hold three and five, the most that 16 words of
symbols of at least 16 bins can carry (specification, section 7.2).

``ceq_burst_fit`` took the lowest pending index first, so a context whose
burst ended early waited behind lower contexts that became pending after
it, and lost its report when its next burst started. Pending contexts are
now read in the order in which they became pending, from a 128-entry queue
of context indices with one entry for each context. A BIST start cleared
the pending flags, the fetched context and the fit in progress without a
count. The flush now starts at the decode of ``BIST_START`` and adds
every burst that it loses to ``drop_cnt``.

The first mismatch of each test on the RTL of 9781081, from single
scenario runs of the partition bench:

=========================== ============================== ==================== ====================
Test (case)                 First mismatch                 Expected             Got
=========================== ============================== ==================== ====================
Grant past the symbol's end ldpc word 600, ch0 bin 193     063170bccd           0611943c57
(``grant_edges``)
Alignment error, slot 5     ldpc word 797, ch5 bin 114     56c17d0203           56c17c0200
(``grant_edges``)
Alignment error, slot 7     ldpc word 800, ch0 bin 115     0620fbbbee           0610ff7bd2
(``grant_edges``)
Grant moved to earlier bins rpt word 23, cycle 12028       ch7 grant 15         ch0 grant 1
(``corners``)
BIST start after 128 bursts rpt word 2, cycle 1678         ch1 grant 0          ch0 grant 1
(``bist``)
Three starts in 16 turns    ldpc word 58, ch2 bin 2        26014e7f24           26014ebf2c
(``saturation``)
Five pilots in 16 turns     ldpc word 24, ch0 bin 1        046e503965           045e3e793e
(``saturation``)
=========================== ============================== ==================== ====================

On 9781081 the ``bist`` case also reads ``drop_cnt`` 0 after the run
where 120 is due. The grant-move and queue cases run in the partition
bench only, since the top bench's runs would pass the 40 s that the
sign-off command asks of all runs together. Function checks on the mended
RTL (commit affb660): partition bench 15 of 15 runs in 4.6 to 5.7 s, top
bench 16 of 16 in 27.0 to 29.7 s; coverage 99.6% of lines and 99.6% of
branches at the partition, 99.3% and 99.1% at the top; mutants 27 of 30
and 17 of 20 at the partition, 27 of 30 and 18 of 20 at the top.

The review of the changed plan (design review, rows M9 to M13) found the
read-port bounds of specification 8.1 too small for grants cut by a
symbol's end and for traffic with empty slots (17 and 123 cycles stated;
25 and 131, and 58 and 164, reached in the fit unit bench). Section 8.1
now gives the figures for each kind of traffic. It also found two faults
that stay open: a cut grant never flags its last data subcarrier, so its
burst gives no report and no count, and a grant cut to one pilot bin in
symbol 0 never flags its first.

2 Layout of the mended partition
================================

The mended RTL synthesizes to 60,970 cells and 11,179 flops, where the
RTL of 9781081 gave 53,450 and 9,655, and its cell area rose from 7,083
to 8,054 um2 (13.7%): about 1,500 flops in the fit order's queue and in
the interpolator's deeper lane queues, with their write and read muxes.
The outline is fixed with the RTL, so the cell utilization at placement
rose from 47.2% to 53.6%.

Run R14, the first on the mended RTL, stopped in global routing:

::

    M3              550341        254791           46.30%             0 /  1 /  1
    M4              434656        118538           27.27%             1 /  0 / 15
    M5              462842         58549           12.65%             0 /  1 /  4
    Total          2075343        654078           31.52%             1 /  2 / 20
    [ERROR GRT-0116] Global routing finished with congestion.

All 20 overflowing cells lay at x 16 to 27 um and y 107 to 133 um, in
the pin channel of banks 0 and 1, on the FFT input nets and the banks'
pin nets. The placer had filled the space below bank 0, so the hold
repair of the clock stage put the FFT inputs' buffers in the channel
(at x 19.5 um, y 110 to 113 um), and the FFT nets crossed over to them.
On R14a, the RTL of 9781081 with the same grid, those buffers stood
below bank 0 (x 1.6 to 4.7 um, y 95 to 98 um). Commit b06f432 keeps a
soft blockage 4.32 um high below each end bank for the pins' buffers.
Run R15 is the mended RTL with that floorplan. Its stages, from the
flow's reports (setup and hold in ps at SS and FF, on estimates up to
global route and on extraction after):

============== ======== ========== =========== ======
Stage          Ended    Setup SS   Hold SS/FF  Slew
============== ======== ========== =========== ======
scan           00:54    -128.8     -7.4/-10.1  0
clock          01:00    +1.3       +16.3/+8.7  1
global route   02:00    -1.9       +24.2/+10.0 4
detailed route 02:52    -5.3       +22.9/+7.0  4
final          03:00    +7.1       +22.9/+7.0  4
============== ======== ========== =========== ======

The placement's report was overwritten by a later rebuild of the
placement in the same folder at another thread count (section 4), so it
is left out. The global route had no overflow, and the detailed route
ended with no marker. The routed repair swapped 8 cells to SLVT for setup and none for
hold. The global route stage took an hour where R13's took 4 minutes,
most of it in the slew repair on the full routes after the timing repair.

3 Sign-off of R15
=================

The whole sign-off run (``make build/signoff/ceq_part/report.json
SIGNOFF_RECORD=1 NUM_THREADS=8 PART_SIGNOFF_JOBS=8``) ended in SIGNOFF
FAIL on two checks, and its figures were not recorded in
``signoff.csv``:

::

    FAIL  electrical   slew/func/SS: 4 pins over; worst _060686_/A 0.4266 ns (at most 0.32), _101032_/A 0.4238 ns
    PASS  slack        setup/func/SS 0.007107 ns; hold/func/SS 0.022878 ns, hold/func/FF 0.007015 ns
    PASS  clocks       clock_skew 0.049 ns, port_skew 0.0117 ns, clock slew 18.765 ps
    FAIL  ir           drop/VDD: 0.822 % (at most 0.48), 5.75 mV at clkbuf_leaf_1_core_clk (61.128, 141.75)
                       drop/VSS: 0.83557 % (at most 0.48), 5.85 mV at clkbuf_leaf_1_core_clk (61.128, 141.48)
    figures: synth_cells=60957 cell_area_um2=9608.5 utilisation_pct=72.2 power_mw=91.337
             router_violations=0 mutants 27/30 and 17/20, lines 99.6%, branches 99.6%
    SIGNOFF FAIL ceq_part (not signed off): 26 passed; failed: ir, electrical

The run with the release bars was stopped once the whole run had failed.
The project's checks on R15: ``make utilization`` 59.9% against at most
53% (FAIL), ``make slvt-share`` 13.0% at the partition (pass),
``make check-floorplan`` 745 of 745 band tracks free and 35 strap pairs
(pass, on a rebuilt placement, section 4).

IR drop. The worst cells are the clock buffers and gates at the north
end of the bank channels, 33 um of M5 above the strap pair at the upper
band's lower edge, fed from that end alone. The flow's grid analysis of
R14a, with R13's instance powers matched by name, had read 0.36% (0.41%
scaled to the whole power), half of sign-off's figure, so it did not
show the miss. Commit 1498a8c puts a strap pair at the core's north edge
inside the upper band, so that every M5 strap over the bank row is fed
from both ends, and makes the lower band 14 tracks taller. The floorplan
check on a placement with it counts 746 free band tracks (523 upper, 223
lower). On a scratch copy of R15's routed database, an M6 pair added at
y 140.76 to 141.43 um with 114 vias to the M5 straps, not made a pin and
so fed only over the 35 pin pairs, read in sign-off's ir check alone:

::

    FAIL  ir           1 of 2 items passed, 701 s
            fail drop/VSS: 0.49171 % (at most 0.48), 3.44 mV at load_slew329 (65.556, 125.82)

In the flow the pair is a pin like every M6 strap, and so also a feed.
No run has taken that grid through routing and sign-off.

Slew. ``net286`` runs from the repeater ``wire286`` (BUFx16f, in the
channel of banks 2 and 3 at x 64.6 um, y 136.4 um) to four NAND gates in
the channels of banks 4 to 7 (x 102 to 144 um, y 119 to 136 um). The band
holds no partition M6 over the banks, so the route leaves the bank row
and comes back. The four gates drive write-data pins of banks 4 to 6
(``wd_in[63]`` of banks 4, 5 and 6, ``wd_in[47]`` of bank 6), and
``wire286`` is itself fed by ``wire287`` 25 um below it in the same
channel, so the repair's repeaters climbed the channel of banks 2 and 3
instead of following the loads. The four pins were over the limit from the global route
stage on, and neither that stage's slew repair nor the routed repair took
them below it.

4 Not run, and one slip
=======================

The top was not built on R15's views. The hand-off and the hand-off SDC
check take only a passing or open sign-off run, so they were not run.
After the sign-off run had started, ``make check-floorplan`` was run at
``NUM_THREADS=2``. The stage signatures include the thread count, so it
rebuilt the floorplan and the placement in the build folder; they were
built again at 8 threads, but that placement differs from R15's (its
SHA-256 is not the one in the scan stage's signature), so the build
folder no longer holds a consistent chain above the routed database.
R15's routed, final and sign-off databases are untouched, and the next
run rebuilds from the floorplan in any case.

5 Run R16, the north strap pair, to global route
================================================

Run R16 takes the flow of commit 1498a8c (the north strap pair and the
taller lower band) from the floorplan, at 8 threads. Its clock stage read
setup +1.3 ps and hold +16.3 ps at SS, and its first global route had no
overflow:

::

    Total          2073387        652104           31.45%             0 /  0 /  0

Setup before the stage's repair read -78.8 ps (R15: -84.7 ps). After the
stage's repair, full route and slew repair the flow's report reads:

============== ========== =========== ====== ==========
Run            Setup SS   Hold SS/FF  Slew   Overflow
============== ========== =========== ====== ==========
R15            -1.9       +24.2/+10.0 4      0
R16            -23.4      +28.5/+9.9  0      0
============== ========== =========== ====== ==========

TNS is -86.8 ps. No pin is over the slew limit in the flow's estimate,
so net286 of R15 does not recur here, but no stage mends its cause. R16
stopped after global routing; its detailed route and sign-off are the
next work.
