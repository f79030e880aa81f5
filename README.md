# Parisite-CEQ

Parisite-CEQ is the upstream OFDMA channel estimator and equalizer of a DOCSIS 3.1 headend receiver, built in ASAP7 for a core clock of 1.06 GHz (943 ps). It takes 64 upstream channels of 96 MHz from eight FFT engines, forms least-squares estimates at the minislot pilots, interpolates them within each grant, inverts them, equalizes, tracks the residual phase with a decision-directed loop on data up to 4096-QAM, and hands the equalized subcarriers to eight LDPC decoders. The chip is one top level, `ceq_top`, with eight instances of the hardened partition `ceq_part` (13 SRAM macros each, 104 in all) in two rows of four around a spine.

![Routed partition](runs/ceq_part_final.png)

The picture shows the routed partition of run R8: the eight state banks in mirrored pairs along the north edge under the top's M6 band, the maps and delay line in the south-west corner and the burst contexts in the south-east corner. The routed top of run T13 is in `runs/ceq_top_final.png`, and the same with its grid hidden and its clock trunk (red) and tree buffers (orange) marked in `runs/ceq_top_clock.png`. Both levels are signed off. One `make signoff` from an empty build folder built the partition (the same figures as run R8) and the top (run T13) from the sources, and each level's whole sign-off run gives SIGNOFF PASS with an empty pending list, on the present virus case (`runs/signoff_clean_build.rst`). The power ratio, the combined IR drop per instance and their fault runs passed in the same run; the steps after them (scan shift, X check, flat timing, skew, SLVT share, clock latency) are listed under Status with the runs that last passed them. Release 1.0 has not been cut.

The RTL is frozen at commit 886f067 (specification, section 12).

## Targets and measured results

The table gives each target of the requirements against the latest measured figure and the run that made it (`runs/README.rst`). R8 is the partition built by `make ceq_part-gds` at 8 threads on RTL 886f067 with the partition flow of commit 5b17ff0, and its figures are from one whole `signoff run signoff/ceq_part.toml -j 6 --record` on it and the project's checks on its views (`runs/part_signoff_r8.rst`). T9 is the top on R8's views: T8's routed database (`runs/top_route_t8.rst`) through the final stage of commit 7434ec6 at 8 threads, whose flow the repository holds, and its figures are from one whole `signoff run signoff/ceq_top.toml -j 7 --record` on it and the project's checks on its final views with R8's (`runs/top_route_t9.rst`). That run ended in SIGNOFF FAIL on two items: the pending row of the slack check, which it found passing and which was then removed, and the electrical check, open on two slew pins. T12 is T8's routed database through the final stage of commit 79f91e1 (`runs/top_route_t12.rst`). T13 and the partition built again are from one `make signoff SIGNOFF_RECORD=1 NUM_THREADS=8` in an empty build folder, started on commit 5d8a593 and reading the present virus case of commit 30bf5d6 (`runs/signoff_clean_build.rst`); `runs/signoff.csv` holds both runs' figures. Where a row names T13, its figures are from that run. The function figures are from `signoff run --only lock,design,bench,mutants,coverage` at both levels on commit 30bf5d6, with the present virus case.

