=====================================================
Top runs T4 and T5 on the views of R6
=====================================================

1 Changes after T3
==================

Both runs read the partition views of run R6. T4 is the flow of commit
97e7675 with the global-route settings of 1bd7442, and T5 adds the
placement and clock-tree changes of 3dcd3c0.

- **Retiming flops in the channels.** Each FFT and LDPC bit's two
  retiming flops are placed before global placement in the channels
  nearest the thirds of its run from the partition pin to its port
  register (1,168 flops; the 8 LDPC valid bits with their reset gate are
  left to the placer). On T3 both flops of a west partition's bit sat in
  the first channel, 540 um before the port register.
- **Scan outputs.** The placement stage no longer buffers the partition
  scan outputs itself, which had left nets named after the ports and
  made 32 loops in the written netlist. The top's own chains end in a
  buffer at their port, under the port's net name.
- **Rail stack.** The via stack from the M2 rails to M7 keeps a 78 nm cut
  pitch, against T3's 87,204 V6 spacing markers.
- **Repair on the final routes.** After the second full global route, the
  groute stage repairs slew (20% margin), setup and hold once more on the
  routes that detailed routing follows, and routes the changed nets
  incrementally.
- **Central channel (T5).** The soft blockage over the central channel of
  each row covers its band rows too.
- **Clock tree (T5).** Leaf clusters hold at most 8 flops within 20 um,
  and clock nets get a repeater every 60 um.

2 Run T4
========

T4 placed with setup at -128.1 ps and left the clock stage at -36.1 ps
(hold +7.5/+6.1 ps, 9,586 hold buffers). Its first global route ended
its 50 iterations with 47 cells over capacity, 40 of them on M6, all in
and beside the central channel of the north row (x 354 to 376 um, y 271
to 292 um), and stopped the stage after 27 minutes. A second attempt,
with M6 derated by 10% and the overflow allowed, left 96 cells after 40
iterations. Setup on that route's estimate read -1,504.9 ps and hold
-501.6 ps:

.. code-block:: text

     4  131.4   44.0   91.2  652.2 ^ wire4129/Y (BUFx16f_ASAP7_75t_SL)
                80.0    1.1 1329.1 ^ u_edge_pipe.ldpc_data_stage[0][304]$_DFF_P_/CLK
     1   22.0  136.5 1508.2 2998.9 ^ wire1493/Y (BUFx12f_ASAP7_75t_R)
                            -1504.9   slack (VIOLATED)

The clock of the retiming flops and their data nets both detoured around
the crowded channel. The placer had put 317 inbound FIFO cells and 490
other spine cells into the channel's band rows, which the soft blockages
left open, right under the MAC pins. Hold repair was still at its first
iteration after 40 minutes, and the run was stopped.

3 Run T5
========

