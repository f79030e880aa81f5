# Parisite-CEQ

Parisite-CEQ is the upstream OFDMA channel estimator and equalizer of a DOCSIS 3.1 headend receiver, built in ASAP7 for a core clock of 1.06 GHz (943 ps). It takes 64 upstream channels of 96 MHz from eight FFT engines, forms least-squares estimates at the minislot pilots, interpolates them within each grant, inverts them, equalizes, tracks the residual phase with a decision-directed loop on data up to 4096-QAM, and hands the equalized subcarriers to eight LDPC decoders. The chip is one top level, `ceq_top`, with eight instances of the hardened partition `ceq_part` (13 SRAM macros each, 104 in all) in two rows of four around a spine.

![Routed partition](runs/ceq_part_final.png)

The picture shows the routed partition of run R12: the eight state banks in mirrored pairs along the north edge, the maps and delay line in the south-west corner and the burst contexts in the south-east corner. The partition keeps a third of its M6 tracks free for the top, 536 of them over the bank row and 209 in the middle of the logic. The routed top of run T25b, on the present RTL (not signed off), is in `runs/ceq_top_final.png`, and the same with its grid hidden and its clock trunk (red) and tree buffers (orange) marked in `runs/ceq_top_clock.png`.

**The partition of the present RTL is signed off; the top on its views is not.** The RTL is frozen at commit 9781081 (specification, section 12), which mends four rules of the partition: the estimate when empty wheel turns delay the next pilot, the fit engine's access to the context read port, the status report at the end of a BIST run, and `map_err` during a run. Each has a test in both benches that fails on the previous RTL (`runs/mends_r12.rst`). `make signoff SIGNOFF_RECORD=1 NUM_THREADS=8` on commit 1ce5ba6, in an empty build folder on the present machine, built the partition as run R13, whose whole sign-off run and run with the release bars both give SIGNOFF PASS; its partition sources and flow are those of the present commit (`runs/mends_r13.rst`). The top on R13's views (run T25) went through the final stage of commit fc79038 (T25b): 0 router markers, setup +13.9 ps and hold +3.9 ps in its whole sign-off run, which ended in SIGNOFF FAIL on routing, DRC, LVS, clock slew at TT and one pin's slew. That stage saved its database after an extraction, which drops the router's patches; two M2 wire ends were lost in streaming to GDS; and a partition output drove one net over the slew limit. Commits d0c7c59 and 5722eb3 mend these three in the flow, and have not been run through the final stage or sign-off; the clock slew at TT (43 fabric clock pins up to 76.0 ps) has not been read (`runs/mends_r13.rst`, section 3).

The last chip signed off at both levels is commit 785442a on the RTL of 886f067 (runs R10 and T23, `runs/top_final_t21.rst`), with every project check passed. The table gives R13's figures for the partition, and T23's for the top and the chip where T25 has none, marked as such.

## Targets and measured results

Partition figures are from R13 (built on commit 1ce5ba6), its whole sign-off run and the project's checks on R13 (`runs/mends_r13.rst`), but for the M6 band, which is R12's (`runs/mends_r12.rst`) on the same sources. Top and chip figures marked T23 are from the run on commit 785442a, with the previous partition R10 (`runs/top_final_t21.rst`). The function figures are the function checks on the present RTL.

