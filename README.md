# Parisite-CEQ

Parisite-CEQ is the upstream OFDMA channel estimator and equalizer of a DOCSIS 3.1 headend receiver, built in ASAP7 for a core clock of 1.06 GHz (943 ps). It takes 64 upstream channels of 96 MHz from eight FFT engines, forms least-squares estimates at the minislot pilots, interpolates them within each grant, inverts them, equalizes, tracks the residual phase with a decision-directed loop on data up to 4096-QAM, and hands the equalized subcarriers to eight LDPC decoders. The chip is one top level, `ceq_top`, with eight instances of the hardened partition `ceq_part` (13 SRAM macros each, 104 in all) in two rows of four around a spine.

![Routed partition](runs/ceq_part_final.png)

The picture shows the routed partition of run R8: the eight state banks in mirrored pairs along the north edge under the top's M6 band, the maps and delay line in the south-west corner and the burst contexts in the south-east corner. The top's floorplan, with the eight partitions in two rows around the spine, is in `runs/ceq_top_floorplan.png` (an earlier, taller outline), and the routed top of run T7 in `runs/ceq_top_final.png`. The partition (run R8) is signed off: its whole sign-off run gives SIGNOFF PASS, and it meets its utilization target. The design as a whole is not signed off: the routed top (run T7, on R8's views) routes without a marker and passes LVS and IR drop, but misses setup by 46.3 ps on a scan input into a partition, hold by 14.1 ps (SS) and 6.8 ps (FF) on a few endpoints, the port skew of the core clock and the fabric clock's slew by a few picoseconds, and slew on 22 pins.

The RTL is frozen at commit 886f067 (specification, section 12).

## Targets and measured results

The table gives each target of the requirements against the latest measured figure and the run that made it (`runs/README.rst`). R8 is the partition built by `make ceq_part-gds` at 8 threads on RTL 886f067 with the partition flow of commit 5b17ff0, and its figures are from one whole `signoff run signoff/ceq_part.toml -j 6 --record` on it and the project's checks on its views (`runs/part_signoff_r8.rst`). T7 is the top on R8's views, built by `make ceq_top-gds` at 8 threads with the top flow of commit 1015643 and the final stage of commit d6b3d0c (the buffer ECO off), and its figures are from one whole `signoff run signoff/ceq_top.toml -j 12 --record` on it and the project's checks on its final views with R8's (`runs/top_route_t7.rst`). T6 is the top on R7's views (`runs/top_route_t6.rst`). The function figures are from `make signoff-function` on commit f562bb0.

| Target | Value | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | partition +5.6 ps (sign-off, extracted); top -46.3 ps (sign-off, extracted: `scan_in[12]` into `u_part3`'s scan input, on an unbuffered top wire), then -23.7 ps from the report merge into the outbound FIFO's write data; flat timing -137.1 ps (a top configuration register into `u_part3` and `u_part7`) | R8, T7 | partition met, top missed |
| Hold at SS and FF | slack >= 0 | partition +26.3 ps SS, +2.5 ps FF (sign-off); top -14.1 ps SS (`scan_in[33]` into a report-merge scan input), -6.8 ps FF (edge pipeline FFT stages) (sign-off); flat timing -49.4 ps (shift SS, the same scan input) | R8, T7 | partition met, top missed |
| Partition utilization | 53% | 52.6% after routing (`make utilization`); sign-off's `utilisation_pct` 67.1% | R8 | met |
| SLVT cells | at most 32% | partition 13.5%, top's own cells 4.9%, chip 12.8% (`make slvt-share`) | R8, T7 | met |
| Clock skew | 80 ps partition, 100 ps hierarchy | 43.1 ps in each partition instance; across the hierarchy 112.4 ps SS (top's registers up to 824.7 ps against the partitions' earliest 712.4 ps) and 80.3 ps FF (`make clock-skew`) | R8, T7 | partition met, hierarchy missed at SS |
| Static IR, partition | 0.48% per rail at virus power (0.6% at 1.25 x) | 0.288% VDD, 0.291% VSS (sign-off) | R8 | met |
| Static IR, top and combined | 1.92% top, 3% combined at 1.25 x | top 1.71% VDD, 1.82% VSS (sign-off); combined 2.636% at 1.25 x (u_part5, VSS: 1.818% top, 0.291% partition; `make combined-ir`) | T7 with R8 | met |
| Throughput | `bench_channel_msps` at least 102.4 | 102.4 (sustained run, both levels) | sign-off bench | met |
| DRC, LVS (partition) | clean | routing, DRC deck and LVS pass (sign-off) | R8 | met |
| DRC, LVS (top) | clean | 0 router markers; routing passes; DRC deck passes on its 504 sampled windows; LVS passes (sign-off) | T7 | met |
| Size | about 26,000 cells a partition, 14,000 top | 53,284 a partition, 21,605 top (447,877 in all, planned 222,000; the top's sign-off run counts 21,597 synthesized cells) | synthesis of R8 and T7 | off plan, recorded |
| Macros | 104 SRAMs | 13 a partition, 104 in all | synthesis | met |
| Coverage (lines, branches) | 90%, 90% | partition 99.6%, 99.6%; top 99.4%, 99.3% | `make signoff-function` | met |
| Mutants (partition bench) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | R8 sign-off | met |
| Mutants (top bench) | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `make signoff-function` | met, no margin |
| Virus power | reported as a ratio to the sustained run | partition 84.5 mW at virus, 79.3 mW sustained, ratio 1.066; top 700.9 mW at virus, 698.6 mW sustained, ratio 1.003 (`scripts/power_ratio.py`) | R8, T7 | reported |

## Status

Both levels' RTL, benches, constraints and flow are complete, and the RTL is frozen. The partition goes from RTL to GDS with `make ceq_part-gds` (run R8) and is signed off: its whole sign-off run gives SIGNOFF PASS, and its routed cells take 52.6% of the core less the macros. No M5 strap of its grid now runs over a macro's pin column, which removed R7's one short. The top goes from RTL to GDS with `make ceq_top-gds` (run T7, on R8's views): it routes without a marker, and its whole sign-off run passes routing, DRC, LVS, IR drop, crossings, levels (on R8's passing run), grid, placement, power, macros, constraints and every function check (SIGNOFF OPEN: 26 passed, slack, clocks and electrical open under their pending rows). It misses setup by 46.3 ps on a scan input into a partition's scan input and by 23.7 ps from the report merge into the outbound FIFO, hold by 14.1 ps (SS) and 6.8 ps (FF) on a few endpoints, the port skew of the core clock (48.7 ps against 47.2), the clock slew of the outbound FIFO's read registers (69.0 ps against 60 at TT) and slew on 22 pins. A buffer ECO on the extracted routes of the routed top, which held hold at +5 ps before legalisation, did not route in the time that the session had (`runs/top_route_t7.rst`), and is off.

Closed:
- Specification, interface, integration notes, physical plan and design review (`doc/`); RTL freeze with the partition outline 168 x 142.88 um and the die 732 x 333.728 um.
- Reference model and word-length study (`COEF_W` = 12, `doc/wordlength.rst`).
- Both testbenches with coverage and mutants, the X check after reset (`make xcheck`), the unit benches (`make unit`).
- Partition (run R8), signed off: scan (4 chains of 2,399 flops), clock tree, routing with repair, slew and hold repair after the last global route, a routed repair by threshold-voltage swaps for setup and hold, the grid over the end macros (IR drop 0.291%) with V4 bars inside the macros' rails and no M5 strap over a macro's pin column, abstract views (LEF with the M6 band open and the pin nets' band wires in their ports, Liberty one corner a session); utilization 52.6%.
- Scan shift simulation through the partition's four chains on its routed netlist of R8 (4 x 2,399 flops, 64 bits compared a chain, 262 s in Icarus), and through all 40 chains of the routed top with its partitions (Verilator; T7 with R8, 40 chains pass); `scripts/scan_shift.sh`, whose fault target refuses a cut chain.
- Top flow to GDS (run T7) with full scan (40 chains), retiming flops in the channels, FIFOs kept in the spine, global and detailed routes without overflow or marker, the top's mesh and bump feed within the IR share (combined 2.636% at 1.25 times virus power), LVS passing, SLVT share 12.8% over the chip.

Open (the sign-off items among them are rows of `signoff/pending`):
- Top setup (T7, sign-off): -46.3 ps at SS from `scan_in[12]` into `u_part3`'s scan input, whose top wire runs unbuffered with 883 ps of slew at the partition pin; -23.7 ps from the report merge's head registers into the outbound FIFO's write data.
- Top hold (T7, sign-off): -14.1 ps at SS from `scan_in[33]` into a report-merge scan input; -6.8 ps at FF in the edge pipeline's FFT stages and scan hops, and on two MAC output scan hops. Hold reads about 30 ps worse on the extracted routes than on the global routes it is repaired on (T5 to T7 alike).
- Top clocks (T7, sign-off): port skew of the core clock 48.1 ps at SS on 1 of 602 port registers and 48.7 ps at FF on 8, against 47.2; clock slew 69.0 ps against 60 at TT on 28 clock pins of the outbound FIFO's read registers (fabric clock).
- Slew on 22 pins at SS (T7, sign-off), worst 368 ps at `_31663_` against 320.
- The partition's timing views, written by OpenROAD's `write_timing_model`, carry no max_transition on any pin, so the top's slew check does not judge the partition inputs: `u_part3`'s `scan_in[0]` reads 883 ps of slew on T7.
- Clock skew across the hierarchy 112.4 ps at SS against 100 (`make clock-skew`): the top's registers stand 30 ps over the partitions' on the mean after the tree stage (18 ps on T6), most likely because the 1,811 port registers found from the timed paths take their own delay buffer there (not measured apart).
- The buffer ECO of the top's final stage: on T7 its detailed route stopped on DRT-1231 and its retry still had about 1,050 markers in its second pass after 38 minutes.
- Flat timing (`make flat-timing`, T7 with R8) fails: setup -137.1 ps at func SS from the top's `cfg_addr_part[15]` register into `u_part3` and `u_part7`, with 494 ps on the net across the partition pin, which sign-off's top run does not show on the partition views; hold -9.6 ps (func SS), -17.4 ps (func FF), -49.4 ps (shift SS, the scan input above) and -17.9 ps (shift FF). It now leaves out the scan flops' scan-input checks in the functional mode where the case analysis holds the scan enable at 0.
- The crossing buses run in the strips beside the partitions rather than in the M6 band; hold repair adds about 10,600 buffers at the top.
- The virus run draws only a few percent more than the sustained run at both levels, because both drive every channel at the full rate and the macros' planned minimum power is a fixed part of both; the virus load may not bound the grid as the plan meant.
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

`make signoff` builds both levels from the sources to GDS, runs the command at each level, then the project's own checks (power ratio, combined IR drop, scan shift, X check, flat timing, skew, utilization and SLVT share), each with the fault run that it must refuse. It takes hours and runs outside CI.
