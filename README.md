# Parisite-CEQ

Parisite-CEQ is the upstream OFDMA channel estimator and equalizer of a DOCSIS 3.1 headend receiver, built in ASAP7 for a core clock of 1.06 GHz (943 ps). It takes 64 upstream channels of 96 MHz from eight FFT engines, forms least-squares estimates at the minislot pilots, interpolates them within each grant, inverts them, equalizes, tracks the residual phase with a decision-directed loop on data up to 4096-QAM, and hands the equalized subcarriers to eight LDPC decoders. The chip is one top level, `ceq_top`, with eight instances of the hardened partition `ceq_part` (13 SRAM macros each, 104 in all) in two rows of four around a spine.

![Routed partition](runs/ceq_part_final.png)

The picture shows the routed partition of run R15 on the present RTL (not signed off): the eight state banks in mirrored pairs along the north edge, the maps and delay line in the south-west corner and the burst contexts in the south-east corner. The partition keeps a third of its M6 tracks free of its own metal for the top, 536 of them over the bank row and 209 in the middle of the logic, with a pair of power straps against each band edge inside the core. The routed top of run T25b, on the partition of the previous RTL (not signed off), is in `runs/ceq_top_final.png`, and the same with its grid hidden and its clock trunk (red) and tree buffers (orange) marked in `runs/ceq_top_clock.png`.

