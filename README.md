# Parisite-CEQ

Parisite-CEQ is the upstream OFDMA channel estimator and equalizer of a DOCSIS 3.1 headend receiver, built in ASAP7 for a core clock of 1.06 GHz (943 ps). It takes 64 upstream channels of 96 MHz from eight FFT engines, forms least-squares estimates at the minislot pilots, interpolates them within each grant, inverts them, equalizes, tracks the residual phase with a decision-directed loop on data up to 4096-QAM, and hands the equalized subcarriers to eight LDPC decoders. The chip is one top level, `ceq_top`, with eight instances of the hardened partition `ceq_part` (13 SRAM macros each, 104 in all) in two rows of four around a spine.

![Routed partition](runs/ceq_part_final.png)

The picture shows the routed partition of run R8: the eight state banks in mirrored pairs along the north edge under the top's M6 band, the maps and delay line in the south-west corner and the burst contexts in the south-east corner. The routed top of run T8 is in `runs/ceq_top_final.png`, and the same with its grid hidden and its clock trunk (red) and tree buffers (orange) marked in `runs/ceq_top_clock.png`. The partition (run R8) is signed off: its whole sign-off run gives SIGNOFF PASS, and it meets its utilization target. The design as a whole is not signed off: the routed top (run T8, on R8's views) meets setup, SS hold, the clock checks, IR drop, DRC and LVS, but misses hold at FF by 4.4 ps on three endpoints and slew on 13 pins, and across the levels flat timing misses hold at FF by up to 4.4 ps and the skew across the hierarchy with the macro clock pins in is 101.6 ps against 100.

The RTL is frozen at commit 886f067 (specification, section 12).

## Targets and measured results

The table gives each target of the requirements against the latest measured figure and the run that made it (`runs/README.rst`). R8 is the partition built by `make ceq_part-gds` at 8 threads on RTL 886f067 with the partition flow of commit 5b17ff0, and its figures are from one whole `signoff run signoff/ceq_part.toml -j 6 --record` on it and the project's checks on its views (`runs/part_signoff_r8.rst`). T8 is the top on R8's views, written again with their pin limits, built by `make ceq_top-gds` at 8 threads with the top flow of the commit that adds its record (`runs/top_route_t8.rst`), and its figures are from one whole `signoff run signoff/ceq_top.toml -j 12 --record` on it and the project's checks on its final views with R8's. That run ended in SIGNOFF FAIL on one item alone, the pending row of the clock checks, which it found passing; with the row removed, a run of the clocks, slack and electrical checks gives them as passed and open (`runs/top_route_t8.rst`). T7 is the previous top (`runs/top_route_t7.rst`). The function figures are from `make signoff-function` on commit f562bb0.

