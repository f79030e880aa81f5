=====================================================
Map rule, queue depths and utilization: run R17
=====================================================

1 Map rule and queue depths
===========================

Three faults listed against the RTL of commit 2e5f32c came from grants
that run past the last bin of their symbol: such a grant gets no
last-subcarrier flag, no loop-state save and no burst report, and one cut
to its pilot bin in symbol 0 carries its sums over from the previous
frame (design review, rows M11 and M12). The partition learns that a
symbol has ended only from the next ``sos``, which can come more than 16
wheel turns after the symbol's last bin, so under the fixed latency of
the LDPC output the last word cannot always carry ``last``. DOCSIS 3.1
places every minislot inside the channel's subcarriers, so the
specification (section 5.4) now makes a map legal only when every grant
lies inside the mapped symbols of its channel, and leaves every output
unspecified from the first frame with a map that breaks the rule up to
the next core reset.

With that rule 16 consecutive subcarriers of a channel hold at most two
grant starts and four pilots (specification, section 7.2). The queues of
three and five that commit 2e5f32c gave the interpolator were needed only
for grants past the symbol's end, so commit 00961a3 sets them back to two
and four, which removes 440 flops. The pilot flag and the delayed clear
of 2e5f32c stay. The read-port bounds of specification 8.1 were derived
again for legal maps: r is at most 8, so the wait with empty slots is 48
cycles and the fit spacing 154 (58 and 164 before), with 17 and 123 when
every slot is valid.

Scenarios whose maps broke the rule were changed to legal ones that keep
their purpose. The ``saturation`` runs with an ``SC_BASE`` change use
2,049- and 2,051-bin symbols, so that the grant at minislot 255 ends at
the last bin and the grant-start and pilot queues are filled to two and
four. The 200-bin run of ``grant_edges`` uses 224-bin symbols, so that
grant 1 ends at the symbol's last bin and its last data subcarriers hold
H_p while the next symbol's first pilot is queued. The fit unit bench
lost its two cut-grant cases, and its empty-slot case now reaches the new
bound exactly. The review of the changed plan gave rows M14 to M18 of the
design review.

The function checks on commit 00961a3, from ``signoff run --only`` with
its own output folder for each:

======================================= ==================================
Check                                   Result
======================================= ==================================
Partition bench                         15 of 15 pass
Top bench                               16 of 16 pass
Partition coverage (lines, branches)    99.6%, 99.6%
Partition mutants (all, control)        27 of 30, 17 of 20
Top coverage, own bench (lines, br.)    99.5%, 99.1%
Top mutants (all, control)              27 of 30, 18 of 20
Fit unit bench, waits and spacings      17/123 and 48/154, as stated
Unit benches (``make unit``)            all pass
======================================= ==================================

2 Utilization
=============

Run R15 read 59.9% against the 53% target, because the mends of
2e5f32c added 13.7% of cell area in the outline fixed with the RTL. The
routed area splits as below (R15's final database, by master and name).

======================================= ========== ==========
Cells                                   Count      Area (um2)
======================================= ========== ==========
Flops (scan)                            11,179     4,077
Logic                                   36,834     4,102
Inverters and buffers from synthesis    12,980     710
Clock tree                              1,756      277
Repair buffers                          1,252      270
Hold buffers                            2,260      165
Taps                                    3,747      109
======================================= ========== ==========

Logic and flops are 84% of the area, so the target cannot be met by the
repair steps. The platform bars the kit's weak-drive cells (the xp and
x1p forms), which take up to a third less area than the x1 and x2 forms.
Synthesis probes of the partition, each a full run of the flow's
synthesis with one setting changed:

======================================= ================ =========
Probe                                   Area (um2)       SLVT
======================================= ================ =========
RTL of 2e5f32c, stock bar               8,054            13.5%
Weak-drive cells allowed (HB barred)    6,950            21.1%
Queue depths of 00961a3 as well         6,786            23.2%
Brent-Kung adders as well               6,768            20.3%
ABC area script as well                 6,666            30.4%
xp33 cells barred again                 7,030            23.6%
======================================= ================ =========

The weak-drive cells and the queue depths were taken. The Brent-Kung
adders save too little for their slower carry chains, and the area
script brings the SLVT share close to its 32% cap. The delay cells (HB)
stay barred, because ABC otherwise uses HB1xp67 as its buffer.

3 Global routing of the weak-drive netlist
==========================================

The first run on the new netlist (R17a) reached 52.1% after the clock
tree, with setup -3.0 ps, and stopped in global routing:

.. code-block:: text

   M4              434656        113640           26.14%             1 /  0 /  6
   M5              462036         58990           12.77%             0 /  1 /  9
   Total          2076060        606840           29.23%             1 /  1 / 15
   [ERROR GRT-0116] Global routing finished with congestion.

The report named two gcells at bank pins, half over the macro, with
capacity 0 and usage 1. The bank pin channels held 588 repeaters
(``wire`` buffers) against 177 on R16, most of them on bank inputs: the
600 bank input pins had 866 repeaters on their paths against 313. ABC had
mapped their drivers as weak-drive gates (288 NAND2xp5, A2O1A1Ixp33,
OAI21xp5) where R16 had AO21x1 and AO21x2, and placement repair found 686
slew violations against 182.

