=====================================================
Top run T9: the routed repair, early leaves, boundary hold
=====================================================

1 Causes on T8
==============

T8 (``top_route_t8.rst``) left four misses, each traced to its cause
before this run.

- The routed repair of the final stage, trialled on T8's database, had
  reported no router marker, but 89 of its new nets had no wire. The
  incremental global router was started after the edits, so it knew
  nothing of the new nets and gave them no guide, and the detailed router
  passed every net without a guide by without a marker. The signal net
  count of the trial's database and its extraction showed it: 38,658
  nets, 38,553 with a wire (16 of the others have one pin), and 89
  drivers without parasitics in flat timing.
- Hold from the partitions' outputs read too well at the top. The
  partition's timing view holds one table for each output arc, written
  with the late derate, and the top applies its early derate to it. On
  T8 the path from ``u_part5``'s ``rpt_data[57]`` into the edge pipeline
  read +13.5 ps at FF in the top's session and -3.8 ps in flat timing.
  With the arc taken at its nominal delay under the early derate, the top
  read +3.9 ps, and the rest of the gap is the clock pin's slew, which
  the view leaves out.
- The top's earliest registers, two registers of the edge pipeline's
  first FFT stage at 625.0 ps at SS, stood 101.6 ps ahead of ``u_part5``'s bank 0
  at 726.6 ps, and the earliest port register 46.9 ps ahead of the core
  clock's mean (limit 47.15 ps). The leaves behind them drive eight
  registers each, and about 50 such leaves lay over 40 ps ahead of the
  mean.
- 13 pins over the slew limit at SS and hold at FF of -4.4 ps inside the
  top, both left for the routed repair, which T8 had off.

2 Changes
=========

All in the final stage (``flow/ceq_top/final.tcl``), on T8's routed
database:

- The incremental global router starts before the first edit, so it
  follows every new cell and net, and the stage stops if any net with two
  pins or more has no wire after the detailed route. Run on the trial's
  database, that check stops with "89 nets have no wire after the ECO,
  such as net13217, net13218, ..."; on T8's routed database it passes.
- Every leaf buffer of the core clock whose first register is over 40 ps
  ahead of the port registers' mean at SS takes the next slower Vt of
  the same footprint (BUFx12 from L to R), which needs no new wire. A swap
  that would take setup below zero is undone.
- For the hold repair, the partitions' output arcs take the early derate
  against their nominal delay (0.95 / 1.05) and no late derate, and the
  832 registers that capture from the partitions carry 16 ps of hold
  uncertainty, 8 ps more than the clock's own.
- A cell resized to another width counts as moved, so that it is
  legalised and its nets routed again.

3 Run
=====

T9 is ``make ceq_top-gds`` at 8 threads: only the final stage ran again
(42 minutes), on T8's routed database. Its log gives these lines.

::

    before the buffer ECO: setup 3.4 ps, hold 1.8 ps (slow) -5.3 ps (fast), 13 slew and 0 capacitance misses
    early leaves swapped: 51
    [INFO RSZ-0038] Inserted 7 buffers in 7 nets.
    slew: wire3330 from BUFx12f_ASAP7_75t_R to BUFx24_ASAP7_75t_R
    [INFO RSZ-0032] Inserted 255 hold buffers.
    after the buffer ECO, before legalisation: setup 7.8 ps, hold 10.3 ps (slow) 5.0 ps (fast), 1 slew and 0 capacitance misses
    buffer ECO: 263 new or moved cells, 519 nets routed again
    router markers after the buffer ECO: 0

The detailed router's first pass took 14 minutes and left 1,305 markers,
the second 12 minutes and 85, and the last passes ended at none. The
flow's extraction of the final database reads setup +7.9 ps, hold +9.9 ps
at SS and +3.5 ps at FF, and 2 pins over the slew limit.

4 Sign-off
==========

``signoff run signoff/ceq_top.toml -j 7 --record`` on T9 with R8's
passing run took 126 minutes, beside a top build at 8 threads.

