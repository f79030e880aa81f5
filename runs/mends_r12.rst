=====================================================
Mended RTL: partition R12 and top T24
=====================================================

1 Change
========

Four rules of the partition were broken by the frozen RTL under traffic
that the interface allows. Each is mended at its cause (commit 9781081)
and has a test in both testbenches that fails on the frozen RTL and
passes on the mended one (commit c03e2ba).

=============================== =================== ===================================== ==============================
Rule                            Unit                Frozen RTL, test run                  Mended RTL
=============================== =================== ===================================== ==============================
Estimate when empty turns delay ``ceq_interp``      ``grant_edges``: word 73 (channel 1,   passes, both benches
the next pilot (spec. 6.5)                          bin 17) 000000165e64fbd4, expected
                                                    000000167e7f7c14
Fit engine's read port          ``ceq_burst_fit``   ``reports``: 24 bursts a frame         passes, both benches, fits
(spec. 8.1)                                         dropped at context reuse               121 cycles apart
Report at the end of a BIST run ``ceq_report``      ``reports``: one status report with    passes, both benches
(interface 9, 10.5)                                 ``bist_done`` after the stall, two
                                                    expected
No ``map_err`` during a run     ``ceq_map``         ``bist``: ``map_err`` 5, expected 0    passes, both benches
(interface 10.4)
=============================== =================== ===================================== ==============================

The partition's M6 keep-out for the top grew from 536 to 745 of its 2,233
M6 tracks, in two bands (``part_m6_band.rst``). The function checks on
the mended RTL: mutants 27 of 30 and 18 of 20 at the partition, 27 of 30
and 17 of 20 at the top, coverage 99.6% and 99.6% and 99.5% and 99.3%.

2 Partition
===========

The partition was built in a clone of the project in an empty build
folder with ``make build/ceq_top/final.gds NUM_THREADS=8``. Run R11
(commit d90ef04, a single band of 745 tracks) stopped in global routing.
Run R12 is the two-band partition of commit 7fe97b9, whose detailed route
left two markers. Both are shorts of net3131, from the repeater wire3131
in the mouth of bank 7's pin channel to the bank's pin wd_in[46] 22.7 um
higher, against the bank and its VDD rail:

::

    violation type: Short
        srcs: inst:u_state.g_bank\[7\].u_bank.u_macro net:net3131
        bbox = (150.0660, 131.6160) - (150.4670, 131.6400) on Layer M4

The net ran on M5 over the bank and came down on M4 across the rail. The
final stage's reroute of the marked net and the nets of the cells within
3 um left the same short, and so did trials on a copy of the routed
database with an 8 um window and with the nets of the bank's pins in the
window. The final stage now moves a buffer that drives a marked net into
a macro pin to the free sites nearest the pin (commit a34767a). wire3131
went to (148.338, 132.030) um, beside the pin, and the second route left
no marker. R12's figures below are from that final stage.

============== ========== ============ ======
Stage          Setup SS   Hold SS/FF   Slew
============== ========== ============ ======
place          -133.2     -14.2/-15.4  25
scan           -143.9     -7.4/-10.2   0
clock          +0.1       +17.7/+9.9   0
global route   +1.4       +29.7/+5.6   0
eco            +5.5       +26.9/-0.8   0
final          +5.5       +27.4/+6.3   0
============== ========== ============ ======

The tree stage added 1,658 hold buffers and global routing 387. The
routed repair swapped no cell for setup and 28 to slower flavors for
hold. Its whole sign-off run (``make build/signoff/ceq_part/report.json
SIGNOFF_RECORD=1``) gave:

::

    PASS  ir           drop/VDD 0.28786 % (at most 0.48), drop/VSS 0.23757 %
    PASS  electrical   slew/func/SS: 0 pins over; worst _50031_/A2 0.3077 ns (at most 0.32)
    PASS  clocks       port_skew/func/SS/core_clk 0.011127 ns (at most 0.04715); slew 17.561 ps
    figures: synth_cells=53437 cell_area_um2=8457.9 wire_length_um=3.388e+05 power_mw=87.575
             setup_slack_ns=0.005547 hold_slack_ns=0.006266
    SIGNOFF PASS ceq_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare, since the clone did not stand
