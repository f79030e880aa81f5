# Parisite-CEQ

Parisite-CEQ is the upstream OFDMA channel estimator and equalizer of a DOCSIS 3.1 headend receiver, built in ASAP7 for a core clock of 1.06 GHz (943 ps). It takes 64 upstream channels of 96 MHz from eight FFT engines, forms least-squares estimates at the minislot pilots, interpolates them within each grant, inverts them, equalizes, tracks the residual phase with a decision-directed loop on data up to 4096-QAM, and hands the equalized subcarriers to eight LDPC decoders. The chip is one top level, `ceq_top`, with eight instances of the hardened partition `ceq_part` (13 SRAM macros each, 104 in all) in two rows of four around a spine.

![Routed partition](runs/ceq_part_final.png)

The picture shows the routed partition of run R6: the eight state banks in mirrored pairs along the north edge under the top's M6 band, the maps and delay line in the south-west corner and the burst contexts in the south-east corner. The top's floorplan, with the eight partitions in two rows around the spine, is in `runs/ceq_top_floorplan.png` (an earlier, taller outline), and the routed top of run T5 in `runs/ceq_top_final.png`. The design is not signed off: the partition passes its whole sign-off run (run R6) but misses the project's utilization target by 0.7 points, and the routed top (run T5) still misses routing, DRC, LVS, IR drop, slack by a few picoseconds, clock skew and slew.

The RTL is frozen at commit 886f067 (specification, section 12).

## Targets and measured results

The table gives each target of the requirements against the latest measured figure and the run that made it (`runs/README.rst`). R6 is the partition built by `make ceq_part-gds` on RTL 886f067 with the partition flow of the commit that added `runs/part_signoff_r6.rst`, and its figures are from one whole `signoff run signoff/ceq_part.toml -j 8 --record` on it (SIGNOFF PASS). R3 is the partition of the flow of commit 2faf1a4 (`runs/part_signoff_r3.rst`), whose views the top runs T2 and T3 read. T3 is the top on R3's views routed to GDS (`runs/top_route_t3.rst`). T5 is the top on R6's views, placed to global route at 4 threads and routed to GDS at 8 with the flow of commit 3dcd3c0, and its figures are from one whole `signoff run signoff/ceq_top.toml -j 8 --record` on it, a second pass of the slack, constraint and IR checks with the shift constraints and bump map of the commit that added `runs/top_route_t5.rst`, and the project's checks on its final views (`runs/top_route_t5.rst`). The function figures are from `make signoff-function` on commit f562bb0.

| Target | Value | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | partition +3.3 ps (sign-off, extracted); top -3.2 ps (sign-off, extracted, 4 endpoints), -28.9 ps in flat timing | R6, T5 | partition met, top missed |
| Hold at SS and FF | slack >= 0 | partition +29.3 ps SS, +9.3 ps FF (sign-off); top -23.7 ps SS, -16.2 ps FF on report-merge and scan-input paths (sign-off), -30.1 ps in flat timing | R6, T5 | partition met, top missed |
| Partition utilization | 53% | 53.7% after routing (8,698.6 um2 of cells on 16,211.9 um2 of core less macros, 2,521 of them hold buffers of a 15 ps margin); sign-off's `utilisation_pct` 67.8% | R6 (`make utilization`) | missed |
| SLVT cells | at most 32% | partition 12.9%, top's own cells 5.4%, chip 12.3% (`make slvt-share`) | R6, T5 | met |
| Clock skew | 80 ps partition, 100 ps hierarchy | partition 44.4 ps (sign-off `clock_skew_ns`); 44.4 ps in each partition instance, and 107.2 ps SS, 67.6 ps FF across the hierarchy (`make clock-skew`) | R6, T5 | partition met, hierarchy missed at SS |
| Static IR, partition | 0.48% per rail at virus power (0.6% at 1.25 x) | 0.301% VDD, 0.275% VSS, at the contexts' write clock gates | R6 | met |
| Static IR, top and combined | 1.92% top, 3% combined at 1.25 x | top 3.364% VDD, 3.347% VSS; combined 4.552% at 1.25 x (u_part0, VDD; `make combined-ir` on the second pass) | T5 | missed |
| Throughput | `bench_channel_msps` at least 102.4 | 102.4 (sustained run, both levels) | sign-off bench | met |
| DRC, LVS (partition) | clean | 0 router violations, drc clean, lvs clean | R6 | met |
| DRC, LVS (top) | clean | 88 router markers (M3 shorts to the rails in the spine); drc 5,826 M4.W.3 markers; lvs 2 shorts | T5 | missed |
| Size | about 26,000 cells a partition, 14,000 top | 53,284 a partition, 21,919 top (448,191 in all, planned 222,000) | synthesis | off plan, recorded |
| Macros | 104 SRAMs | 13 a partition, 104 in all | synthesis | met |
| Coverage (lines, branches) | 90%, 90% | partition 99.6%, 99.6%; top 99.4%, 99.3% | `make signoff-function` | met |
| Mutants (partition bench) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | R6 sign-off | met |
| Mutants (top bench) | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `make signoff-function` | met, no margin |
| Virus power | reported as a ratio to the sustained run | partition 84.8 mW at virus, 79.6 mW sustained, ratio 1.066; top 702.5 mW at virus, 700.3 mW sustained, ratio 1.003 (`scripts/power_ratio.py`) | R6, T5 | reported |

