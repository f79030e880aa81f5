=====================================================
Top run T12: long repeater wires split on their routed path
=====================================================

1 Cause on T9
=============

T9 (``top_route_t9.rst``) left two pins over the slew limit at SS,
``wire3298/A`` at 350.1 ps and ``wire1175/A`` at 328.0 ps against 320.
Both ends were read on T8's routed database with its extraction. Of T8's
13 slew pins, five were set by the wire alone.

========== =========== ===================================
Pin        Slew (ps)   Wire before it
========== =========== ===================================
wire3298/A 383.5       about 160 um on M3 and M2
wire1584/A 351.6       160 to 220 um
wire3329/A 344.2       160 to 220 um
wire909/A  340.7       160 to 220 um
wire1175/A 329.7       about 200 um
========== =========== ===================================

Each is the far end of a 160 to 220 um wire between two strong repeaters
(BUFx16f or BUFx12f, 15 to 21 ps of slew at the driver's own pin). The
router took these nets round the partitions through the channels on M2
to M5. net3330, for example, runs 91 um on M3 and 69 um on M2, so its RC
is that of the lower layers and not of the M7 that the placement's
estimate assumed.

``repair_design`` has no estimate for a routed net and falls back to
wire load models (EST-0027). On T9 it put a BUFx2_ASAP7_75t_L beside the
driver (``wire13223``, ``wire13220``) with the whole wire still ahead of
it, which gave the 350.1 and 328.0 ps. T11 put a BUFx12f at the
Manhattan midpoint of driver and load, which the legaliser moved up to
50 um off, and the slew stayed as it was.

2 Change
========

The final stage (``flow/ceq_top/final.tcl``, commit 79f91e1) splits each
such wire before ``repair_design``. For each slew violator on a two-pin
net whose driver is a buffer with under 60 ps at its own pin, it walks the
net's routed path from driver to load in the database, takes each
segment's resistance and capacitance from the layer RC of the slow corner,
and puts a repeater of the driver's own cell (``eco_split_N`` on net
``eco_split_net_N``) where the two halves have equal RC delay. After
legalisation the stage prints each repeater's distance from its point.

3 Run
=====

T12 is ``make ceq_top-gds NUM_THREADS=8`` on commit 79f91e1: only the
final stage ran again, on T8's routed database. The lines read from its
log are these.

::

    long wires split: 5, at (191.3,136.6) (485.1,325.5) (191.2,153.1) (189.7,190.5) (492.3,7.9) um
    RC per wire: 87 to 104 ps before, 24 to 30 ps each half after
    repeaters legalised 0 to 1.2 um from their points
    [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 255 hold buffers.
    buffer ECO: 263 new or moved cells, 519 nets routed again
    router markers after the buffer ECO: 0

The flow's extraction of the final database reads setup +7.9 ps, hold
+9.9 ps at SS and +3.5 ps at FF, and no pin over the slew or capacitance
limit. The SHA-256 of ``final.odb`` begins 6bff2e8c4924ee83.

4 Sign-off
==========

The first whole ``signoff run signoff/ceq_top.toml -j 12`` on T12 was
stopped after 38 minutes. Every group that had ended by then passed, up
to LVS. The electrical check read 13 of its 14 items as passing and
failed only the pending row, as stale: "nothing fails under the pending
row ceq_top:electrical: remove the row". The row was removed. The second
whole run, with ``--record``, was under way at the macros group after
28 minutes when the machine that ran it was shut down, and its report
was lost with the build folder. No verdict of T12 exists, so the top is
not signed off on it, and ``signoff.csv`` still holds T9's figures.

The table gives T9 against T12. T12's figures are the flow's extraction
and the sign-off items read before the run was stopped.

=================================== ============== ==================
Item (SS unless named)              T9             T12
=================================== ============== ==================
Setup (flow's extraction)           +7.9 ps        +7.9 ps
Hold SS / FF (flow's extraction)    +9.9 / +3.5    +9.9 / +3.5
Pins over the slew limit            2              0
Electrical items (sign-off)         11 of 13       13 of 13, and the
                                                   stale pending row
Router markers                      0              0
Whole sign-off verdict              FAIL           none (run lost)
=================================== ============== ==================

5 Project checks
================

``make flat-timing clock-skew slvt-share CHECK_THREADS=3`` ran on T12's
final views with R8's. ``make clock-latency`` had not ended when the
machine was shut down.

============================== ========================= ==========
Check                          T12                       Result
============================== ========================= ==========
Flat timing, func SS           setup +7.7, hold +10.8    pass
Flat timing, func FF           hold +4.1                 pass
Flat timing, shift SS          hold +9.9                 pass
Flat timing, shift FF          hold +3.5                 pass
Clock skew, SS and FF          per partition and chip    pass
SLVT share                     12.8% chip (13.5% part,   pass
                               5.3% top's own)
============================== ========================= ==========

6 What remains
==============

T12 has to be built again and run through a whole sign-off run, with
the partition's run before it, as part of one ``make signoff`` from an
empty build folder. That chain takes about five and a half hours at 8
threads. Combined IR, scan shift and the power ratio were not run on
T12. The five split points come from T8's routes, so a new route of the
top can need other ones, which the stage finds for itself.
