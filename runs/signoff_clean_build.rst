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