The placement stage now sizes the drivers of macro inputs for their wires
before repair (``rsz::resize_to_target_slew``): 788 drivers were sized
up, repair found 310 slew violations and inserted 842 buffers (1,589
before), and the bank inputs carry 228 repeaters. The cell area after
placement fell by 36 um2. Global routing still left 17 overflows at two
such pin gcells (R17b). In R16 the same pin's route dropped on M5 inside
its gcell column, half over the macro, where the channel side holds only
a few M5 tracks after the platform's 25% derating. The global route now
derates M4 and M5 by 10%, which are 26% and 13% used. A region
adjustment over the channels alone was tried first and is not usable:
it made the router report 19.5 million M2 resources and 1,273 overflows.
A run beside R17b with the xp33 cells barred as well (7,030 um2 at
synthesis), with the driver sizing and the platform's derating, stopped
in global routing with 39 overflows, so the weakest cells are not what
fills the pin gcells.

4 Sign-off of R17
=================

R17 is the RTL of 00961a3 with the flow of commit a8b28b2, at 8 threads.
The flow's own figures by stage:

======================= ========= ========= =============== ============
Stage                   WNS (ps)  TNS (ns)  Hold SS/FF (ps) Utilization
======================= ========= ========= =============== ============
Clock tree              -0.4      -0.000    +17.6 / +9.8    51.9%
Global route            -57.8     -0.235    +18.5 / +9.2    52.5%
Detailed route          -5.3      -0.005    +22.9 / +7.0
Routed Vt swaps (30)    +6.0
Final                   +5.9      0         +17.5 / +3.4    52.5%
======================= ========= ========= =============== ============

The whole sign-off run (``make build/signoff/ceq_part/report.json
SIGNOFF_RECORD=1 NUM_THREADS=8 PART_SIGNOFF_JOBS=8``) ended in SIGNOFF
FAIL on three checks:

::

    FAIL  electrical   slew/func/SS: 6 pins over; worst _57369_/C 0.4046 ns (at most 0.32), _57368_/C 0.4046 ns
    PASS  slack        setup/func/SS 0.005936 ns; hold/func/SS 0.017474 ns, hold/func/FF 0.006168 ns
    PASS  clocks       port_skew 0.0118 ns, clock slew 19.007 ps; clock_skew 0.0334 ns
    FAIL  routing      rules/Metal_Spacing/M1: _49564_ and _49581_ at 126.136 16.353 um
                       rules/Metal_Spacing/M4: inst:u_state.g_bank[4].u_bank.u_macro and net3475 at 101.046 114.444 um
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  ir           drop/VDD: 0.48229 % (at most 0.48), 3.38 mV at clkbuf_6_20__f_core_clk_regs (13.77, 73.17)
                       drop/VSS: 0.503 % (at most 0.48), 3.52 mV at clkbuf_6_17__f_core_clk_regs (18.522, 71.82)
    figures: synth_cells=57241 registers=10739 cell_area_um2=8394.3 utilisation_pct=67.0 power_mw=87.364
             mutants 27/30 and 17/20, lines 99.6%, branches 99.6%
    SIGNOFF FAIL ceq_part (not signed off): 25 passed; failed: routing, ir, electrical

``--record`` wrote the run's figures to ``signoff.csv`` although the run
failed. The file was put back to its last passing figures. The project's
checks on R17: ``make utilization`` 52.5% against at most 53% (pass),
``make slvt-share`` 22.4% at the partition (pass), ``make
check-floorplan`` 746 band tracks free, 523 upper and 223 lower (pass),
``make macro-access`` every port at its bar, as before (pass).

IR drop. The north strap pair of commit 1498a8c, a pin like every M6
strap, removed R15's miss at the north end of the bank channels, where
R15 read 0.82% and 0.84%. The worst cells are now clock tree buffers at
the west end of the lower band (x 14 to 19 um, y 72 to 73 um), in the
middle of its 14.3 um with no M6 strap, 0.2 and 2.3% over the limit.

Slew. Net ``_20116_`` runs from ``_57325_`` (BUFx12f, in the channel of
banks 2 and 3 at x 62.4 um, y 131.8 um) to ten A2O1A1Ixp33 gates before
bank write-data pins in all four channels (x 24 to 145 um, y 132 to 136
um). With no partition M6 in the upper band the route leaves the bank
row and comes back, as R15's ``net286`` did, and the six pins in the
channel of banks 6 and 7 see 0.40 ns. Its global route passes the die
margin beside a macro, so it is one of the 144 nets held during the
global route stage's repair. That stage sized its driver from BUFx2 to
BUFx12f (952 ps before), but it buffers no held net, and the flow's
reports show six pins over after that stage and after the final stage.

Router markers. Detailed routing ended at three markers after 64 passes,
and the final stage's second route of 408 nets around them left two:
an M1 spacing between the abutted NAND5xp2 and MAJIxp5 at x 126.14 um,
y 16.2 um, two weak-drive cells whose M1 pins the router cannot keep
apart, and an M4 spacing of a repeater chain's wire (``net3475``)
against bank 4's edge beside its pin column.

5 Not run, and what follows
===========================

The release run, the hand-off and every check that needs the top were
not run on R17, and the top was not built on it. The next partition run
needs three mends, none written yet: buffers for a held net whose slew
its driver's size cannot mend, a marker repair that moves one of two
abutted cells apart, and less current or more strap at the lower band's
west end, where the clock tree buffers stand.
