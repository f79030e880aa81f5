=====================================================
Top run T7: buffer ECO on the extracted routes
=====================================================

1 Causes on T6
==============

The whole sign-off run of T6 (``top_route_t6.rst``) failed on these
causes.

- Hold -13.5 ps at SS and -12.3 ps at FF, setup -5.9 ps, port skew of
  the core clock 57.6 ps against 47.2 ps, and 12 slew pins. A reading of
  T6's routed database against its global-route estimate found the
  clock arriving 25 to 99 ps earlier at the top's registers once
  extracted, region by region (the edge pipeline's mean 56 ps, the merge
  data registers' 57 ps, the report merge's 31 ps earlier; the inbound
  FIFO's 13.6 ps later). The hold loss of about 33 ps, the early FFT input
  registers at the west edge and the setup shifts all follow from that.
- The flow counted as port registers only the registers that meet a port
  directly or through one buffer, 272 of them; sign-off counts 602, and 5
  of the others missed.
- Clock slew of 109 ps against 60 ps at TT on 55 clock pins of the
  outbound FIFO's read registers: three leaf buffers of the fabric clock
  stood 25 to 60 um from the registers they drive.
- The levels check failed on the partition's short (R7), which R8 mends.

2 Changes
=========

- The port registers are found from the timed paths: the endpoints of
  the paths from the data and scan inputs and the startpoints of the
  paths to every output. On T6's routed database that gave 1,810
  registers, 602 on the core clock (sign-off's count) and 1,208 on the
  fabric clock; at the tree stage of T7 it gave 1,811.
- The final stage holds a buffer ECO on the extracted routes, before the
  filler: port registers more than 30 ps before their clock's mean at SS
  get BUFx2 delay chains on their clock pin, up to 10 ps from the mean;
  clock buffers with more than 60 ps at their registers' clock pins,
  standing more than 10 um from those registers' middle, move there;
  ``repair_design`` with the test-mode case lifted; the driver of each
  pin still over the slew limit takes the next flavor of its cell with at
  least 1.9 times its drive; hold repair with a 5 ps margin and at most
  5% more cells. The old cells stay where they are (LOCKED during
  legalisation) and the new and moved ones take a site of room on each
  side. Only the nets of new and moved cells lose their wires; the
  incremental global router routes those nets alone, and the detailed
  router the rest of the way with every other wire kept. Where the router
  finds a pin without an access point (DRT-1231), that pin's net loses
  its wire too and the router runs again, without the global router.
- Trials on T6's routed database, before this run, decided the last
  points. With every net within 1 um of a new cell unrouted (4,877
  nets), and again with only the new cells' nets (425), the router
  stopped on DRT-1231 at the scan enable pin of an inbound FIFO flop that
  a new buffer had come to abut, and a retry with the incremental global
  router routed the whole block again (14,388 markers after the first
  pass): both trials were stopped. With the site of padding and the
  retry without the global router, the first pass left 926 markers and
  the router's further passes took them to 45 when that trial was
  stopped, with the session's end. In that trial ``repair_design`` left
  9 slew pins at 330 to 363 ps, so the flavor step was added after it;
  that step was tested on its own procedures only before T7.

3 Run
=====

T7 was built by ``make ceq_top-gds`` at 8 threads on RTL 886f067 with
the top flow of the commit that added this record, on the views of R8,
from an empty build folder. The final stage ran twice on the same routed
database: first with the buffer ECO on (section 4), which was stopped,
and then with it off, which gave the GDS that was signed off. Its stages,
from the flow's own reports (setup and hold in ps, on estimates up to
global route and on extraction after; the eco row is that stage's reading
before its swaps):

============== ======= ========== =========== ======
Stage          Time    Setup SS   Hold SS/FF  Slew
============== ======= ========== =========== ======
floorplan      6 min   +302.9     -14.5/-40.0 0
place          15 min  -180.3     +0.1/-38.9  84
scan           8 min   -238.4     +12.2/-33.1 20
clock          12 min  -63.8      +9.5/+5.7   20
global route   32 min  -144.7     +9.8/+4.7   1
detailed route 55 min  -53.9      -29.0/-16.8 21
eco            2 min   -39.1      -20.3/-9.0  22
final          9 min   -39.1      -20.3/-9.0  22
============== ======= ========== =========== ======

The detailed route ran beside a CI run on a clean checkout for part of
its time. The setup figures from placement on are set by a path from a
scan input port into a partition's scan input, which the flow times in
functional mode because it leaves the scan enable free (-39.1 ps:
``scan_in[12]`` to ``u_part3/scan_in[0]``, 105 ps of setup in the
partition's view); sign-off's modes hold the enable. The tree stage
added 10,606 hold buffers (9,925 on T6), the global route stage 148 and
138. Both global routes ended without overflow. Detailed routing ended
with no marker after eight passes; its first pass left 15,378 markers
(T6: 14,313). The routed repair swapped 18 cells to SLVT for setup and
73 to slower flavors for hold, which took hold from -29.0 to -20.3 ps at
SS. Read on the routed database with its swaps and extraction, hold at
SS misses on one endpoint, a scan hop into ``u_rpt_merge.buffer[942]``;
at FF four edge-pipeline endpoints (LDPC and FFT data stages, -9.0 to
-1.7 ps) and that scan hop (-3.6 ps) miss on the core clock, and two MAC
output scan hops (-3.1 and -1.4 ps) on the fabric clock.

The clock arrivals after the tree stage, at SS (``clock_arrivals.rpt``):

.. code-block:: text

   core clock, slow corner   earliest      mean    latest
   top registers                800.6     826.3     842.5
   u_part0 flops                763.8     796.4     829.0
   u_part1 flops                754.5     787.1     819.7
   u_part2 flops                766.5     799.0     831.6

The top's registers are 30 ps later on the mean than the partitions'
flops (T6: 18 ps): with 1,811 port registers, more of them took their
own delay buffer at the tree stage.

4 Buffer ECO trial
==================

The first final stage ran the buffer ECO on T7's routed database. Before
it, the extraction read setup -39.1 ps (the scan path above), hold
-20.3 ps at SS and -9.0 ps at FF, and 22 slew misses. It delayed 178 port
registers (one or two BUFx2 each, 31 to 45 ps before their clock's
mean: LDPC output registers of the core clock and MAC output registers of
the fabric clock), moved four fabric clock buffers by 37 to 51 um to
their registers (61 to 72 ps of clock slew at SS), repaired 20 slew nets
with 9 buffers, gave 13 drivers a stronger flavor (one pin, on a
partition output's net, had no driver to swap), and added 133 hold
buffers; before legalisation it read hold +5.1 ps at SS and +5.0 ps at
FF and one slew miss. 471 cells were new or moved, and 657 nets lost
their wires. The detailed router had 713 markers at 90% of its first
pass and then stopped on DRT-1231 at ``u_rpt_merge.buffer[1468]/D``; the
retry's first pass left 1,466 markers, and the second pass had about
1,050 at 60% when the stage was stopped, 38 minutes after the router
began, because the sign-off run could not otherwise finish within the
session. The ECO is off in the committed final stage.

5 Sign-off
==========

``signoff run signoff/ceq_top.toml -j 12 --record`` on T7 (final stage
with the ECO off), whose levels check read R8's whole run, gave SIGNOFF OPEN: 26
checks passed, and slack, clocks and electrical are open, each under its
row of ``signoff/pending`` (5,552 s, beside the project's checks for
part of the time). Routing, DRC, LVS, IR drop, crossings, levels, grid,
placement, power, macros, constraints and every function check pass.

.. code-block:: text

   fail setup/func/SS: -0.046326 ns, scan_in[12] to u_part3/scan_in[0]; 15 of 15844 endpoints miss, by 0.1603 ns in all
   fail hold/func/SS: -0.014105 ns, scan_in[33] to u_rpt_merge.buffer[942]$_DFF_P_/SI; 1 of 15814 endpoints miss
   fail hold/func/TT: -0.005136 ns, the same endpoint
   fail hold/func/FF: -0.006774 ns, u_edge_pipe.fft_data_stage[0][97]$_DFF_P_/QN to u_edge_pipe.fft_data_stage[0][353]$_DFF_P_/D; 6 of 15814 endpoints miss
   fail slew/func/SS: 22 pins over; worst _31663_/Y 0.3683 ns, _23828_/Y 0.3652 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.048081 ns (at most 0.04715), merge_data[170]$_DFF_P_/CLK at 0.8179, mean 0.7698; 1 of 602 port registers over
   fail port_skew/func/FF/core_clk: 0.048652 ns (at most 0.04715), u_edge_pipe.fft_data_stage[0][16]$_DFF_P_/CLK; 8 of 602 port registers over
   fail slew/func/TT (clock): 69.031 ps (at most 60), u_outbound_fifo.rd_binary[2]$_SDFFE_PP0P_/CLK; 28 of 7537 pins over
   pass routing (6 of 6), drc (3 of 3; the deck on 504 of the die's 2,516 windows), lvs (7 of 7), levels (1 of 1)

The worst setup paths at SS, from the command's ``setup.rpt``:

.. code-block:: text

   -46.3 ps  scan_in[12] (input port) to u_part3 (scan_in[0])
   -23.7 ps  u_rpt_merge.head[1][2] to out_wr_data[12]
   -14.2 ps  u_rpt_merge.head[0][3] to out_wr_data[11]
   -12.2 ps  u_rpt_merge.head[1][2] to out_wr_data[33]
   -11.1 ps  u_rpt_merge.head[1][2] to out_wr_data[17]

The scan input path has 380 ps of input delay and then a top wire of
293 ps with 883 ps of slew at the partition pin, into a setup of 105 ps
in the partition's view; the flow's figure on the routed database was
-39.1 ps on the same path. The IR check's solver logs:

.. code-block:: text

   VDD: Percentage drop 1.71 %
   VSS: Percentage drop 1.82 %

Virus power is 700.9 mW.

6 Project checks
================

On T7's final views with R8's, in the order that ``make signoff`` runs
them:

.. code-block:: text

   combined IR: worst at 1.25 x virus power: 2.636% (u_part5, VSS: 1.818% top, 0.291% partition), limit 3.0%; its fault run (3% added) refused
   scan shift: SCAN SHIFT PASS: ceq_top (40 chains, Verilator); SCAN SHIFT PASS: ceq_part (4 chains of R8, Icarus)
   flat timing func SS: setup -137.1 ps (cfg_addr_part[15] to u_part3/u_config.write_addr[15]/D), hold -9.6 ps (u_part4/ldpc_data[19] to u_edge_pipe.ldpc_data_stage[0][139]/D)
   flat timing func FF: setup +181.3 ps, hold -17.4 ps (u_part1/rpt_data[59] to u_edge_pipe.rpt_data_stage[0][443]/D)
   flat timing shift SS: setup +516.8 ps, hold -49.4 ps (scan_in[33] to u_rpt_merge.buffer[942]/SI); shift FF: setup +740.1 ps, hold -17.9 ps
   flat timing, functional mode: 84,305 scan inputs untimed (scan enable held at 0), 0 scan enables not held
   clock skew SS: 42.9 to 43.1 ps in each partition (limit 80); top 99.9 ps; chip 112.4 ps (limit 100) FAIL
   clock skew FF: chip 80.3 ps pass
   SLVT share: partition 13.5%, top's own 4.9%, chip 12.8% (limit 32%)
   utilization (R8): 52.6% (limit 53%)
   power ratio: partition 84.524 / 79.295 mW = 1.066; top 700.907 / 698.637 mW = 1.003; both swapped runs refused

The fault run of each of flat timing, clock skew, utilization and SLVT
share refused its bad input (``make project-checks``: 6 passed, flat
timing and clock skew failed); so did those of the scan shift, the X
check (``make xcheck``: pass, and its run without reset refused) and
the power ratio.

The flat setup miss runs from the top's configuration address register
through an inverter and a BUFx16f into a net that spans the die to
every partition; its delay across ``u_part3``'s pin is 494 ps, read
from the top's SPEF and the partition's joined at the pin. Sign-off's
top run, on the partition's timing views, does not show that path among
its misses. Which of the two is right was not decided in this session.

The chip skew at SS is set by the top's registers, whose latest
arrival is 824.7 ps against the partitions' earliest 712.4 ps: the
top's registers' mean stood 30 ps over the partitions' after the tree
stage (18 ps on T6), most likely because the tree stage now gives its
own delay buffer to each of 1,811 port registers that is 20 ps early
(272 on T6); that cause was not measured apart.

7 Open items
============

- Setup at SS: the scan input ``scan_in[12]`` runs to ``u_part3``
  without a repeater on its top wire (883 ps of slew at the pin); the
  report merge's head registers miss by up to 23.7 ps into the outbound
  FIFO's write data. Neither shows in the flow's setup figure, which the
  scan path sets.
- Hold: one scan hop from ``scan_in[33]`` at SS (-14.1 ps) and six
  endpoints at FF (-6.8 ps). Hold read 39 ps worse on the extracted
  routes than at global route. The buffer ECO on the extracted routes
  mended it before legalisation but did not route in time; making it
  route (fewer clock delay chains, which were most of its 471 cells, and
  the retry's markers) is the next step.
- Port skew of the core clock: 48.1 ps at SS on one register and
  48.7 ps at FF on eight, against 47.2 ps.
- Clock slew at TT on the outbound FIFO's read registers (fabric clock):
  69.0 ps on 28 pins (T6: 109 ps on 55).
- Slew at SS on 22 pins, worst 368 ps.
- The partition's timing views carry no max_transition on any pin (SS,
  TT and FF views read), so the top's slew check does not judge the partition
  inputs; ``u_part3``'s ``scan_in[0]`` reads 883 ps.
- Clock skew across the hierarchy at SS, 112.4 ps against 100 ps.
- Flat timing: the -137.1 ps setup on the configuration address's
  broadcast net is not seen by sign-off's top run; which reading holds
  was not settled.