| Target | Value | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | partition +5.6 ps (sign-off, extracted); top +2.1 ps (sign-off, extracted); flat timing across both levels +3.4 ps (func SS) | R8, T8 | met |
| Hold at SS and FF | slack >= 0 | partition +26.3 ps SS, +2.5 ps FF (sign-off); top +2.2 ps SS, -4.4 ps FF on 3 endpoints (`u_rpt_merge.head[1][5]` into an outbound FIFO scan input) (sign-off); flat timing +2.6 ps func SS, +1.2 ps shift SS, -3.8 ps func FF, -4.4 ps shift FF | R8, T8 | partition met, top missed at FF |
| Partition utilization | 53% | 52.6% after routing (`make utilization`); sign-off's `utilisation_pct` 67.1% | R8 | met |
| SLVT cells | at most 32% | partition 13.5%, top's own cells 5.3%, chip 12.8% (`make slvt-share`) | R8, T8 | met |
| Clock skew | 80 ps partition, 100 ps hierarchy | 43.1 ps in each partition instance over its flops, 54.6 ps with its macros; across the hierarchy 93.0 ps at SS over the flops, 101.6 ps with the macro clock pins (top's earliest register 625.0 ps, a state bank of `u_part5` at 726.6 ps), FF passes (`make clock-skew`) | R8, T8 | partition met, hierarchy missed by 1.6 ps with the macros |
| Static IR, partition | 0.48% per rail at virus power (0.6% at 1.25 x) | 0.288% VDD, 0.291% VSS (sign-off) | R8 | met |
| Static IR, top and combined | 1.92% top, 3% combined at 1.25 x | top 1.82% (sign-off, worst rail); combined 2.636% at 1.25 x (u_part5, VSS: 1.818% top, 0.291% partition; `make instance-ir` gives every instance and rail) | T8 with R8 | met |
| Throughput | `bench_channel_msps` at least 102.4 | 102.4 (sustained run, both levels) | sign-off bench | met |
| DRC, LVS (partition) | clean | routing, DRC deck and LVS pass (sign-off) | R8 | met |
| DRC, LVS (top) | clean | 0 router markers; routing, DRC deck and LVS pass (sign-off) | T8 | met |
| Size | about 26,000 cells a partition, 14,000 top | 53,284 a partition, 21,605 top (447,877 in all, planned 222,000; the top's sign-off run counts 21,597 synthesized cells) | synthesis of R8 and T7, used by T8 | off plan, recorded |
| Macros | 104 SRAMs | 13 a partition, 104 in all | synthesis | met |
| Coverage (lines, branches) | 90%, 90% | partition 99.6%, 99.6%; top 99.4%, 99.3% | `make signoff-function` | met |
| Mutants (partition bench) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | R8 sign-off | met |
| Mutants (top bench) | 26 of 30, 14 of 20 | 27 of 30, 17 of 20; the three survivors are reasoned equivalent or caught at the partition (specification, section 11.2) | T8 sign-off | met |
| Virus power | reported as a ratio to the sustained run | partition 84.5 mW at virus, 79.3 mW sustained, ratio 1.066; chip 700.7 mW at virus, 656.6 mW with each partition at its own sustained run, ratio 1.067 (the top's own cells 1.101) (`make power-ratio`) | R8, T8 | reported |

## Status

Both levels' RTL, benches, constraints and flow are complete, and the RTL is frozen. The partition goes from RTL to GDS with `make ceq_part-gds` (run R8) and is signed off: its whole sign-off run gives SIGNOFF PASS, and its routed cells take 52.6% of the core less the macros. The top goes from RTL to GDS with `make ceq_top-gds` (run T8, on R8's views): it routes without a marker, and its whole sign-off run passes setup at every corner, hold at SS and TT, the clock checks (port skew 46.9 ps against 47.2, clock slew 59.7 ps against 60), routing, DRC, LVS, IR drop, crossings, levels, grid, placement, power, macros, constraints and every function check. It misses hold at FF by 4.4 ps on three endpoints and slew on 13 pins (worst 383.5 ps). The top's registers now hang from the partitions' clock trunk at a tap beside each partition column, so that they share the trunk down to the side buffers; that took the top's setup from -46.3 to +2.1 ps, the hold buffers of the tree stage from 10,606 to 7,705 and flat timing's setup across the levels from -137.1 to +3.4 ps (`runs/top_route_t8.rst`).

Closed:
- Specification, interface, integration notes, physical plan and design review (`doc/`); RTL freeze with the partition outline 168 x 142.88 um and the die 732 x 333.728 um.
- Reference model and word-length study (`COEF_W` = 12, `doc/wordlength.rst`).
- Both testbenches with coverage and mutants, the X check after reset (`make xcheck`), the unit benches (`make unit`). The memory BIST run length is specified and checked at both levels, the report merge order is checked at the top's pins, and every surviving mutant has a test or a written reason (specification, section 11.2).
- Partition (run R8), signed off: scan (4 chains of 2,399 flops), clock tree, routing with repair, slew and hold repair after the last global route, a routed repair by threshold-voltage swaps, the grid over the end macros (IR drop 0.291%), abstract views (LEF with the M6 band open, Liberty one corner a session with the transition and load limits at the pins); utilization 52.6%.
- Scan shift simulation through the partition's four chains on its routed netlist of R8 and through all 40 chains of the routed top with its partitions (`scripts/scan_shift.sh`, whose fault target refuses a cut chain).
- Top flow to GDS (run T8): full scan (40 chains), retiming flops in the channels, FIFOs kept in the spine, the partitions' clock trunk with the top's register trees on its taps, global and detailed routes without overflow or marker, IR drop within the share at every instance (`make instance-ir`, worst 2.636% at 1.25 times virus power), LVS and DRC passing, SLVT share 12.8% over the chip.
- Timing across the levels at SS (`make flat-timing`): setup +3.4 ps and hold +2.6 ps in the functional mode, hold +1.2 ps in shift.

Open (the sign-off items among them are rows of `signoff/pending`):
- Top hold at FF (T8, sign-off): -4.4 ps from `u_rpt_merge.head[1][5]` into an outbound FIFO scan input, 3 endpoints.
- Slew on 13 pins at SS (T8, sign-off), worst 383.5 ps at `wire3298/A` against 320, on long wires after extraction.
- The final stage's slew and hold repair on the routed database, trialled on T8's (90 cells, 0 router markers, hold +3.7 ps at FF and no slew miss on the flow's extraction), is on in the committed flow from the last commit but not yet signed off: T8 was built without it (`runs/top_route_t8.rst`).
- Flat timing at FF (T8 with R8): hold -3.8 ps in the functional mode, -4.4 ps in shift.
- Clock skew across the hierarchy with the partitions' macro clock pins in: 101.6 ps at SS against 100 (93.0 ps over the flops alone). The top's registers were within 36 ps at the tree stage and spread to 93 ps on the extracted routes, region by region, as on T6 and T7.
- The partition's timing views leave the 5% derates out of their arcs, and their input arcs do not grow with the input slew (17 ps and 155 ps of the old -137.1 ps miss on the configuration broadcast), so flat timing is the reading that holds across the levels.
- The virus run draws only 6.7% more than the sustained run, and loads 3 of a partition's 16 macro ports at one access per cycle (integration notes, section 8); the virus load may not bound the grid as the plan meant.
- The design is about twice its planned size at every `COEF_W` from 10 to 14 (`runs/part_size_and_outline.rst`); the virus power of a partition is 84.5 mW, against the plan's 40 mW.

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

`make signoff` builds both levels from the sources to GDS, runs the command at each level, then the project's own checks (power ratio, combined IR drop and its table for each instance, scan shift, X check, flat timing, skew, utilization and SLVT share), each with the fault run that it must refuse, and the report of the clock's insertion delay by segment (`make clock-latency`). `make handoff` collects the hand-off views of both levels (integration notes, section 6). It takes hours and runs outside CI.
