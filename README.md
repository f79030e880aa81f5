# Parisite-CEQ

Parisite-CEQ is the upstream OFDMA channel estimator and equalizer of a DOCSIS 3.1 headend receiver, built in ASAP7 for a core clock of 1.06 GHz (943 ps). It takes 64 upstream channels of 96 MHz from eight FFT engines, forms least-squares estimates at the minislot pilots, interpolates them within each grant, inverts them, equalizes, tracks the residual phase with a decision-directed loop on data up to 4096-QAM, and hands the equalized subcarriers to eight LDPC decoders. The chip is one top level, `ceq_top`, with eight instances of the hardened partition `ceq_part` (13 SRAM macros each, 104 in all) in two rows of four around a spine.

![Routed partition](runs/ceq_part_final.png)

The picture shows the routed partition of run R6: the eight state banks in mirrored pairs along the north edge under the top's M6 band, the maps and delay line in the south-west corner and the burst contexts in the south-east corner. The top's floorplan, with the eight partitions in two rows around the spine, is in `runs/ceq_top_floorplan.png` (an earlier, taller outline). The design is not signed off: the partition passes its whole sign-off run (run R6) but misses the project's utilization target by 0.7 points, and the routed top misses most of its checks. The routed top is in `runs/ceq_top_final.png`.

The RTL is frozen at commit 886f067 (specification, section 12).

## Targets and measured results

The table gives each target of the requirements against the latest measured figure and the run that made it (`runs/README.rst`). R6 is the partition built by `make ceq_part-gds` on RTL 886f067 with the partition flow of the commit that added `runs/part_signoff_r6.rst`, and its figures are from one whole `signoff run signoff/ceq_part.toml -j 8 --record` on it (SIGNOFF PASS). R3 is the partition of the flow of commit 2faf1a4 (`runs/part_signoff_r3.rst`), whose views the top runs T2 and T3 read. T2 is the top on R3's views, through its clock tree (`runs/top_first_pass.rst`). T3 is the top on R3's views routed to GDS with the flow of commit 773b98c and the groute and route changes after it, and its figures are from a `signoff run signoff/ceq_top.toml` on it that had not finished its routing, drc and levels checks when they were taken (`runs/top_route_t3.rst`). The function figures are from `make signoff-function` on commit f562bb0.

| Target | Value | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | partition +3.3 ps (sign-off, extracted); top -1,034.7 ps (sign-off, extracted), -1,641 ps in flat timing | R6, T3 | partition met, top missed |
| Hold at SS and FF | slack >= 0 | partition +29.3 ps SS, +9.3 ps FF (sign-off); top -225.6 ps SS, -209.4 ps FF on FIFO scan paths (sign-off) | R6, T3 | partition met, top missed |
| Partition utilization | 53% | 53.7% after routing (8,698.6 um2 of cells on 16,211.9 um2 of core less macros, 2,521 of them hold buffers of a 15 ps margin); sign-off's `utilisation_pct` 67.8% | R6 (`make utilization`) | missed |
| SLVT cells | at most 32% | partition 13.4% of its routed cells; whole chip not counted (no routed top) | R3 | partition met |
| Clock skew | 80 ps partition, 100 ps hierarchy | partition 44.4 ps (sign-off `clock_skew_ns`, R6); 24.2 ps in each partition instance and 88.7 ps SS, 91.3 ps FF across the hierarchy (`make clock-skew` on T3 with R3) | R6, T3 | met |
| Static IR, partition | 0.48% per rail at virus power (0.6% at 1.25 x) | 0.301% VDD, 0.275% VSS, at the contexts' write clock gates | R6 | met |
| Static IR, top and combined | 1.92% top, 3% combined at 1.25 x | not measured: the top's bench does not build on its final netlist (scan_out loop) | T3 | open |
| Throughput | `bench_channel_msps` at least 102.4 | 102.4 (sustained run, both levels) | sign-off bench | met |
| DRC, LVS (partition) | clean | 0 router violations, drc clean, lvs clean | R6 | met |
| DRC, LVS (top) | clean | 754 router markers left; lvs 2 shorts; drc not finished | T3 | missed |
| Size | about 26,000 cells a partition, 14,000 top | 53,284 a partition, 21,919 top (448,191 in all, planned 222,000) | synthesis | off plan, recorded |
| Macros | 104 SRAMs | 13 a partition, 104 in all | synthesis | met |
| Coverage (lines, branches) | 90%, 90% | partition 99.6%, 99.6%; top 99.4%, 99.3% | `make signoff-function` | met |
| Mutants (partition bench) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | R6 sign-off | met |
| Mutants (top bench) | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `make signoff-function` | met, no margin |
| Virus power | reported as a ratio to the sustained run | partition 84.4 mW at virus, 79.2 mW sustained, ratio 1.066 (`scripts/power_ratio.py`); top not run | R3 | partition reported, top open |