## Status

Both levels' RTL, benches, constraints and flow are complete, and the RTL is frozen. The partition goes from RTL to GDS with `make ceq_part-gds`, and its whole sign-off run passes (run R6, figures in `runs/signoff.csv`). Its routed cells take 53.7% of the core less the macros, against the specification's 53%, because its hold repair at global route keeps a 15 ps margin. The top goes from RTL to GDS with `make ceq_top-gds` (run T5): its retiming flops stand in the channels, the MAC FIFOs in the spine, and its global routes finish without overflow. In its whole sign-off run every item of structure, equivalence, gate simulation, power, crossings, grid and placement passes (the first four reported FAIL only because their pending rows no longer covered anything; the rows are removed), and the run misses setup by 3.2 ps and hold by 23.7 ps, routing and LVS on M3 shorts to the rails in the spine centre, DRC on an M4 width rule, IR drop on the top's mesh (3.36% against 1.92%), clock skew and slew by a few tens of picoseconds, and slew on 21 pins.

Closed:
- Specification, interface, integration notes, physical plan and design review (`doc/`); RTL freeze with the partition outline 168 x 142.88 um and the die 732 x 333.728 um.
- Reference model and word-length study (`COEF_W` = 12, `doc/wordlength.rst`).
- Both testbenches with coverage and mutants, the X check after reset (`make xcheck`), the unit benches (`make unit`).
- Partition flow to GDS and its whole sign-off run (R6): scan (4 chains of 2,399 flops), clock tree, routing with repair, slew and hold repair after the last global route, a routed repair by threshold-voltage swaps, the grid over the end macros (IR drop 0.301%), abstract views (LEF with the M6 band open and the pin nets' band wires in their ports, Liberty one corner a session).
- Scan shift simulation through the partition's four chains on its routed netlist of R6 (4 x 2,399 flops, 64 bits compared a chain, 4 minutes in Icarus), and through all 40 chains of the routed top T5 with its partitions (Verilator); `scripts/scan_shift.sh`, whose fault target refuses a cut chain.
- Top flow to GDS (run T5) with full scan (40 chains), retiming flops in the channels, FIFOs kept in the spine, global routes without overflow, and the whole sign-off run recorded; SLVT share 12.3% over the chip; power ratio at both levels.

Open (the sign-off items among them are rows of `signoff/pending`):
- Partition: utilization 53.7% against 53% (2,521 hold buffers from the 15 ps hold margin at global route; an ECO on the routed database for the last hold misses would cost less). The outer banks leave 0.16 and 0.13 um to the core's edge, where a repair buffer can be legalized onto a macro; the flow holds those nets instead.
- Top (run T5): 88 router markers and 2 LVS shorts, M3 against the rails in the spine centre; 5,826 DRC markers of M4.W.3 in the top's own shapes; IR drop 3.36% against 1.92% on both rails and 4.55% combined at 1.25 times against 3%; setup -3.2 ps and hold -23.7 ps at SS; core clock port skew 58.1 ps against 47.2 and clock slew 80.8 ps against 60; 21 slew pins; the crossing buses run in the strips beside the partitions rather than in the M6 band; hold repair adds about 10,800 buffers.
- Flat timing (`make flat-timing`, T5 with R6) fails by up to 30 ps of hold and 29 ps of setup on scan-input and report-merge paths; skew across the hierarchy is 107.2 ps at SS.
- The virus run draws only 6.6% more than the sustained run at the partition and 0.3% more at the top, because both drive every channel at the full rate and the macros' planned minimum power is a fixed part of both; the virus load may not bound the grid as the plan meant.
- The design is about twice its planned size at every `COEF_W` from 10 to 14 (`runs/part_size_and_outline.rst`); the virus power of a partition is 84.8 mW, against the plan's 40 mW.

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
