# Parisite-CEQ

Parisite-CEQ is the upstream OFDMA channel estimator and equalizer of a DOCSIS 3.1 headend receiver, built in ASAP7 for a core clock of 1.06 GHz (943 ps). It takes 64 upstream channels of 96 MHz from eight FFT engines, forms least-squares estimates at the minislot pilots, interpolates them within each grant, inverts them, equalizes, tracks the residual phase with a decision-directed loop on data up to 4096-QAM, and hands the equalized subcarriers to eight LDPC decoders. The chip is one top level, `ceq_top`, with eight instances of the hardened partition `ceq_part` (13 SRAM macros each, 104 in all) in two rows of four around a spine.

![Routed partition](runs/ceq_part_final.png)

The picture shows the routed partition of run R6: the eight state banks in mirrored pairs along the north edge under the top's M6 band, the maps and delay line in the south-west corner and the burst contexts in the south-east corner (R7 has the same floorplan). The top's floorplan, with the eight partitions in two rows around the spine, is in `runs/ceq_top_floorplan.png` (an earlier, taller outline), and the routed top of run T6 in `runs/ceq_top_final.png`. The design is not signed off. The partition (run R7) meets its utilization target and fails its whole sign-off run only on one M4 short into a bank macro's pin. The routed top (run T6, on R7's views) routes without a marker and passes LVS; it still misses slack by a few picoseconds (setup 5.9 ps, hold 13.5 ps), port skew, clock slew, 12 slew pins, and it fails the levels check because the partition does.

The RTL is frozen at commit 886f067 (specification, section 12).

## Targets and measured results

The table gives each target of the requirements against the latest measured figure and the run that made it (`runs/README.rst`). R7 is the partition built by `make ceq_part-gds` at 8 threads on RTL 886f067 with the partition flow of commit dabf7cf, and its figures are from one whole `signoff run signoff/ceq_part.toml -j 6 --record` on it (`runs/part_signoff_r7.rst`). R6 is the partition of the flow of the commit that added `runs/part_signoff_r6.rst`, which passed its whole sign-off run. T6 is the top on R7's views, built by `make ceq_top-gds` at 8 threads with the top flow of commit 4b377bf and the final stage of the commit that added `runs/top_route_t6.rst` (the hold-buffer ECO off), and its figures are from one whole `signoff run signoff/ceq_top.toml -j 14 --record` on it, a second run of the crossings check with that commit's sign-off configuration, and the project's checks on its final views (`runs/top_route_t6.rst`). T5 is the top on R6's views (`runs/top_route_t5.rst`). The function figures are from `make signoff-function` on commit f562bb0.

| Target | Value | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | partition +6.8 ps (sign-off, extracted); top -5.9 ps (sign-off, extracted, 4 endpoints from fft5_data into their first retiming flop), -124.4 ps in flat timing (a scan input into a partition's scan input, which flat timing times in functional mode) | R7, T6 | partition met, top missed |
| Hold at SS and FF | slack >= 0 | partition +15.8 ps SS, +4.0 ps FF (sign-off); top -13.5 ps SS (4 endpoints, report merge), -12.3 ps FF (19 endpoints, edge pipeline scan hops) (sign-off), -25.2 ps in flat timing | R7, T6 | partition met, top missed |
| Partition utilization | 53% | 52.6% after routing (`make utilization`); sign-off's `utilisation_pct` 67.1% | R7 | met |
| SLVT cells | at most 32% | partition 13.4%, top's own cells 5.2%, chip 12.8% (`make slvt-share`) | R7, T6 | met |
| Clock skew | 80 ps partition, 100 ps hierarchy | 47.6 ps in each partition instance, and 92.2 ps SS, 69.3 ps FF across the hierarchy (`make clock-skew`) | R7, T6 | met |
| Static IR, partition | 0.48% per rail at virus power (0.6% at 1.25 x) | 0.301% VDD, 0.275% VSS, at the contexts' write clock gates | R7 | met |
| Static IR, top and combined | 1.92% top, 3% combined at 1.25 x | top 1.71% VDD, 1.82% VSS (sign-off); combined 2.615% at 1.25 x (u_part5, VSS: 1.817% top, 0.275% partition; `make combined-ir`) | T6 with R7 | met |
| Throughput | `bench_channel_msps` at least 102.4 | 102.4 (sustained run, both levels) | sign-off bench | met |
| DRC, LVS (partition) | clean | 1 M4 short of one net into a bank macro's pin (routing and lvs fail); DRC deck passes on its 51 sampled windows, and the M4.W.3 shapes that T5 found in the partitions are gone | R7 | missed |
| DRC, LVS (top) | clean | 0 router markers; DRC deck passes on its 504 sampled windows; LVS passes; the routing check passes | T6 | met |
| Size | about 26,000 cells a partition, 14,000 top | 53,284 a partition, 21,919 top (448,191 in all, planned 222,000) | synthesis | off plan, recorded |
| Macros | 104 SRAMs | 13 a partition, 104 in all | synthesis | met |
| Coverage (lines, branches) | 90%, 90% | partition 99.6%, 99.6%; top 99.4%, 99.3% | `make signoff-function` | met |
| Mutants (partition bench) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | R6 sign-off | met |
| Mutants (top bench) | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `make signoff-function` | met, no margin |
| Virus power | reported as a ratio to the sustained run | partition 84.4 mW at virus, 79.2 mW sustained, ratio 1.066; top 699.4 mW at virus, 697.2 mW sustained, ratio 1.003 (`scripts/power_ratio.py`) | R7, T6 | reported |

## Status

Both levels' RTL, benches, constraints and flow are complete, and the RTL is frozen. The partition goes from RTL to GDS with `make ceq_part-gds` (run R7): its routed cells take 52.6% of the core less the macros, and its whole sign-off run passes every check but routing and LVS, which fail on one M4 short of a repeater's net into a bank macro's pin that the router left and a second route of that net did not mend. The top goes from RTL to GDS with `make ceq_top-gds` (run T6, on R7's views): its new M8 and M9 mesh holds the top's drop to 1.82%, its rail stacks with two cuts a layer let detailed routing finish without a marker, and its whole sign-off run passes routing, DRC, LVS, IR drop, crossings (on a second run with this configuration), grid, placement, power, constraints and every function check. It misses setup by 5.9 ps and hold by 13.5 ps (SS) and 12.3 ps (FF) on a few endpoints, the port skew of the core clock (57.6 ps against 47.2), the clock slew of the outbound FIFO's read registers (109 ps against 60 at TT), and slew on 12 pins.