## Status

Both levels' RTL, benches, constraints and flow are complete, and the RTL is frozen. The partition goes from RTL to GDS with `make ceq_part-gds`, and its whole sign-off run passes (run R6, figures in `runs/signoff.csv`). Its routed cells take 53.7% of the core less the macros, against the specification's 53%, because its hold repair at global route keeps a 15 ps margin. The top goes from RTL to GDS with `make ceq_top-gds` (run T3): its global route converges once M7 and the partitions' M6 band are open to it, and the detailed router leaves 754 markers. Its sign-off run fails on scan_out loops made by its placement stage, on 1.0 ns of setup on the LDPC buses, whose repeaters and wires leave the band, and on hold of FIFO scan paths.

Closed:
- Specification, interface, integration notes, physical plan and design review (`doc/`); RTL freeze with the partition outline 168 x 142.88 um and the die 732 x 333.728 um.
- Reference model and word-length study (`COEF_W` = 12, `doc/wordlength.rst`).
- Both testbenches with coverage and mutants, the X check after reset (`make xcheck`), the unit benches (`make unit`).
- Partition flow to GDS and its whole sign-off run (R6): scan (4 chains of 2,399 flops), clock tree, routing with repair, slew and hold repair after the last global route, a routed repair by threshold-voltage swaps, the grid over the end macros (IR drop 0.301%), abstract views (LEF with the M6 band open and the pin nets' band wires in their ports, Liberty one corner a session).
- Scan shift simulation through the partition's four chains on its routed netlist of R3 (4 x 2,399 flops, 5 minutes in Icarus; `scripts/scan_shift.sh`, whose fault target refuses a cut chain).

Open (the sign-off items among them are rows of `signoff/pending`):
- Partition: utilization 53.7% against 53% (2,521 hold buffers from the 15 ps hold margin at global route; an ECO on the routed database for the last hold misses would cost less). The outer banks leave 0.16 and 0.13 um to the core's edge, where a repair buffer can be legalized onto a macro; the flow holds those nets instead.
- Top (run T3): scan_out loops and double drivers from the placement stage's scan-output buffers; setup -1.0 ns on the LDPC buses across the partitions; hold -226 ps on FIFO scan paths; 754 router markers (720 eolKeepOut at the partitions' LDPC pins, whose own wires the view shows as obstructions of no net); 2 shorts; port skew and clock slew of the FIFO entry clocks; 15 unlisted FIFO crossings; hold repair adds about 11,000 buffers.
- Flat timing ran on T3 and R3 and fails (setup -1,641 ps, hold -225.6 ps at SS); the whole-chip SLVT share, combined IR drop, the top's scan shift and the top's power ratio were not run on T3.
- The virus run draws only 6.6% more than the sustained run at the partition, because both drive every channel at the full rate and the macros' planned minimum power is a fixed part of both; the virus load may not bound the grid as the plan meant.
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
