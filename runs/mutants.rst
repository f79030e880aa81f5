=====================================================
Mutants of the partition and top benches
=====================================================

1 Partition bench
=================

The first mutant run of the partition bench (``signoff run
signoff/ceq_part.toml --only lock,design,bench,mutants``, RTL 53375cb)
caught 24 of 30 mutants over all modules, against a bar of 26.

.. code-block:: text

   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   note: survivor 5 (all): rtl/part/ceq_saturate.sv:18: u_phase_loop.u_sat_q.positive_over stuck at 0
   note: survivor 18 (all): rtl/lib/ceq_rf_128x64.sv:90: u_burst_fit.u_context_a.bist[2] inverted ...
   note: survivor 96 (control): rtl/part/ceq_map.sv:127: bit 0 of a constant inverted in 'entry_ok = 1'b0;'

No run saturated the rotated sample, no run had a BIST miscompare, no
run sent a map with a bad modulation, and none had a zero estimate. The
new ``corners`` run drives full-scale impulses, a silent and a deeply
faded channel, clamped slopes in both directions and ten maps that must
be refused. ``bist_fault`` and ``bist_fault_banks`` make the macro
simulation models hold one read bit stuck (``+macro_fault``), so that the
BIST reports exactly the faulty macros, and the two runs together fix
the order of the fail bits. The reciprocal's zero flag was found to be
redundant, since a zero estimate already gives a zero mantissa, and was
removed.

============================ ============ ============
Draw                         All modules  Control
============================ ============ ============
First run                    24 of 30     passed
After the new runs           27 of 30     18 of 20
Second draw (``--seed 2``)   28 of 30     18 of 20
============================ ============ ============

The survivors that remain were read one by one. Five cannot change an
output under legal inputs: a forwarded omega that the grant's own next
save always overwrites, a zero-divisor flag loaded one state early with
an unchanged divisor, a count loaded in the state before the one that
loads it, an extra BIST read that nothing compares, and a map pointer bit
that only a map of more than 128 entries could reach, which the map
check refuses.

2 Top bench
===========

The top bench's first mutant run (RTL 164352a) caught 23 of 30 over all
modules and 13 of 20 in control logic. Only the top bench counts at the
top, and it had no run with a faulty macro, no ``FRAME_SET`` followed by
two frame starts, and no alignment error to count.

Two runs were added, ``bist_stuck`` and ``bist_stuck_inverse``, with
stuck bits of opposite values in all four macro kinds, a frame start
during the BIST run, a ``FRAME_SET`` followed by two frame starts, an
alignment error on every partition and refused maps. ``grant_edges``
sets ``NOISE_INIT`` to 9 and then 129, and ``full_valid`` adds
full-scale impulses.

============================ ============ ============
Draw                         All modules  Control
============================ ============ ============
First run                    23 of 30     13 of 20
After the new runs           26 of 30     17 of 20
Second draw (``--seed 2``)   29 of 30     17 of 20
============================ ============ ============

The all-modules figure meets its bar with no margin. The four mutants
that the default draw leaves cannot change an output under legal
inputs: a write-pointer bit of the FIFO restart test that is always zero
when the other terms hold, a context read clock gate held on while the
macro's own read enable decides, a last March element that also writes
(the run grows by 256 cycles with the same results, and the
specification does not fix the run length), and a report credit
returned one spine stage early, which cannot overflow the buffer. Of the
second draw, the report merge's round-robin order is not checked,
because the specification gives no order between partitions that the
pins show.

3 Checked since
===============

The alignment count's saturation at 255 (partition run ``saturation``),
the test-mode reset bypass (extra top bench ``test_mode``), the report
merge's round-robin order at the MAC port (``reports``) and the BIST run
length of 2,568 cycles, now given in the specification, are tested since
commit f562bb0. With them the partition bench catches the last March
element that also writes; at the top that mutant still survives, because
the top bench cannot time the BIST run to the cycle. The mutant figures
above were measured again on commit f562bb0 and are unchanged.

4 Survivors settled
===================

The top bench now times each partition's first BIST run after a reset
from the ``BIST_START`` beat at the MAC input to its status report at the
MAC output (2,568 to 2,696 core cycles), which kills the last March
element that also writes, and it checks the merge order of the first
reports of all eight partitions after a reset. The partition bench's
``maps`` run ends with a sweep of map entry writes from 12 cycles before
to 12 after ``sof``, which catches a map swap taken with an entry write
in the same cycle. Every mutant that still survives has its reason in
the specification (section 11.2). The sign-off run of T8 counts 27 of 30
and 17 of 20 at the top, and a function run with the same benches counts
27 of 30 and 18 of 20 at the partition.

5 Header without entries
========================

A mutant outside the sign-off draws sets the idle map's committed flag
at ``MAP_HDR`` (``ceq_map``, the header branch of the idle map state),
where *Parisite-CEQ interface*, section 8, clears it. Both benches passed
it, because no run left a header without entries in the idle map at the
frame start that the header names. The one such header, partition 6's map
of length 0 in ``maps``, names frame 4, which that run does not reach.

``maps`` now sends map 1 a second time to partitions 0 and 7 after its
commit, with a bad ``tkeep`` on the first entry beat. Only ``MAP_HDR`` is
written (interface, section 6.1), the idle map stays uncommitted and
frame 1 runs unmapped on both. The run's expected streams lose 7,392
LDPC words and 32 report words, and ``pkt_err`` ends at 8. Partition 0 is
the one that the partition bench drives. The runs below are ``signoff run
--only bench`` on the RTL of e483518 and on a copy with the mutant.

=================================== ============== ===================================
Bench                               RTL            Mutant
=================================== ============== ===================================
Top, ``maps`` of e483518            16 of 16       16 of 16 (survives)
Top, new ``maps``                   16 of 16       15 of 16
Partition, new ``maps``             15 of 15       14 of 15
=================================== ============== ===================================

Both failures are the frame report of frame 1, which the mutant marks as
mapped:

.. code-block:: text

   BENCH FAIL maps: 20 errors, after: ERROR cycle 9175 (8683237 ps) maps: rpt0 word 17 (segment 0): expected 3000000100000000, got 3000000100000001
   BENCH FAIL maps: 20 errors, after: ERROR cycle 9160 (8668527 ps) maps: rpt word 17 (segment 0): expected 3000000100000000, got 3000000100000001
