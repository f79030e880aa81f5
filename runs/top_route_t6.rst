=====================================================
Top run T6: new mesh, two-cut rail stacks, routed clean
=====================================================

1 Causes on T5
==============

The whole sign-off run of T5 (``top_route_t5.rst``) failed on these
causes.

- IR drop 3.36% against 1.92%. The M8 and M9 straps, 1.6 um every 10 um
  per rail, put one strap under each 16 um pad, and each partition draws
  84.8 mW at virus power, twice the plan's figure.
- 76 M3 shorts and 11 spacing markers against VDD and VSS in the spine,
  and the two LVS shorts with them. Each marker stood on a rail, at a
  stack of vias from the rails to the M7 straps: with seven cuts a layer
  its M3 to M6 pads spanned the whole 0.544 um strap at every rail.
- 5,826 M4.W.3 markers, inside the partitions (``part_signoff_r7.rst``).
- 21 slew pins up to 981 ps: the loads of the test-mode input. Under case
  analysis that net is a constant, so neither ``buffer_ports`` nor
  ``repair_design`` touched it.
- Port skew of the core clock 58.1 ps against 47.2: the balancing gave a
  sink its own delay only once it was two buffers (40 ps) early.
- Hold -23.7 ps at SS and -16.2 ps at FF: hold read about 35 ps worse on
  the extracted routes than on the global routes it was repaired on.

2 Changes
=========

- Each rail's M8 and M9 straps are 2 um wide (the deck's widest) every
  6.25 um, the two rails 1.125 um apart (the deck asks 1 um beside long
  edges). A VDD pad covers three M9 straps of its rail and a VSS pad
  two, and ``scripts/bumps.py`` gives every one of them feed points along
  the pad (2,312 points in all).
- The stacks from the rails to M7 keep two cuts a layer.
- The test-mode net is buffered and repaired with its case analysis
  lifted, in placement and in both repairs at global route.
- The balancing gives a register that meets a port its own buffer once
  it is 20 ps early; chains stand at the pin (a partition's origin is its
  corner, 90 um from its clock pin); the rounds fill 80%, 90% and then
  all of each gap.
- The routed repair (eco stage) also swaps cells on hold paths to slower
  flavors (``part_signoff_r7.rst``).
- The final stage holds a hold-buffer ECO on the extracted routes. It is
  off: on T5's routed database it added 100 buffers, and the detailed
  router then routed the whole block again (24,454 markers after its
  first pass, against 20,850 in the first route) and stopped once on
  DRT-1231 at a FIFO flop's pin, so it costs a full detailed route.

3 Trial T6a
===========

T6a was this flow on R6's views with one more change: the top registers'
trees hung below the partitions' trunk drivers, each register on a tap
beside the driver of the nearest partition pin, so that paths between a
partition and the top registers near it share their clock down to that
driver. At the tree stage it cut the hold endpoints from 6,109 to 4,649
and the hold buffers from 10,003 to 8,077. After global route it read
-69.2 ps of setup at SS (TNS -0.443 ns) and -19.1 ps of hold at FF that
repair did not mend, against -13.5 and +0.9 ps on T5: paths between
registers under different taps had lost their common clock. The trial
was stopped there, and T6 keeps the register tree from the clock port.

4 Run
=====

T6 was built by ``make ceq_top-gds`` at 8 threads on RTL 886f067 with the
top flow of commit 4b377bf and the final stage of this commit (the
buffer ECO off), on the views of R7. Its stages, from the flow's own
reports (setup and hold in ps, on estimates up to global route and on
extraction after):

============== ======= ========== =========== ======
Stage          Time    Setup SS   Hold SS/FF  Slew
============== ======= ========== =========== ======
floorplan      4 min   +299.5     -14.5/-38.9 0
place          8 min   -146.2     +0.1/-36.4  77
scan           7 min   -211.6     +12.2/-31.6 10
clock          8 min   -43.5      +10.7/+5.1  10
global route   21 min  -104.0     +10.3/+9.4  1
detailed route 39 min  -26.7      -23.3/-20.0 12
eco            3 min   +2.9       -14.5/-12.3 12
final          10 min  +2.8       -14.5/-12.3 12
============== ======= ========== =========== ======

The setup figures up to global route are set by a path from the scan
input port through a partition's scan input, which the flow times in
functional mode because it leaves the scan enable free; sign-off's modes
hold the enable. The tree stage added 9,925 hold buffers (10,003 on T5).
Both global routes ended without overflow. Detailed routing ended with
no marker after seven passes (T5: 88 after twelve); its first pass left
14,313 markers against T5's 20,850. The routed repair swapped 60 cells
to SLVT for setup and 628 to slower flavors for hold, which took hold
from -23.3 to -14.5 ps at SS.

The clock arrivals after the tree stage, at SS (``clock_arrivals.rpt``):