::

    OPEN  electrical   11 of 13 items passed, 1675 s
            fail slew/func/SS: 2 pins over; worst wire3298/A 0.3501 ns (at most 0.32), wire1175/A 0.328 ns (at most 0.32)
    FAIL  slack        30 of 31 items passed, 1681 s
            fail pending/*: nothing fails under the pending row ceq_top:slack: remove the row
    PASS  clocks       16 of 16 items passed, 3462 s
    SIGNOFF FAIL ceq_top (not signed off): 27 passed; failed: slack; open: electrical

Every timing item passed, so the pending row of the slack check failed
as stale and was removed. The electrical check stays open on two pins,
both at the end of a long wire from the repeater before (section 6).

=================================== ============== ==============
Item (sign-off, SS unless named)    T8             T9
=================================== ============== ==============
Setup                               +2.1 ps        +7.5 ps
Hold SS / FF                        +2.2 / -4.4    +9.9 / +3.5
Port skew, core clock (47.15)       46.9 ps        41.3 ps
Clock slew at TT (60)               59.7 ps        59.1 ps
Top registers' skew                 93.0 ps        84.5 ps
Pins over the slew limit            13             2
IR drop, worst rail (1.92%)         1.818%         1.818%
Power, virus run                    700.7 mW       700.7 mW
Router markers, DRC, LVS            0, pass, pass  0, pass, pass
=================================== ============== ==============

5 Project checks
================

The project's checks ran on T9's final views with R8's.

============================== ========================= ==========
Check                          T9                        Result
============================== ========================= ==========
Flat timing, func SS           setup +7.7, hold +10.8    pass
Flat timing, func FF           hold +4.1                 pass
Flat timing, shift SS          hold +9.9                 pass
Flat timing, shift FF          hold +3.5                 pass
Clock skew, SS                 partitions 54.6 ps with   pass
                               macros, chip 84.5 ps over
                               the flops, 93.3 ps with
                               the macro clock pins
Clock skew, FF                 chip 45.6 / 56.4 ps       pass
SLVT share                     12.8% chip                pass
Scan shift, top                40 chains                 pass
============================== ========================= ==========

T8 read -3.8 ps (func FF) and -4.4 ps (shift FF) of hold in flat timing
and 101.6 ps of skew with the macro clock pins. The worst hold in flat
timing at FF now lies inside a partition (+4.1 ps into the delay line's
write address), so T8's worst boundary path, ``u_part5``'s
``rpt_data[57]`` into the edge pipeline, reads at least that. The early leaf
swaps moved the top's earliest register from 625.0 to 633.4 ps.

6 Run T11: a buffer midway along each long wire
===============================================

The two slew misses of T9 are the ends of long wires between repeaters
(``wire3299`` to ``wire3298``, 176 um, and ``wire12471`` to
``wire1175``, 199 um). The resizer in the final stage judges the nets it
changes on its own estimates, which missed them. T11 ran the final stage
again on T8's routed database with one more step ahead of the resizer:
every net whose loads were over 300 ps at SS on the extraction, with its
loads at least 60 um from the driver, took a BUFx12f midway between the
driver and the loads. It split 18 nets and routed to no marker, but the
flow's extraction read the same two misses, 350.1 and 328.0 ps, and
setup fell to +1.4 ps (T9 +7.9 ps on the same extraction).

::

    long wire net3299: 1 loads 176.4 um from wire3299/Y, eco_wire13217 at 228.4 106.2 um
    long wires split: 18
    router markers after the buffer ECO: 0

    wire3299/Y (BUFx16f)      11.6 fF   19.5 ps
    eco_wire13217/Y (BUFx12f) 27.2 fF   15.1 ps
    wire3298/A                         178.3 ps (fall), 350.1 ps worst

The Manhattan midpoint of the worst wire lay inside ``u_part5``, and the
legaliser put the buffer in the channel beside it, 50 um from the driver,
with 27 fF of wire still ahead of ``wire3298/A``. That the load's slew
did not move at all was not traced further. The step was taken out of
the flow again (the flow is T9's), and the final stage was run again at
8 threads. It rebuilt T9's database exactly: the same log but for run
times, and the final database's SHA-256 begins d4f286bda2cf, as in the
inputs of T9's sign-off run.

7 What remains
==============

- The two slew pins above (the pending row of the electrical check).
  The next attempt is a buffer halfway along each net's routed wires,
  read off the routed database, with the slew traced on the extraction
  of a trial route before the flow takes it.
- The partitions' views hold one late-derated table per output arc.
  The correction lives in the final stage's session only (section 2), so
  the top's own sign-off run still reads hold from the partitions about
  10% of the arc too well; flat timing is the reading that holds. Moving
  it into the constraints failed on T10 (``top_route_t10.rst``).