Closed:
- Specification, interface, integration notes, physical plan and design review (`doc/`); RTL freeze with the partition outline 168 x 142.88 um and the die 732 x 333.728 um.
- Reference model and word-length study (`COEF_W` = 12, `doc/wordlength.rst`).
- Both testbenches with coverage and mutants, the X check after reset (`make xcheck`), the unit benches (`make unit`).
- Partition flow to GDS (R7): scan (4 chains of 2,399 flops), clock tree, routing with repair, slew and hold repair after the last global route, a routed repair by threshold-voltage swaps for setup and hold, the grid over the end macros (IR drop 0.301%) with V4 bars inside the macros' rails, abstract views (LEF with the M6 band open and the pin nets' band wires in their ports, Liberty one corner a session); utilization 52.6%.
- Scan shift simulation through the partition's four chains on its routed netlist of R7 (4 x 2,399 flops, 64 bits compared a chain, 4 minutes in Icarus), and through all 40 chains of the routed top T6 with its R7 partitions (Verilator); `scripts/scan_shift.sh`, whose fault target refuses a cut chain.
- Top flow to GDS (run T6) with full scan (40 chains), retiming flops in the channels, FIFOs kept in the spine, global and detailed routes without overflow or marker, the top's mesh and bump feed within the IR share, and the whole sign-off run recorded; SLVT share 12.8% over the chip; clock skew within 100 ps across the hierarchy.

Open (the sign-off items among them are rows of `signoff/pending`):
- Partition (R7): one M4 short of `net2947` into the `wd_in[50]` pin of bank 7's macro. A second detailed route of the marked nets with a 3 um reach left three markers, and with a 6 um reach nine; R7's timing views changed slightly with the first of those reroutes, so a further one calls for a new top run.
- Top (run T6): setup -5.9 ps at SS on four FFT input bits into their first retiming flop; hold -13.5 ps at SS on four report-merge paths and -12.3 ps at FF on 19 scan hops in the edge pipeline (hold reads about 35 ps worse on the extracted routes than on the global routes it is repaired on; the routed repair's flavor swaps took it from -23.3 to -14.5 ps, and the hold-buffer ECO of the final stage is off because a detailed route of the routed top routes the whole block again); port skew of the core clock 57.6 ps against 47.2 on 5 of 602 port registers; clock slew 109 ps against 60 at TT on 55 clock pins of the outbound FIFO's read registers (fabric clock); slew on 12 pins at SS, worst 413 ps into an LDPC retiming flop.
- Flat timing (`make flat-timing`, T6 with R7) fails by up to 25.2 ps of hold (a scan input into a report-merge flop's scan input, and a partition's LDPC output into its first retiming flop at FF) and by 124.4 ps of setup on a scan input into a partition's scan input, which flat timing times in functional mode while sign-off holds the scan enable.
- The crossing buses run in the strips beside the partitions rather than in the M6 band; hold repair adds about 10,600 buffers at the top.
- The virus run draws only a few percent more than the sustained run at both levels, because both drive every channel at the full rate and the macros' planned minimum power is a fixed part of both; the virus load may not bound the grid as the plan meant.
- The design is about twice its planned size at every `COEF_W` from 10 to 14 (`runs/part_size_and_outline.rst`); the virus power of a partition is 84.4 mW, against the plan's 40 mW.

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