.. code-block:: text

   core clock, slow corner   earliest      mean    latest
   top registers                796.8     810.1     830.0
   u_part0 flops                763.4     792.6     821.7
   u_part1 flops                754.0     783.2     812.4
   u_part4 flops                763.4     792.6     821.7

5 Sign-off
==========

``signoff run signoff/ceq_top.toml -j 14 --record`` on T6 gave SIGNOFF
FAIL, 20 checks passed (4,417 s). The checks of structure, equivalence,
function, gate simulation, grid, placement, macros, parasitics, corners,
power and constraints pass; routing, DRC, LVS and IR drop failed only on
their pending rows of T5, which covered nothing any more (the rows are
removed). The levels check fails because the partition's own run (R7)
fails on its short. Crossings
failed only on the shift-mode entry for the reset pins, which the shift
constraints of commit 8bdce0d hold at 1; without that entry (this
commit's configuration) ``signoff run signoff/ceq_top.toml --only
crossings`` passes, 7 of 7 items.

.. code-block:: text

   fail setup/func/SS: -0.00587 ns, fft5_data[23] to u_edge_pipe.fft_data_stage[0][87]$_DFF_P_/D; 4 of 15844 endpoints miss
   fail hold/func/SS: -0.013498 ns, merge_data[220]$_DFF_P_/QN to u_rpt_merge.buffer[860]$_DFF_P_/D; 4 of 15814 endpoints miss
   fail hold/func/FF: -0.012283 ns, u_edge_pipe.fft_data_stage[0][96]$_DFF_P_/QN to u_edge_pipe.fft_data_stage[0][98]$_DFF_P_/SI; 19 of 15814 endpoints miss
   fail slew/func/SS: 12 pins over; worst u_edge_pipe.ldpc_data_stage[0][271]$_DFF_P_/D 0.4132 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.057638 ns (at most 0.04715), u_edge_pipe.fft_data_stage[0][96]$_DFF_P_/CLK at 0.685, mean 0.7426; 5 of 602 port registers over
   fail slew/func/TT: 109.02 ps (at most 60), out_rd_data[31]$_DFFE_PP_/CLK; 55 of 7537 pins over

The IR check's solver logs:

.. code-block:: text

   VDD: Total power 6.99e-01 W, Worstcase IR drop 1.20e-02 V, Percentage drop 1.71 %
   VSS: Total power 6.99e-01 W, Worstcase IR drop 1.27e-02 V, Percentage drop 1.82 %

The DRC deck ran on 504 of the die's 2,516 windows and found nothing
outside the rules that stock blocks break too; T5's 5,826 M4.W.3
markers are gone.

6 Project checks
================

On T6's final views with R7's:

.. code-block:: text

   combined IR: worst at 1.25 x virus power: 2.615% (u_part5, VSS: 1.817% top, 0.275% partition), limit 3.0%
   clock skew SS: 47.6 ps in each partition; top 92.2 ps; chip 92.2 ps (limit 100) pass
   clock skew FF: chip 69.3 ps pass
   flat timing func SS: setup -124.4 ps (scan_in[28] to u_part7/pilot_y_q[1]/SI), hold -24.0 ps (scan_in[33] to u_rpt_merge.buffer[1017]/SI)
   flat timing func FF: hold -19.2 ps (u_part3/ldpc_data[13] to u_edge_pipe.ldpc_data_stage[0][173]/D)
   flat timing shift SS: hold -25.2 ps; shift FF: hold -19.2 ps
   SLVT share: partition 13.4%, top's own 5.2%, chip 12.8% (limit 32%)
   utilization (R7): 52.6% (limit 53%)
   power ratio: partition 84.446 / 79.222 mW = 1.066; top 699.379 / 697.205 mW = 1.003
   scan shift: SCAN SHIFT PASS: ceq_top (40 chains, Verilator); SCAN SHIFT PASS: ceq_part (4 chains of R7, Icarus)

The fault run of each of flat timing, clock skew, utilization and SLVT
share refused its bad input (``make project-checks``: 7 passed, flat
timing failed).

Flat timing times the scan inputs into the partitions' scan inputs in
functional mode, where sign-off's mode holds the scan enable; its setup
miss is that path.

7 Open items
============

- Hold: the extracted routes read about 35 ps worse than the global
  routes that hold was repaired on (T5 and T6 alike). The flavor swaps of
  the routed repair recover about 9 ps. A buffer ECO on the routed top
  costs a full detailed route; a larger hold margin at global route for
  the paths that cross the levels is the next step.
- Port skew: the early port registers are FFT input registers in the
  edge pipeline at the die's west edge, 58 ps before the mean.
- Clock slew at TT on the outbound FIFO's read registers (fabric clock)
  rose from 81 ps on 12 pins (T5) to 109 ps on 55.
- Slew on 12 pins, on LDPC retiming flops' inputs.