beside the locked limits. The project's checks on R12: utilization 52.8%
(``make utilization``, fault run refused), macro accesses in the virus
window (state banks 14.1%, delay line 100%, burst contexts 74.9%, fault
run refused) and the X check after reset (fault run refused) pass.

========================== ========== ==========
Figure                     R10        R12
========================== ========== ==========
Synthesized cells          53,284     53,437
Cell area (um2)            8,415.4    8,457.9
Utilization                52.6%      52.8%
Setup SS (ps)              +7.3       +5.5
Hold SS / FF (ps)          +18.3/+6.0 +27.4/+6.3
IR drop VDD / VSS          0.288%/    0.288%/
                           0.291%     0.238%
Virus power (mW)           87.60      87.58
Router markers             0          0
========================== ========== ==========

3 Hand-off SDC
==============

``make`` built R12's hand-off views, with the plain SDC of each mode and
corner written by ``scripts/handoff_sdc.tcl`` from the whole sign-off run,
and ``scripts/handoff_sdc_check.py --levels ceq_part`` timed them in fresh
sessions (``make handoff-sdc-check`` takes both levels, and the top has
no sign-off run yet):

::

    Level    Mode  Corner Sign-off WNS Hand-off WNS Diff  Sign-off WHS Hand-off WHS Diff  Endpoints
    ceq_part func  SS     +5.5         +5.5         +0.00 +27.4        +27.4        +0.00 40,830
    ceq_part func  TT     +166.9       +166.9       +0.00 +13.4        +13.4        +0.00 40,830
    ceq_part func  FF     +201.0       +201.0       +0.00 +6.3         +6.3         +0.00 40,830
    ceq_part shift SS     +7751.6      +7751.6      +0.00 +27.4        +27.4        +0.00 40,830
    ceq_part shift TT     +7823.9      +7823.9      +0.00 +13.4        +13.4        +0.00 40,830
    ceq_part shift FF     +7858.0      +7858.0      +0.00 +6.3         +6.3         +0.00 40,830
    HANDOFF SDC PASS: 6 of 6 cases within 1.0 ps

Every endpoint matched to 0.00 ps. ``make handoff-sdc-check-fault``, with
the func SS core clock reference moved 10 ps, was refused: 196 endpoints
differ by over 1.0 ps, the worst at ``u_ingest.in_data[2]$_DFF_P_/D``
(122.48 against 132.48 ps).

4 Top
=====

The top on R12's first views (run T24a) stopped in its global route. The
first route left two cells over capacity and -190.1 ps of setup, the
repair and second route one cell (at u_part1's LDPC pins, on
``ldpc_data_part[244]``) and -93.9 ps, and the final repair's
incremental routes then stopped the stage:

::

    routing cells over capacity after repair: 1
    setup_slow_ps                     -93.9
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The worst path is the synchronous reset from ``u_reset.core_hold_n`` to
the LDPC edge pipeline of u_part7 (``ldpc_valid_stage[0][7]``) in the east
channel. Its repeater ``wire955`` stands in the channel between u_part6
and u_part7 at y 45 um, and the net crosses over u_part7 for 172 um with
no buffer over the partition (454 ps from wire955's input to the AND gate
that ends the path). T23's paths were not compared. The
stage now repairs such a block without incremental routes and routes it
in full (commits a34767a and 491444d). The views of R12's final database
differ from those of T24a in the Liberty's last digits, so the top (run
T24) was built again from its floorplan; its first stages repeated
T24a's figures. Its global route ended after the full route of the final
repair with setup -0.9 ps (TNS -0.9 ps), hold +13.9 / +3.2 ps at SS / FF
and one cell over capacity left to the detailed router. When this record
was written, T24's detailed route had not ended, and it has no sign-off
run. A build setting went wrong once during T24: the
partition's floorplan stage was started at 10 threads, which rewrote its
signature, and was stopped within seconds; the signature was set back to
its 8-thread content and date, and no partition stage ran again.

5 Not run
=========

The top's sign-off run, the project's checks that need the top (flat
timing, skew across the hierarchy, combined and per-instance IR, the
chip's power ratio, scan shift, SLVT share) and the release runs were not
run on the present RTL.