| Target | Value | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | partition +5.6 ps (sign-off, extracted); top +7.1 ps (sign-off, extracted); flat timing across both levels +7.7 ps (func SS, T12 with R8) | R8 again, T13; flat T12 | met |
| Hold at SS and FF | slack >= 0 | partition +26.3 ps SS, +2.5 ps FF (sign-off); top +9.9 ps SS, +3.6 ps FF (sign-off); flat timing +10.8 ps func SS, +9.9 ps shift SS, +4.1 ps func FF, +3.5 ps shift FF (T12 with R8) | R8 again, T13; flat T12 | met |
| Partition utilization | 53% | 52.6% after routing (`make utilization`); sign-off's `utilisation_pct` 67.1% | R8 | met |
| SLVT cells | at most 32% | partition 13.5%, top's own cells 5.3%, chip 12.8% (`make slvt-share`) | R8, T9 | met |
| Clock skew | 80 ps partition, 100 ps hierarchy | at most 43.1 ps in a partition instance over its flops, 54.6 ps with its macros; across the hierarchy 84.5 ps at SS over the flops, 93.3 ps with the macro clock pins (top's earliest register 633.4 ps, a state bank of `u_part5` at 726.7 ps), 56.4 ps at FF (`make clock-skew`) | R8, T9 | met |
| Static IR, partition | 0.48% per rail at virus power (0.6% at 1.25 x) | 0.288% VDD, 0.291% VSS (sign-off) | R8 again, present virus case | met |
| Static IR, top and combined | 1.92% top, 3% combined at 1.25 x | top 1.885% (sign-off, worst rail); combined 2.720% at 1.25 x (u_part5, VSS: 1.885% top, 0.291% partition; `make instance-ir` gives every instance and rail, integration notes, section 7) | T13 with R8 again, present virus case | met |
| Throughput | `bench_channel_msps` at least 102.4 | 102.4 (sustained run, both levels) | sign-off bench | met |
| DRC, LVS (partition) | clean | routing, DRC deck and LVS pass (sign-off) | R8 | met |
| DRC, LVS (top) | clean | 0 router markers; routing, DRC deck and LVS pass (sign-off) | T13 | met |
| Slew, capacitance, fanout | Liberty limits | partition met; top 13 of 13 electrical items (sign-off), where T9 had 2 pins over 320 ps at SS | R8 again, T13 | met |
| Size | about 26,000 cells a partition, 14,000 top | 53,284 a partition, 21,605 top (447,877 in all, planned 222,000; the top's sign-off run counts 21,597 synthesized cells) | synthesis of R8 and T7, used by T8 and T9 | off plan, recorded |
| Macros | 104 SRAMs | 13 a partition, 104 in all | synthesis | met |
| Coverage (lines, branches) | 90%, 90% | partition 99.6%, 99.6%; top 99.4%, 99.3% | function checks, 30bf5d6 | met |
| Mutants (partition bench) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | function checks, 30bf5d6 | met |
| Mutants (top bench) | 26 of 30, 14 of 20 | 27 of 30, 17 of 20; every survivor is reasoned equivalent or caught at the partition (specification, section 11.2) | function checks, 30bf5d6 | met |
| Virus power | reported as a ratio to the sustained run | partition 87.6 mW at virus, 79.3 mW sustained, ratio 1.105; chip 726.5 mW at virus, 656.6 mW with each partition at its own sustained run, ratio 1.106 (the top's own cells 1.152) (`make power-ratio`) | R8 again, T13, present virus case | reported |
| Macro accesses in the virus window | every macro at its top access rate | state banks 14.1% (ceiling 14.1%), map buffer in use and delay line 100%, map buffer not in use 87.2% (ceiling 91.4% at the MAC's rate), burst contexts 74.9% (ceiling 75%) (`make macro-access`, integration notes, section 8.2) | partition bench, 30bf5d6 | met but for the idle map buffer's 4 points, which the bench's packet gaps cost |

## Status

Both levels' RTL, benches, constraints and flow are complete, and the RTL is frozen. The partition goes from RTL to GDS with `make ceq_part-gds` (run R8) and is signed off: its whole sign-off run gives SIGNOFF PASS, and its routed cells take 52.6% of the core less the macros. The top goes from RTL to GDS with `make ceq_top-gds` (run T9, on R8's views): it routes without a marker, and its whole sign-off run passes setup and hold at every corner, the clock checks (port skew 41.3 ps against 47.15, clock slew 59.1 ps against 60), routing, DRC, LVS, IR drop, crossings, levels, grid, placement, power, macros, constraints and every function check. It missed the slew limit on two pins at SS. The final stage now splits each long repeater wire at the RC midpoint of its routed path (run T12, `runs/top_route_t12.rst`), and run T13, the top built from the sources in one `make signoff` from an empty build folder, passes its whole sign-off run with every electrical item (`runs/signoff_clean_build.rst`). The top is signed off. T9's final stage repairs slew and hold on the routed database, swaps the core clock's early leaf buffers to a slower Vt, and judges hold from the partitions against their nominal arcs, which took the top's FF hold from -4.4 to +3.5 ps, flat timing at FF from -3.8 to +4.1 ps and the skew across the hierarchy with the macros from 101.6 to 93.3 ps (`runs/top_route_t9.rst`).

Closed:
- Specification, interface, integration notes, physical plan and design review (`doc/`); RTL freeze with the partition outline 168 x 142.88 um and the die 732 x 333.728 um.
- Reference model and word-length study (`COEF_W` = 12, `doc/wordlength.rst`).
- Both testbenches with coverage and mutants, the X check after reset (`make xcheck`), the unit benches (`make unit`). The memory BIST run length is specified and checked at both levels, the report merge order is checked at the top's pins, and every surviving mutant has a test or a written reason (specification, section 11.2).
- Partition (run R8), signed off: scan (4 chains of 2,399 flops), clock tree, routing with repair, slew and hold repair after the last global route, a routed repair by threshold-voltage swaps, the grid over the end macros (IR drop 0.291%), abstract views (LEF with the M6 band open, Liberty one corner a session with the transition and load limits at the pins); utilization 52.6%.
- Scan shift simulation through the partition's four chains on its routed netlist of R8 and through all 40 chains of the routed top T9 with its partitions (`scripts/scan_shift.sh`, whose fault target refuses a cut chain).
- Top flow to GDS (run T9): full scan (40 chains), retiming flops in the channels, FIFOs kept in the spine, the partitions' clock trunk with the top's register trees on its taps, global and detailed routes without overflow or marker, the routed repair (255 hold buffers, 7 slew buffers, 51 leaf swaps, 0 markers), IR drop within the share at every instance (`make instance-ir`, worst 2.636% at 1.25 times virus power), LVS and DRC passing, SLVT share 12.8% over the chip.
- Timing across the levels (`make flat-timing`) in both modes at SS and FF, and skew per partition and across the hierarchy with the macro clock pins (`make clock-skew`), on T9 with R8.

Open (`signoff/pending` is empty):
- Of the project's checks in the same `make signoff`, scan shift, the X check, flat timing in both modes at SS and FF and the skew at SS passed on T13 (`runs/signoff_clean_build.rst`); the skew at FF, the SLVT share, utilization and the clock-latency report did not finish in that run and last passed on T12 and T9 with R8.
- The partition's timing views hold one late-derated table per output arc and leave out the input slew, so the top's own sign-off run reads hold from the partitions about 10% of the arc too well. The final stage corrects this for its hold repair only; the same correction in the constraints (run T10) ended with 409 router markers in the routed repair. Flat timing is the reading that holds across the levels.
- The present virus case runs the idle map buffer at 87.2% of the cycles, 4 points under the MAC's ceiling of 91.4%, because the partition bench leaves gaps between map packets (integration notes, section 8.2).
- The design is about twice its planned size at every `COEF_W` from 10 to 14 (`runs/part_size_and_outline.rst`); the virus power of a partition is 87.6 mW, against the plan's 40 mW.
- Release 1.0 has not been cut: `make handoff` on the signed-off databases and `signoff run --release` at each level, on a release commit. One `make signoff` from an empty build folder takes about three hours at 8 threads on this machine.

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