**Neither level of the present RTL is signed off.** The RTL is frozen at commit 2e5f32c (specification, section 12). It mends four more rules of the partition: the estimate of a data subcarrier whose next queued pilot belongs to another grant or symbol or whose lane was cleared at an alignment error, the interpolator's queues of grant starts and pilots, the order in which the fit engine reads pending contexts, and the count in `drop_cnt` of the bursts that a BIST start loses. Each has a test that fails on the previous RTL of 9781081 and passes on the present one (`runs/mends_r15.rst`, section 1). On R15 the partition keeps its M6 power straps out of the top's two bands, so all 745 band tracks are free for the top (`runs/part_m6_free.rst`). The mended partition, run R15 (flow of commit b06f432), routes without overflow or marker and meets setup (+7.1 ps) and hold (+22.9 ps SS, +7.0 ps FF) in its whole sign-off run, which ends in SIGNOFF FAIL on two checks: static IR drop, 0.822% on VDD and 0.836% on VSS against 0.48%, at the north end of the bank channels, which the M5 straps now feed from the upper band's lower edge alone; and slew, 426.6 ps against 320 ps at four inputs of one net that runs from the channel of banks 2 and 3 to those of banks 4 to 7 (`runs/mends_r15.rst`, section 3). The flow of the present commit mends the IR drop by a pair of M6 straps at the core's north edge inside the upper band (commit 1498a8c), which run R16 took through global routing without overflow (setup -23.4 ps, hold +28.5/+9.9 ps, no slew miss in the flow's estimate) but not yet through detailed routing or sign-off; R15's routed database with that pair added, fed over the other pairs alone, read 0.492% on VSS and passed on VDD. The slew is not mended. The top has not been built on the present partition: its last run, T25b on the partition of 9781081 (run R13), failed its sign-off run (`runs/mends_r13.rst`, section 3), and the flow mends of that run (commits d0c7c59 and 5722eb3, and 2bbecbb for the clock slew at TT) have not been run.

The last chip signed off at both levels is commit 785442a on the RTL of 886f067 (runs R10 and T23, `runs/top_final_t21.rst`), with every project check passed. The table gives R15's figures for the partition, and T23's for the top and the chip, marked as such.

## Targets and measured results

Partition figures are from R15 (mended RTL of 2e5f32c, flow of commit b06f432), its whole sign-off run and the project's checks on it (`runs/mends_r15.rst`). Top and chip figures marked T23 are from the run on commit 785442a, with the partition R10 of the RTL of 886f067 (`runs/top_final_t21.rst`). The function figures are the function checks on the present RTL.

| Target | Value | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | partition +7.1 ps (sign-off, extracted); top +4.1 ps and flat timing +9.4 ps on the RTL of 886f067 | R15; T23 | partition met; top open |
| Hold at SS and FF | slack >= 0 | partition +22.9 ps SS, +7.0 ps FF (sign-off); top +4.5 ps SS, +4.3 ps FF and flat timing met on the RTL of 886f067 | R15; T23 | partition met; top open |
| Partition utilization | 53% | 59.9% after routing (`make utilization`, FAIL); sign-off's `utilisation_pct` 72.2%. The mends added 13.7% of cell area in the outline fixed with the RTL (`runs/mends_r15.rst`, section 2) | R15 | missed |
| M6 tracks kept for the top | a third of the partition's | 745 of 2,233 free of partition metal on R15 (536 over the bank row, 209 in the middle of the logic), 746 with the present flow's north strap pair; the top routes in the upper band only (`make check-floorplan`, `runs/part_m6_free.rst`) | R15 | met |
| SLVT cells | at most 32% | partition 13.0% of the routed cells; top's own cells 5.4% on T25b (`make slvt-share`) | R15; T25b | partition met; chip open |
| Clock skew | 80 ps partition, 100 ps hierarchy | partition 49.0 ps over its registers (sign-off's `clock_skew_ns`); across the hierarchy 85.2 ps at SS, 62.1 ps at FF on the RTL of 886f067 (`make clock-skew`) | R15; T23 | partition met; hierarchy open |
| Static IR, partition | 0.48% per rail at virus power (0.6% at 1.25 x) | 0.822% VDD, 0.836% VSS (sign-off), at the north end of the bank channels | R15 | missed, mend not run |
| Static IR, top and combined | 1.92% top, 3% combined at 1.25 x | top 1.774% VDD, 1.885% VSS; combined 2.719% at 1.25 x, on the RTL of 886f067 (integration notes, section 7) | T23 | open |
| Throughput | `bench_channel_msps` at least 102.4 | 102.42 (sustained run, both levels) | sign-off bench | met |
| DRC, LVS (partition) | clean | 0 router markers; routing, DRC deck and LVS pass (sign-off) | R15 | met |
| DRC, LVS (top) | clean | routing, DRC and LVS failed in sign-off on T25b (partition of 9781081); all passed on T23 | T25b; T23 | open |
| Slew, capacitance, fanout | Liberty limits | partition 4 pins over, worst 426.6 ps against 320 (sign-off) | R15 | partition missed; top open |
| Clock slew, port skew | 60 ps at TT; 47.15 ps core clock | partition 18.8 ps, 11.7 ps (sign-off) | R15 | partition met; top open |
| Size | about 26,000 cells a partition, 14,000 top | 60,957 a partition in sign-off's count, 21,605 top at synthesis (509,261 in all, planned 222,000) | R15; synthesis | off plan, recorded |
| Macros | 104 SRAMs | 13 a partition, 104 in all | synthesis | met |
| Coverage (lines, branches) | 90%, 90% | partition 99.6%, 99.6% (sign-off, R15); top 99.3%, 99.1% (function checks) | R15; function checks | met |
| Mutants (partition bench) | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | sign-off, R15 | met |
| Mutants (top bench) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20; every survivor is reasoned equivalent or caught at the partition (specification, section 11.2) | function checks | met |
| Virus power | reported as a ratio to the sustained run | partition 91.34 mW at virus (sign-off, R15); ratio 1.105 for the partition and 1.106 for the chip on the RTL of 886f067 (integration notes, section 8.1) | R15; T23 | reported |
| Macro accesses in the virus window | every macro at its top access rate | state banks 14.1% (ceiling 14.1%), map buffer in use and delay line 100%, map buffer not in use 87.2% (ceiling 91.4% at the MAC's rate), burst contexts 74.9% (ceiling 75%) (`make macro-access`, integration notes, section 8.2) | partition bench, RTL of 9781081 | met but for the idle map buffer's 4 points, which the bench's packet gaps cost |

## Status

Both levels' RTL, benches, constraints and flow are complete and the RTL is frozen. Neither level of the present RTL is signed off, and the chip's last whole sign-off is that of the RTL of 886f067. The partition goes from RTL to GDS with `make ceq_part-gds` and the top with `make ceq_top-gds`; `make signoff` runs both and every check in about five hours on 15 cores. The runs that led here are in `runs/README.rst`.

Closed:
- Specification, interface, integration notes, physical plan and design review (`doc/`), with the reviews of the mended units and of the M6 keep-out (design review, sections 2 and 3); RTL freeze with the partition outline 168 x 142.88 um and the die 732 x 333.728 um.
- Reference model and word-length study (`COEF_W` = 12, `doc/wordlength.rst`).
- Both testbenches with coverage and mutants, the X check after reset (`make xcheck`), the unit benches (`make unit`, with the fit engine's read-port bounds of specification 8.1 checked against their worst cases). The memory BIST run length is specified and checked at both levels, the report merge order is checked at the top's pins, and every surviving mutant has a test or a written reason (specification, section 11.2). The mended rules of sections 6.5, 7.2 and 8.1 and interface 10.4 and 10.7 have tests that fail on the previous RTL: grants past a symbol's end, alignment errors in slots 5 and 7, a grant moved to earlier bins, a BIST start behind 128 pending bursts, and three grant starts or five pilots within 16 turns at an `SC_BASE` change.
- Partition (R15): scan (4 chains), clock tree, routing with repair, slew and hold repair after the last global route, a routed repair by threshold-voltage swaps, a routed marker repair that moves the driving buffer beside a macro pin, the grid over the end macros, a third of the M6 tracks kept free of partition metal in two bands, room below the end banks for the pins' buffers, abstract views (LEF with both bands open, Liberty one corner a session with the transition and load limits at the pins). R15's sign-off run passes every check but IR drop and slew.
- Top (T23, RTL of 886f067): full scan (40 chains), retiming flops in the channels, FIFOs kept in the spine, the partitions' clock trunk with the top's register trees on its taps, global and detailed routes without overflow or marker, and the final stage on the routed database.
- Scan shift, timing across the levels, skew per partition and across the hierarchy, IR drop per instance, power ratio and macro accesses, all on T23 with R10 (`runs/top_final_t21.rst`).
- Hand-off views of both levels (`make handoff`), with plain hand-off SDC for each mode and corner, written from each level's sign-off run, and `make handoff-sdc-check`, which times the hand-off views with that SDC alone in a fresh timer against sign-off's slacks (integration notes, section 6.3). It was last run on R13's views, where all six mode and corner cases of the partition matched sign-off to 0.00 ps at every one of 40,830 endpoints and the fault run was refused. The hand-off takes only a passing or open sign-off run, so it has not been run on R15.

Open (`signoff/pending` is empty, since it takes only the `signoff` command's own checks):
- Partition R15 fails static IR drop: 0.822% VDD and 0.836% VSS against 0.48%, worst at `clkbuf_leaf_1_core_clk` (61.1, 141.75 um) at the north end of the channel of banks 2 and 3. With no M6 strap in the upper band, the 33 um of the bank row above it reach the supply pins over the M5 straps alone, fed from the band's lower edge. The grid estimate of the flow (0.41%) was half of sign-off's figure. The flow of commit 1498a8c puts a strap pair at the core's north edge inside the band, so that the M5 straps are fed from both ends, and makes the lower band 14 tracks taller, which leaves 746 band tracks free; run R16 took it through global routing without overflow, setup -23.4 ps, and has no detailed route or sign-off (`runs/mends_r15.rst`, section 3).
- Partition R15 fails slew at four inputs of `net286` (worst `_060686_/A`, 426.6 ps against 320 ps): the repeater `wire286`, high in the channel of banks 2 and 3, drives the NAND gates before write-data pins of banks 4 to 6 in their own channels, over a route that leaves the bank row, since the band holds no partition M6 over the banks. The flow's reports showed the four pins from the global route on, and no stage repaired them (`runs/mends_r15.rst`, section 3).
- Partition utilization is 59.9% after routing against the 53% target, because the mends added 13.7% of cell area (about 1,500 flops with their muxes) in an outline fixed with the RTL. First miss; no attempt to recover it has been made.
- The top of the present RTL has not been built, so neither it nor the chip is signed off. The top's last run, T25b on R13's views, failed its sign-off run on routing and DRC (the saved database had lost the router's patches), LVS (two M2 wire ends lost by KLayout's DEF reader), one pin's slew and the clock slew at TT (43 fabric clock pins up to 76.0 ps against 60, on three leaf nets whose registers lay 49 to 52 um from their repeater). Commits d0c7c59, 5722eb3 and 2bbecbb mend these in the flow; no run has taken them through sign-off (`runs/mends_r13.rst`, section 3).
- The project's checks that need the top (flat timing, skew across the hierarchy, combined and per-instance IR drop, the chip's power ratio, scan shift through the top, the hand-off SDC check) have not been run on the present RTL, nor the macro access check on the mended partition bench.
- Faults of the RTL found by the review of the present mends and left open (design review, rows M11 and M12): a grant that runs past the symbol's last bin never flags its last data subcarrier, so its burst gives no report and no count in `drop_cnt`; and a grant cut to one pilot bin in symbol 0 never flags its first data subcarrier, so its sums carry over from the previous frame.
- With 2,048-bin symbols the fit engine is shown to keep up only when every slot is valid and no grant runs past the symbol's end (specification, section 8.1: reads wait up to 58 cycles with empty slots). Elsewhere a report can be lost when its context is reused first, and each such loss is counted.
- The lower M6 band carries no top wire (design review, row B2).
- The partition's timing views hold one table per output arc, that of the slowest path inside at nominal delay, and leave out the input slew, so the top's own sign-off run reads hold from the partitions too well (on T8, 17 ps on one path). The final stage corrects this for its hold repair only. Flat timing is the reading that holds across the levels.
- The present virus case runs the idle map buffer at 87.2% of the cycles, 4 points under the MAC's ceiling of 91.4%, because the partition bench leaves gaps between map packets (integration notes, section 8.2).
- The design is more than twice its planned size at every `COEF_W` from 10 to 14 (`runs/part_size_and_outline.rst`), 60,957 cells a partition after the mends; the virus power of a partition is 91.3 mW, against the plan's 40 mW.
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

The project needs the installed `signoff` command, which is its sign-off; only a SIGNOFF PASS from it counts as signed off. It also needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, Python 3 with NumPy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

```
.ci/run
```

It installs what it uses and runs `make ci`: scenario generation, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the flow of `ceq_part` through global placement, `signoff run --early` on both levels, the floorplan check and its fault, and the unit benches.

`make signoff` builds both levels from the sources to GDS, runs the command at each level (the partition's run beside the top's build), then the project's own checks (power ratio, combined IR drop and its table for each instance, macro access rates in the virus window, scan shift, X check, flat timing, skew, utilization and SLVT share), each with the fault run that it must refuse, and the report of the clock's insertion delay by segment (`make clock-latency`). `make handoff` collects the hand-off views of both levels (integration notes, section 6). It takes hours and runs outside CI.
