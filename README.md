# Parisite-CEQ

Parisite-CEQ is the upstream OFDMA channel estimator and equalizer of a DOCSIS 3.1 headend receiver, built in ASAP7 for a core clock of 1.06 GHz (943 ps). It takes 64 upstream channels of 96 MHz from eight FFT engines, forms least-squares estimates at the minislot pilots, interpolates them within each grant, inverts them, equalizes, tracks the residual phase with a decision-directed loop on data up to 4096-QAM, and hands the equalized subcarriers to eight LDPC decoders. The chip is one top level, `ceq_top`, with eight instances of the hardened partition `ceq_part` (13 SRAM macros each, 104 in all) in two rows of four around a spine.

![Routed partition](runs/ceq_part_final.png)

The picture shows the routed partition of run R18 on the present RTL (not signed off): the eight state banks in mirrored pairs along the north edge, the maps and delay line in the south-west corner and the burst contexts in the south-east corner. The partition keeps a third of its M6 tracks free of its own metal for the top, 523 of them over the bank row and 223 in the middle of the logic, with a pair of power straps against each band edge inside the core and one at the north edge inside the upper band. The routed top of run T25b, on the partition of an earlier RTL (not signed off), is in `runs/ceq_top_final.png`, and the same with its grid hidden and its clock trunk (red) and tree buffers (orange) marked in `runs/ceq_top_clock.png`.

**Neither level of the present RTL is signed off.** The RTL is frozen at commit 00961a3 (specification, section 12). A map is legal only when every grant lies inside the mapped symbols of its channel (specification, section 5.4), as DOCSIS 3.1 places every minislot inside the channel's subcarriers, so a grant cut by the symbol's end, whose last data subcarrier the partition cannot flag under the fixed latency of the LDPC output, is ruled out, and the interpolator's queues hold the two grant starts and four pilots that a legal map can put into 16 subcarriers (section 7.2). The earlier mends of the estimate, the fit order and the BIST count stay, each with its test (`runs/mends_r15.rst`, section 1; `runs/mends_r17.rst`, section 1). Synthesis and repair now use the kit's weak-drive cells, which with the queue depths bring the partition to 52.4% utilization after routing. Run R18 routes without global-route overflow, and its whole sign-off run passes every check but static IR drop (0.483% VDD, 0.503% VSS against 0.48%, at clock tree buffers in the lower band) and ends in SIGNOFF OPEN (`runs/mends_r18.rst`). Its DRC includes the project's own deck for M1 to M3 gaps under 18 nm, short edges included, over the whole die, which the flow's deck, as the sign-off command runs it, leaves out. The top has not been built on the present partition: its last run, T25b on the partition of 9781081 (run R13), failed its sign-off run (`runs/mends_r13.rst`, section 3), and the flow mends of that run (commits d0c7c59 and 5722eb3, and 2bbecbb for the clock slew at TT) have not been run.

The last chip signed off at both levels is commit 785442a on the RTL of 886f067 (runs R10 and T23, `runs/top_final_t21.rst`), with every project check passed. The table gives R18's figures for the partition, and T23's for the top and the chip, marked as such.

## Targets and measured results

Partition figures are from R18 (RTL of 00961a3, flow of commit 650dfec), its whole sign-off run and the project's checks on it (`runs/mends_r18.rst`). Top and chip figures marked T23 are from the run on commit 785442a, with the partition R10 of the RTL of 886f067 (`runs/top_final_t21.rst`). The function figures are the function checks on the present RTL.