T5 ran from placement to the end of the groute stage at 4 threads. Every
cell of both FIFOs stands in the spine, and all three global routes
finished without overflow (the first in 25 iterations, 624,811 um of
wire against T4's 673,452 um).

================ ========== =========== =========== ======
Stage            Setup SS   TNS SS (ns) Hold SS/FF  Slew
================ ========== =========== =========== ======
place            -317.9     -1.77       +0.1/-35.2  81
scan             -357.9     -2.25       +12.2/-31.7 18
clock            -66.0      -0.39       +7.5/+5.9   17
first route      -84.6      -0.32       -10.7/-5.0  162
second route     -14.7      -0.06       -2.2/-8.6   43
groute (saved)   -13.5      -0.08       +11.6/+0.9  11
================ ========== =========== =========== ======

The clock stage added 10,003 hold buffers, and the groute stage 573 and
198 more. At the clock stage the top's registers take the core clock
from 766.4 to 795.5 ps at SS and the partitions' flops from 715.2 to
779.2 ps. On the global routes the fabric clock's port registers spread
over 35.7 ps at SS and the core clock's over 67.2 ps, and the worst
clock pin slew is 83.4 ps (limit 60). The routes, GDS and sign-off run
follow in section 4.

4 Detailed route, GDS and sign-off of T5
========================================

The detailed router stood at 20,850 markers after its first pass and at
91 after its twelfth, when the route stage stops (6,807, 1,223, 543, 281,
215, 169, 139, 132, 102, 109 and 91 between). Nearly all are M3 shorts
and spacing against VDD and VSS in the spine centre, where both FIFOs now
stand beside the stacks from the M2 rails to M7. On the route's
extraction setup read -62.9 ps at SS and hold -23.7 ps; the routed
repair swapped 154 cells to SLVT, for +4.3 ps.

A scratch run that unrouted the 79 nets of those markers and routed them
again stopped ten minutes in with DRT-1231 (a pin of an untouched FIFO
flop without an access point). It was not pursued in this run.

``signoff run signoff/ceq_top.toml -j 8 --record`` on T5 ended SIGNOFF
FAIL with 15 checks passed, and wrote the top's figures to
``runs/signoff.csv``. Structure, equiv, rtl, gatesim and power failed
only on their pending rows, which no longer cover anything, and levels
and record likewise.

============ ============================================================
Check        Result on T5
============ ============================================================
structure,   pass (the scan_out loops are gone; 9 constant MAC outputs
equiv, rtl,  listed with their reason)
gatesim
crossings    pass (FIFO pointers and run flags listed)
grid         pass (no V6 marker)
power        702.5 mW at the virus load, 700.3 mW sustained (ratio 1.003)
routing      88 markers: 76 shorts and 11 spacing on M3, 1 short on M6
drc          5,826 M4.W.3 markers in the top's own shapes
lvs          2 shorts, VDD and VSS to three signal nets each on M3
electrical   21 pins over 320 ps at SS (worst 981 ps)
slack        setup -3.2 ps at SS (4 endpoints), hold -23.7 ps SS and
             -16.2 ps FF (185 and 49 endpoints); shift output setup
             -1,595 ps from fabric_rst_n to mac_in_tready
clocks       core_clk port registers 58.1 ps apart at SS (limit 47.2),
             clock slew 80.8 ps on 12 pins (limit 60)
exceptions   2 shift exceptions without reason, 6 matching no path
ir           VSS 3.35% at u_part5 (limit 1.92%); VDD undecided, since
             the feed points of the top bump row lay beyond the M9
             straps, which end at the last M8 strap (y = 325 um)
============ ============================================================

The shift constraints of that run bounded the reset pins by one core
cycle from the pin, which timed the test-mode path from fabric_rst_n to
mac_in_tready as one cycle. The shift constraints now hold both reset
pins inactive by case analysis, as the scan shift test does, and keep
the crossing bounds of T3. ``signoff run --only
exceptions,constrained,sdc,slack,ir`` with them, and with the bump map
kept on the straps, gave the figures in section 5.

5 Project checks and the second sign-off pass
=============================================

The second pass (``signoff run signoff/ceq_top.toml --only
exceptions,constrained,sdc,slack,ir -j 3``) passed exceptions,
constrained and sdc. Slack kept the functional misses above, and shift
setup passed. IR drop read 3.364% on VDD at u_part0 and 3.347% on VSS
at u_part5, against the top's share of 1.92%.

The combined drop (``scripts/combined_ir.py`` on that pass and R6's run)
is worst at u_part0 on VDD, 3.340% from the top and 0.301% in the
partition, 4.552% at 1.25 times the virus power against 3%. The drop of
the instances ranges from 3.010% to 4.552% on VDD and from 2.995% to
4.529% on VSS at 1.25 times.

The scan shift test passed through all 40 chains of the routed top and
its partitions (``make scan-shift``, Verilator; 32 chains of 2,399
flops through the partitions, 6 of 1,049 or 1,050 and 2 of 619 and 620
flops of the top's own). The SLVT share is 12.9% in the partition, 5.4%
in the top's own cells and 12.3% over the chip (limit 32%).

Clock skew (``make clock-skew``) is 44.4 ps in each partition instance,
and 107.2 ps at SS and 67.6 ps at FF across the hierarchy (limit 100).
The top's registers spread from 664.5 to 771.8 ps at SS, the earliest
being retiming flops of the FFT buses and the latest the report stages;
the repeaters that the clock stage now puts on long clock wires
lengthened the top's tree by about 80 ps.

Flat timing (``make flat-timing``: both netlists, R6's SPEF under each
partition instance, one session a mode and corner, the shift
constraints of this commit) annotated every driver.

================ ============ ============ ============================================
Mode, corner     Setup WNS    Hold WNS     Worst path
                 (ps)         (ps)
================ ============ ============ ============================================
func SS          -28.9        -30.1        setup scan_in[18] to u_part4's scan input;
                                           hold scan_in[33] to u_rpt_merge.buffer[1007]
func FF          +124.5       -23.6        hold scan_in[32] to an FFT retiming flop
shift SS         +511.2       -33.6        hold scan_in[33] to u_rpt_merge.buffer[1007]
shift FF         +743.8       -25.1        hold scan_in[32] to an FFT retiming flop
================ ============ ============ ============================================

On T3 with R3 the same check read -1,641 ps of setup and -225.6 ps of hold
at SS.

6 Open items
============

- Routing and LVS: the M3 shorts to the rails in the spine centre. The
  spine holds both FIFOs and their clock trees next to the rail stacks;
  an unroute and reroute of the marked nets needs the DRT-1231 pin
  handled first.
- DRC: M4.W.3 in the top's own shapes, new on T5, not yet traced.
- Top IR drop: the mesh of M8 and M9 straps is short of the top's
  1.92% share by a factor of about 1.7 on VSS.
- Hold: report-merge and scan-input paths, by up to 30 ps, which a
  hold ECO on the routed database would mend.
- Clock skew across the hierarchy and the core clock's port skew at SS.
- Buses: the crossing buses still run in the strips beside the
  partitions rather than in the band. A scratch global route of a trial
  placement (die pins and retiming flops kept above the partitions' own
  pin rows, not in this commit) gave 3,650 um of the bus nets' guides on
  M6; with the strips' capacity on M2, M4 and M6 taken away it gave
  18,326 um, so the band is open to the router, which prefers the strips
  while they are free.