| Target | Value | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | partition +3.3 ps (sign-off, extracted); top +4.1 ps and flat timing +9.4 ps on the previous RTL | R13; T23 | partition met; top open |
| Hold at SS and FF | slack >= 0 | partition +27.1 ps SS, +6.1 ps FF (sign-off); top +4.5 ps SS, +4.3 ps FF and flat timing met on the previous RTL | R13; T23 | partition met; top open |
| Partition utilization | 53% | 52.8% after routing (`make utilization`); sign-off's `utilisation_pct` 67.2% | R13 | met |
| M6 tracks kept for the top | a third of the partition's | 745 of 2,233 (536 over the bank row, 209 in the middle of the logic); about 596 of them free of the partition's power straps; the top routes in the upper band only (`make check-floorplan`, `runs/part_m6_band.rst`) | R12 | met |
| SLVT cells | at most 32% | partition 13.0% at synthesis; routed partition 13.4%, top's own cells 5.2%, chip 12.8% on the previous RTL (`make slvt-share`) | R12; T23 | partition open; chip open |
| Clock skew | 80 ps partition, 100 ps hierarchy | partition 50.3 ps over its registers (sign-off's `clock_skew_ns`); across the hierarchy 85.2 ps at SS, 62.1 ps at FF on the previous RTL (`make clock-skew`) | R13; T23 | partition met; hierarchy open |
| Static IR, partition | 0.48% per rail at virus power (0.6% at 1.25 x) | 0.288% VDD, 0.237% VSS (sign-off) | R13 | met |
| Static IR, top and combined | 1.92% top, 3% combined at 1.25 x | top 1.774% VDD, 1.885% VSS; combined 2.719% at 1.25 x, on the previous RTL (integration notes, section 7) | T23 | open |
| Throughput | `bench_channel_msps` at least 102.4 | 102.42 (sustained run, both levels) | sign-off bench | met |
| DRC, LVS (partition) | clean | 0 router markers; routing, DRC deck and LVS pass (sign-off) | R13 | met |
| DRC, LVS (top) | clean | present RTL: 0 router markers, but routing, DRC and LVS fail in sign-off (see Open); previous RTL: all pass | T25b; T23 | open |
| Slew, capacitance, fanout | Liberty limits | partition 0 pins over (worst 312.9 ps against 320) (sign-off) | R13 | partition met; top open |
| Clock slew, port skew | 60 ps at TT; 47.15 ps core clock | partition 18.2 ps, 11.2 ps (sign-off) | R13 | partition met; top open |
| Size | about 26,000 cells a partition, 14,000 top | 53,437 a partition in sign-off's count, 21,605 top at synthesis (449,101 in all, planned 222,000) | R13; synthesis | off plan, recorded |
| Macros | 104 SRAMs | 13 a partition, 104 in all | synthesis | met |
| Coverage (lines, branches) | 90%, 90% | partition 99.6%, 99.6% (sign-off, R13); top 99.5%, 99.3% (function checks) | R13; function checks | met |
| Mutants (partition bench) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off, R13 | met |
| Mutants (top bench) | 26 of 30, 14 of 20 | 27 of 30, 17 of 20; every survivor is reasoned equivalent or caught at the partition (specification, section 11.2) | function checks | met |
| Virus power | reported as a ratio to the sustained run | partition 87.58 mW at virus (sign-off, R13); ratio 1.105 for the partition and 1.106 for the chip on the previous RTL (integration notes, section 8.1) | R13; T23 | reported |
| Macro accesses in the virus window | every macro at its top access rate | state banks 14.1% (ceiling 14.1%), map buffer in use and delay line 100%, map buffer not in use 87.2% (ceiling 91.4% at the MAC's rate), burst contexts 74.9% (ceiling 75%) (`make macro-access`, integration notes, section 8.2) | partition bench | met but for the idle map buffer's 4 points, which the bench's packet gaps cost |

## Status

Both levels' RTL, benches, constraints and flow are complete and the RTL is frozen. The partition of the present RTL is signed off; the top on its views is not, and the chip's last whole sign-off is that of the previous RTL. The partition goes from RTL to GDS with `make ceq_part-gds` and the top with `make ceq_top-gds`; `make signoff` runs both and every check in about four hours on 15 cores. The runs that led here are in `runs/README.rst`.

Closed:
- Specification, interface, integration notes, physical plan and design review (`doc/`), with the review of the mended units and of the M6 keep-out (design review, sections 2 and 3); RTL freeze with the partition outline 168 x 142.88 um and the die 732 x 333.728 um.
- Reference model and word-length study (`COEF_W` = 12, `doc/wordlength.rst`).
- Both testbenches with coverage and mutants, the X check after reset (`make xcheck`), the unit benches (`make unit`). The memory BIST run length is specified and checked at both levels, the report merge order is checked at the top's pins, and every surviving mutant has a test or a written reason (specification, section 11.2). Empty wheel turns before a pilot, a symbol full of data subcarriers at every fit, a status request held through a BIST run and map writes during a run are tested in both benches.
- Partition (R12, and R13 on the same sources): scan (4 chains), clock tree, routing with repair, slew and hold repair after the last global route, a routed repair by threshold-voltage swaps, a routed marker repair that moves the driving buffer beside a macro pin, the grid over the end macros, a third of the M6 tracks kept for the top in two bands, abstract views (LEF with both bands open, Liberty one corner a session with the transition and load limits at the pins).
- Top (T23, previous RTL): full scan (40 chains), retiming flops in the channels, FIFOs kept in the spine, the partitions' clock trunk with the top's register trees on its taps, global and detailed routes without overflow or marker, and the final stage on the routed database.
- Scan shift, timing across the levels, skew per partition and across the hierarchy, IR drop per instance, power ratio and macro accesses, all on T23 with R10 (`runs/top_final_t21.rst`).
- Hand-off views of both levels (`make handoff`), with plain hand-off SDC for each mode and corner, written from each level's sign-off run, and `make handoff-sdc-check`, which times the hand-off views with that SDC alone in a fresh timer against sign-off's slacks (integration notes, section 6.3). On R13's views all six mode and corner cases of the partition match sign-off to 0.00 ps at every one of 40,830 endpoints, and the fault run is refused; the top's have not been run.

Open (`signoff/pending` is empty, since it takes only the `signoff` command's own checks):
- The top of the present RTL is not signed off, so the chip is not. T25b, the top on R13's views through the final stage of commit fc79038, failed its whole sign-off run on routing and DRC (the saved database had lost the router's patches: 25,386 M2 minimum-area markers among others), LVS (two M2 wire ends missing from the GDS, lost by KLayout's DEF reader on paths that end without extension), the slew at `wire2674/A` (322.9 ps against 320, driven by `u_part1/ldpc_data[27]`) and the clock slew at TT (43 fabric clock pins at the MAC output registers up to 76.0 ps against 60, cause not read). The first three are mended in the flow by commits d0c7c59 and 5722eb3, which no run has yet taken through the final stage; the next steps are that stage, the top's whole and release sign-off runs, `make handoff` and the hand-off SDC check of the top, then one `make signoff` of the present commit in an empty build folder (`runs/mends_r13.rst`, sections 3 and 4). The final stage's detailed route now runs in new sessions, since a retry after a pin without an access point (DRT-1231) in the same session counted the first attempt's 723 markers again.
- The project's checks that need the top (flat timing, skew across the hierarchy, combined and per-instance IR drop, the chip's power ratio, scan shift through the top, SLVT share and the hand-off SDC check of the top) have not been run on the present RTL.
- Faults of the RTL outside the mended rules, found by the review of the mended units and left open (design review, rows M4 to M7): a BIST run loses the pending contexts, the fit in progress and a fetched context without a count in `drop_cnt`, where interface 10.4 counts the pending ones; when `SC_BASE` moves at a frame start, three grant starts or five pilots within 16 turns overflow the interpolator's grant and pilot queues; and a grant that runs past a 2,048-bin symbol's last bin interpolates toward the next symbol's first pilot.
- The fit engine takes the lowest pending index first, so a map that moves a grant to earlier bins in the next frame can drop that grant's report while lower contexts keep the engine busy, although the engine keeps up with every traffic (specification, section 8.1; design review, row M3). Each such drop is counted.
- The lower M6 band carries no top wire, and about 149 of the 745 kept tracks lie under the partition's power straps (design review, rows B2 and B3).
- The partition's timing views hold one table per output arc, that of the slowest path inside at nominal delay, and leave out the input slew, so the top's own sign-off run reads hold from the partitions too well (on T8, 17 ps on one path). The final stage corrects this for its hold repair only. Flat timing is the reading that holds across the levels.
- The present virus case runs the idle map buffer at 87.2% of the cycles, 4 points under the MAC's ceiling of 91.4%, because the partition bench leaves gaps between map packets (integration notes, section 8.2).
- The design is about twice its planned size at every `COEF_W` from 10 to 14 (`runs/part_size_and_outline.rst`); the virus power of a partition is 87.6 mW, against the plan's 40 mW.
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