| Target | Value | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | partition +6.1 ps (sign-off, extracted); top +4.1 ps and flat timing +9.4 ps on the RTL of 886f067 | R18; T23 | partition met; top open |
| Hold at SS and FF | slack >= 0 | partition +14.5 ps SS, +5.9 ps FF (sign-off); top +4.5 ps SS, +4.3 ps FF and flat timing met on the RTL of 886f067 | R18; T23 | partition met; top open |
| Partition utilization | 53% | 52.4% after routing (`make utilization`); sign-off's `utilisation_pct` 67.0%. The kit's weak-drive cells and the queue depths of specification 7.2 took it from R15's 59.9% (`runs/mends_r17.rst`, section 2) | R18 | met |
| M6 tracks kept for the top | a third of the partition's | 746 of 2,233 free of partition metal (523 over the bank row, 223 in the middle of the logic); the top routes in the upper band only (`make check-floorplan`, `runs/part_m6_free.rst`) | R18 | met |
| SLVT cells | at most 32% | partition 22.4% of the routed cells (14,098 of 62,857, counted on R18's database, since `make slvt-share` needs the top too); top's own cells 5.4% on T25b (`make slvt-share`) | R18; T25b | partition met; chip open |
| Clock skew | 80 ps partition, 100 ps hierarchy | partition 31.3 ps over its registers (sign-off's `clock_skew_ns`); across the hierarchy 85.2 ps at SS, 62.1 ps at FF on the RTL of 886f067 (`make clock-skew`) | R18; T23 | partition met; hierarchy open |
| Static IR, partition | 0.48% per rail at virus power (0.6% at 1.25 x) | 0.483% VDD, 0.503% VSS (sign-off), at clock tree buffers at the west end of the lower band | R18 | missed |
| Static IR, top and combined | 1.92% top, 3% combined at 1.25 x | top 1.774% VDD, 1.885% VSS; combined 2.719% at 1.25 x, on the RTL of 886f067 (integration notes, section 7) | T23 | open |
| Throughput | `bench_channel_msps` at least 102.4 | 102.42 (sustained run, both levels) | sign-off bench | met |
| DRC, LVS (partition) | clean | routing, DRC (flow's deck on 51 of 255 windows, own M1 to M3 spacing deck on the whole die) and LVS pass (sign-off) | R18 | met, with the deck's limits under Open |
| DRC, LVS (top) | clean | routing, DRC and LVS failed in sign-off on T25b (partition of 9781081); all passed on T23 | T25b; T23 | open |
| Slew, capacitance, fanout | Liberty limits | partition within every limit (sign-off) | R18 | partition met; top open |
| Clock slew, port skew | 60 ps at TT; 47.15 ps core clock | partition 19.0 ps, 11.2 ps (sign-off) | R18 | partition met; top open |
| Size | about 26,000 cells a partition, 14,000 top | 57,241 a partition in sign-off's count, 20,886 top at synthesis (478,814 in all, planned 222,000) | R18; synthesis | off plan, recorded |
| Macros | 104 SRAMs | 13 a partition, 104 in all | synthesis | met |
| Coverage (lines, branches) | 90%, 90% | partition 99.6%, 99.6% (sign-off, R18); top 99.5%, 99.3% (function checks on commit 93e3c71) | R18; function checks | met |
| Mutants (partition bench) | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | sign-off, R18 | met |
| Mutants (top bench) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20; every survivor is reasoned equivalent or caught at the partition (specification, section 11.2) | function checks | met |
| Virus power | reported as a ratio to the sustained run | partition 87.36 mW at virus (sign-off, R18); ratio 1.105 for the partition and 1.106 for the chip on the RTL of 886f067 (integration notes, section 8.1) | R18; T23 | reported |
| Macro accesses in the virus window | every macro at its top access rate | state banks 14.1% (ceiling 14.1%), map buffer in use and delay line 100%, map buffer not in use 87.2% (ceiling 91.4% at the MAC's rate), burst contexts 74.9% (ceiling 75%) (`make macro-access`, integration notes, section 8.2) | partition bench, RTL of 00961a3 | met but for the idle map buffer's 4 points, which the bench's packet gaps cost |

## Status

Both levels' RTL, benches, constraints and flow are complete and the RTL is frozen. Neither level of the present RTL is signed off, and the chip's last whole sign-off is that of the RTL of 886f067. The partition goes from RTL to GDS with `make ceq_part-gds` and the top with `make ceq_top-gds`; `make signoff` runs both and every check in about five hours on 15 cores. The runs that led here are in `runs/README.rst`.

Closed:
- Specification, interface, integration notes, physical plan and design review (`doc/`), with the reviews of the mended units, of the map rule and of the M6 keep-out (design review, sections 2 and 3); RTL freeze with the partition outline 168 x 142.88 um and the die 732 x 333.728 um.
- Reference model and word-length study (`COEF_W` = 12, `doc/wordlength.rst`).
- Both testbenches with coverage and mutants, the X check after reset (`make xcheck`), the unit benches (`make unit`, with the fit engine's read-port bounds of specification 8.1 reached and checked in its worst cases, and every case held to the map rule). The memory BIST run length is specified and checked at both levels, the report merge order is checked at the top's pins, and every surviving mutant has a test or a written reason (specification, section 11.2). The mended rules of sections 6.5, 7.2 and 8.1 and interface 10.4 and 10.7 have tests: alignment errors in slots 5 and 7, a grant moved to earlier bins and a BIST start behind 128 pending bursts fail on the RTL of 9781081, and a grant ending at a symbol's last bin and full grant-start and pilot queues at an `SC_BASE` change run on legal maps. The `maps` run leaves a `MAP_HDR` alone in the idle map before frame 1 on partitions 0 and 7, which checks that a header clears the committed flag (`runs/mutants.rst`, section 5).
- Partition (R18): scan (4 chains), the kit's weak-drive cells with the drivers of macro inputs sized before placement repair, clock tree, routing with repair, slew and hold repair after the last global route, a routed repair by threshold-voltage swaps, a routed marker repair that also sets two abutted cells with an M1 marker on their common edge one site apart, the grid over the end macros with a strap pair at the north edge, a third of the M6 tracks kept free of partition metal in two bands, room below the end banks for the pins' buffers, abstract views (LEF with both bands open, Liberty one corner a session with the transition and load limits at the pins). R18's sign-off run passes every check but IR drop (SIGNOFF OPEN), and the project's partition checks run on it (utilization, floorplan) pass.
- M1 to M3 gaps under 18 nm at every edge length over the whole die: the project's own deck (`signoff/metal_spacing.drc`), which the sign-off command runs at both levels beside the flow's deck, with its fault run in CI (`make metal-spacing-fault`). On R18a, the rebuild of commit e483518, it found the one gap (17 nm) that the flow's deck passed (`runs/mends_r18.rst`).
- Top (T23, RTL of 886f067): full scan (40 chains), retiming flops in the channels, FIFOs kept in the spine, the partitions' clock trunk with the top's register trees on its taps, global and detailed routes without overflow or marker, and the final stage on the routed database.
- Scan shift, timing across the levels, skew per partition and across the hierarchy, IR drop per instance, power ratio and macro accesses, all on T23 with R10 (`runs/top_final_t21.rst`).
- Hand-off views of both levels (`make handoff`), with plain hand-off SDC for each mode and corner, written from each level's sign-off run, and `make handoff-sdc-check`, which times the hand-off views with that SDC alone in a fresh timer against sign-off's slacks (integration notes, section 6.3). It was last run on R13's views, where all six mode and corner cases of the partition matched sign-off to 0.00 ps at every one of 40,830 endpoints and the fault run was refused. It has not been run since R13.

Open (each miss of the sign-off command or of the project's checks has a row in `signoff/pending` with its figure):
- Partition R18 fails static IR drop: 0.483% VDD and 0.503% VSS against 0.48%, worst at clock tree buffers (`clkbuf_6_17__f_core_clk_regs`, 18.5, 71.8 um) at the west end of the lower band, whose 14.3 um hold no M6 strap. The north strap pair of commit 1498a8c removed R15's miss in the bank row (0.82% and 0.84% there).
- The sign-off command's DRC runs the flow's KLayout deck, which drops every M1 to M3 spacing marker at an edge of 36 nm or less, and on the partition only on 51 of its 255 windows of 10 um. The own deck checks M1 to M3 gaps under 18 nm over the whole die, the least of rules M1.S.1 to M1.S.5. Gaps from 18 nm up to the 25 to 31 nm that rules M1.S.2 to M1.S.5 ask at short edges, and every other rule outside the drawn windows, are not checked. The own deck has not run on the top.
- R17's slew miss on one held net and its M4 marker against bank 4 did not recur on R18, whose global route differs slightly from R17's on the same commit, but the flow has no mend for either.
- The top of the present RTL has not been built, so neither it nor the chip is signed off. The top's last run, T25b on R13's views, failed its sign-off run on routing and DRC (the saved database had lost the router's patches), LVS (two M2 wire ends lost by KLayout's DEF reader), one pin's slew and the clock slew at TT (43 fabric clock pins up to 76.0 ps against 60, on three leaf nets whose registers lay 49 to 52 um from their repeater). Commits d0c7c59, 5722eb3 and 2bbecbb mend these in the flow; no run has taken them through sign-off (`runs/mends_r13.rst`, section 3).
- The project's checks that need the top (flat timing, skew across the hierarchy, combined and per-instance IR drop, the chip's power ratio, scan shift through the top, the hand-off SDC check) have not been run on the present RTL.
- With 2,048-bin symbols the fit engine is shown to read every pending context in time only when every slot is valid (specification, section 8.1: reads wait up to 48 cycles with empty slots), and a map can reuse a context sooner than one symbol after its burst. A report is lost only when its context is reused first, and each loss is counted.
- A map whose grant runs past its channel's symbol is illegal, and the partition's output for it is not specified (specification, section 5.4); the partition cannot check the rule.
- The lower M6 band carries no top wire (design review, row B2).
- The partition's timing views hold one table per output arc, that of the slowest path inside at nominal delay, and leave out the input slew, so the top's own sign-off run reads hold from the partitions too well (on T8, 17 ps on one path). The final stage corrects this for its hold repair only. Flat timing is the reading that holds across the levels.
- The present virus case runs the idle map buffer at 87.2% of the cycles, 4 points under the MAC's ceiling of 91.4%, because the partition bench leaves gaps between map packets (integration notes, section 8.2).
- The design is more than twice its planned size at every `COEF_W` from 10 to 14 (`runs/part_size_and_outline.rst`), 57,241 cells a partition; the virus power of a partition is 87.4 mW, against the plan's 40 mW.
- The macros are the kit's abstract memory models: empty GDS cells, typical-only timing used at every corner with a derate, and estimated power, so every figure through a macro is an estimate.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `ceq_pkg.sv`, `lib/` (macro wrappers, clock gate, synchronizer), `part/` (partition units), `top/` (top units) |
| `tb/` | testbenches of both levels, AXI4-Stream checker, macro simulation models, unit benches |
| `model/` | bit-accurate reference model, scenario generator, word-length study |
| `tests/cases/` | test scenarios, written by hand |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-block stage scripts |
| `designs/`, `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | project checks and generators |
| `doc/` | specification, interface, integration notes, physical plan, design review, word-length study |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off; only a SIGNOFF PASS from it counts as signed off. It also needs Yosys (with read_slang), OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus Verilog, Python 3 with NumPy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

```
.ci/run
```

It installs what it uses and runs `make ci`: scenario generation, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the flow of `ceq_part` through global placement, `signoff run --early` on both levels, the floorplan check and its fault, the unit benches, and the fault run of the own spacing deck (`make metal-spacing-fault`).

`make signoff` builds both levels from the sources to GDS, runs the command at each level (the partition's run beside the top's build), then the project's own checks (power ratio, combined IR drop and its table for each instance, macro access rates in the virus window, scan shift, X check, flat timing, skew, utilization and SLVT share), each with the fault run that it must refuse, and the report of the clock's insertion delay by segment (`make clock-latency`). `make handoff` collects the hand-off views of both levels (integration notes, section 6). It takes hours and runs outside CI.
