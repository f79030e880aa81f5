=====================================================
First routed partition and its sign-off run
=====================================================

1 Run
=====

Run R2 took the partition from synthesis to GDS with ``make
ceq_part-gds`` at commit 886f067 (8 threads), with the clock pin moved
inside the die and a hold margin of 10 ps. ``signoff run
signoff/ceq_part.toml -j 4`` then ran on its database and GDS. The run
was stopped by hand after drc, while mutants were still running, so no
``report.json`` was written. The figures below are from the command's
printed lines and from the flow's own reports.

============== ======== ============ ============ =========== ====== ========
Stage          Time     Setup SS     TNS SS (ps)  Hold SS/FF  Slew   Hold buf
============== ======== ============ ============ =========== ====== ========
place          3 min    -1.9         -1.9         -14.2/-15.4 27
scan           2 min    -10.1        -15.4        -7.4/-10.9  0
clock          3 min    +0.5         0            +12.8/+9.6  16     1,775
global route   10 min   -7.2         -10.1        +28.6/+9.4  18     189
detailed route 35 min   -24.8        -165.5       +27.3/+7.5  69
============== ======== ============ ============ =========== ====== ========

Global route had no overflow, with 41% of M2 in use. Detailed routing
went from 20,113 violations to one in four iterations and kept that one
through 60 stubborn-tile iterations. The hold margin of 10 ps took 1,964
hold buffers in all, against 9,177 at 20 ps in the trial run C1.

2 Sign-off findings
===================

Lock, size, design and bench passed. Coverage, placement, grid, antenna,
lvs, equiv, rtl, parasitics, corners, constrained, exceptions, clocks,
sdc, macros, crossings and drc found nothing wrong and failed only
because their rows in ``signoff/pending`` had nothing left under them
(drc with 30,583 markers in the 13 rules that stock blocks break too,
which it does not judge). Its
figures: setup slack -24.8 ps, hold slack +7.5 ps, cell area 8,396 um2,
40,594 timed endpoints. It failed these items:

.. code-block:: text

   fail setup/func/SS: -0.024797 ns, u_state.capture[12]$_DFF_P_/QN to
        u_phase_loop.sine_q[6]$_DFF_P_/D; 13 of 20189 endpoints miss
   fail slew/func/SS: 69 pins over; worst u_interp.u_line.u_read_gate.u_icg/GCLK
        0.385 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between:
        scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   fail rules/Lef58EolKeepOut/M5: 1 ... core_clk and scan_en at 83.982 0.000 um
   fail constant_output: rpt_data[62], rpt_data[63]
   fail unread_input: test_mode
   fail synth/test=sustained: fails from seed2, seed3, ones: ERROR cycle -32
        sustained: ldpc word 0 (segment 0): expected 0000000641a538aa, got ...
   error run: the workload test=virus fails on the final netlist:
        ERROR cycle 0 virus: scan_out not low: f

3 Causes and fixes
==================

================================ ============================================================
Finding                          Cause and fix
================================ ============================================================
Setup -24.8 ps                   The macro capture flops are SDFHx1, which the flow could
                                 not size because every SDF cell was barred from repair.
                                 Their QN drove 17 fF at 215 ps of slew. Repair may now size
                                 scan flops within the SDFH family after scan, and repair at
                                 global route keeps 10 ps of setup margin, since the routed
                                 extraction read 17 ps worse than the global-route estimate.
Slew on 13 clock gates           Each macro's clock pin hangs alone on its wrapper's ICGx1,
                                 which the tree builder does not buffer. The clock stage now
                                 swaps those gates to ICGx4.
scan_out without a buffer        The chains ended on the last flop's QN. Scan stitching now
                                 puts a BUFx2 at each scan output.
Lef58EolKeepOut on M5            The pin placer put scan_en next to the clock pin. Pins keep
                                 1 um of free edge on each side of the clock pin.
rpt_data[63:62], test_mode       Constant by the report format and unread by design; listed
                                 under ``[[allow]]`` with their reasons.
Gate-level runs                  The benches judged outputs in the first cycles of reset from
                                 a random start, and expected scan_out low on a stitched
                                 netlist. Both now judge outputs from the cycle that reset has
                                 acted and only require a known scan_out.
================================ ============================================================

Global routing of the repaired block stopped once in a trial of these
fixes on a repair buffer's net (GRT-0183, heap underflow in 3D maze
routing). The repaired block is now routed again in full instead of
incrementally.

4 Outline
=========

The routed cell area (standard cells with taps, clock tree and buffers,
filler excluded) was 8,508 um2 in 61,788 cells, which is 49.5% of the
core less the macros on the 168 x 148.96 um outline. The outline for
53% is 168 x 142.88 um: 521 rows, 23,337 um2 of core and 16,221 um2
free of macros, which holds 8,600 um2 at 53%. The height keeps the M6
tracks on their grid when the partition is mirrored.

Not run: power, ir (the virus run failed on the final netlist), the
mutants of this run, and the record.
