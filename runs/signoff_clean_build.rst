=====================================================
One make signoff from an empty build folder
=====================================================

1 Run
=====

``make signoff SIGNOFF_RECORD=1 NUM_THREADS=8 CHECK_THREADS=4`` was
started on commit 5d8a593 in an empty build folder, on a new machine. Two
commits landed while it ran, 30bf5d6 and 0a1c518. They changed the virus
case, the macro access bench, the documents and later steps of the
Makefile, and left the RTL, constraints and flow as they were. The
benches' cases were generated from 30bf5d6 before either sign-off run
started, so both runs read the present virus case. The parent make had
read its list of steps at the start, so ``macro-access`` ran on its own
afterwards.

The partition was built again from the sources as R8 was. Its sign-off
figures equal R8's to the last digit wherever the virus case does not
enter (setup +5.6 ps, hold +26.3 ps at SS and +2.5 ps at FF, 53,284
synthesized cells, 335,905 um of wire), so the flow repeats R8 at 8
threads.

2 Partition
===========

``signoff run signoff/ceq_part.toml -j 7 --record`` ran beside the top's
build and took 11 minutes.

::

    PASS  slack        36 of 36 items passed, 211 s
    PASS  power        3 of 3 items passed, 383 s
    PASS  ir           2 of 2 items passed, 484 s
    PASS  drc          3 of 3 items passed, 554 s
    PASS  mutants      2 of 2 items passed, 632 s
    SIGNOFF PASS ceq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The present virus case raises the partition's power from 84.52 to
87.61 mW. The table gives the groups of sign-off's power report.

================================ =============== ===============
Group (mW)                       R8, old case    Present case
================================ =============== ===============
Clock tree                       10.151          10.172
Registers                        16.198          16.273
Logic                            12.416          12.595
Macros (estimate)                45.759          48.573
Leakage, within the groups       1.793           1.795
Total (estimate)                 84.524          87.612
================================ =============== ===============

The macros take 91% of the rise, from the state banks' pilot updates and
phase saves and the writes into the idle map buffer. The partition's own
drop stays at 0.291% on its worst rail, against 0.48%.

3 Top build (run T13)
=====================

T13 is the top built from the sources on the partition's views of this
run, at 8 threads: 32 minutes from the floorplan to global route, 23 for the detailed route
(0 markers after the eighth pass), and 24 for the final stage. The final
stage found the same five long wires as on T8's routes and split them at
the same points. Its log gives these lines.

::

    before the buffer ECO: setup 3.4 ps, hold 1.8 ps (slow) -6.6 ps (fast), 13 slew and 0 capacitance misses
    early leaves swapped: 51
    long wires split: 5
    [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 254 hold buffers.
    after the buffer ECO, before legalisation: setup 7.8 ps, hold 10.3 ps (slow) 5.0 ps (fast), 0 slew and 0 capacitance misses
    buffer ECO: 262 new or moved cells, 517 nets routed again
    router markers after the buffer ECO: 0

The flow's extraction of the final database reads setup +7.9 ps, hold
+9.9 ps at SS and +3.6 ps at FF. On T8's routed database the same stage read
-5.3 ps of hold at FF before the ECO (T9), and T12 inserted 255 hold
buffers, so T13's routed database is not bit for bit T8's, though every
figure above lies within 1.3 ps of T12's.

4 Top sign-off
==============

``signoff run signoff/ceq_top.toml -j 12 --record`` on T13 with the
partition's passing run took 44 minutes.

::

    PASS  ir           2 of 2 items passed, 1610 s
    PASS  electrical   13 of 13 items passed, 1730 s
    PASS  slack        30 of 30 items passed, 1731 s
    PASS  clocks       16 of 16 items passed, 2142 s
    PASS  routing      6 of 6 items passed, 2424 s
    PASS  drc          3 of 3 items passed, 2601 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ceq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The pending list was empty, so both levels are signed off. The table
gives T9's run against T13's.

=================================== ============== ==============
Item (sign-off, SS unless named)    T9             T13
=================================== ============== ==============
Setup                               +7.5 ps        +7.1 ps
Hold SS / FF                        +9.9 / +3.5    +9.9 / +3.6
Port skew, core clock (47.15)       41.3 ps        42.8 ps
Clock slew at TT (60)               59.1 ps        59.1 ps
Top registers' skew                 84.5 ps        84.5 ps
Pins over the slew limit            2              0
IR drop, worst rail (1.92%)         1.818%         1.885%
Power, virus run                    700.7 mW       726.5 mW
Router markers, DRC, LVS            0, pass, pass  0, pass, pass
Verdict                             FAIL           PASS
=================================== ============== ==============

The top's drop and power rise with the partition's virus power, which
the top counts for each instance (87.61 mW against 84.52).

5 Project checks
================

The steps after the two runs read these figures.

=============================== ================================ ======
Step                            Figure                           Result
=============================== ================================ ======
power-ratio                     partition 87.612 / 79.295 mW,    pass
                                1.105; chip 726.5 / 656.6 mW,
                                1.106 (top's own cells 1.152)
power-ratio-fault               swapped runs refused             pass
combined-ir, instance-ir        worst 2.720% at 1.25 x virus     pass
                                (``u_part5``, VSS), limit 3%
combined-ir-fault,              added drop and a missing point   pass
instance-ir-fault               refused
macro-access (run on its own)   every port at its bar            pass
scan-shift                      4 chains of the partition, 40 of pass
                                the top with its partitions
scan-shift-fault                cut chain refused                pass
xcheck, xcheck-fault            control outputs known 256 cycles pass
                                after reset; the run without
                                reset refused
flat-timing, func SS            setup +7.7 ps, hold +10.8 ps     pass
flat-timing, func FF            hold +5.0 ps                     pass
flat-timing, shift SS           hold +9.9 ps                     pass
flat-timing, shift FF           hold +3.6 ps                     pass
clock-skew, SS                  43.2 ps a partition over its     pass
                                flops, 54.6 ps with macros;
                                chip 84.5 ps, 93.3 ps with the
                                macro clock pins (limits 80, 100)
=============================== ================================ ======

The run was stopped while the skew at FF was being read, so the skew at FF,
the SLVT share, utilization and the clock-latency report did not finish
in this run. They last passed on T12 and T9 with R8 (``top_route_t12.rst``,
``top_route_t9.rst``), whose clock trees and cells T13 repeats within the
figures above, but they are unread on T13.
