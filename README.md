# Parisite-CEQ

Parisite-CEQ is the upstream OFDMA channel estimator and equalizer of a DOCSIS 3.1 headend receiver, built in ASAP7 for a core clock of 1.06 GHz (943 ps). It takes 64 upstream channels of 96 MHz from eight FFT engines, forms least-squares estimates at the minislot pilots, interpolates them within each grant, inverts them, equalizes, tracks the residual phase with a decision-directed loop on data up to 4096-QAM, and hands the equalized subcarriers to eight LDPC decoders. The chip is one top level, `ceq_top`, with eight instances of the hardened partition `ceq_part` (13 SRAM macros each, 104 in all) in two rows of four around a spine.

![Placed partition](runs/ceq_part_place.png)

The picture shows the placed partition: the eight state banks in mirrored pairs along the north edge under the top's M6 band, the maps and delay line at the west end and the burst contexts at the east end. The top's floorplan, with the eight partitions in two rows around the spine, is in `runs/ceq_top_floorplan.png`. The design is not signed off.

## Targets and measured results

The table gives each target of the requirements against the latest measured figure, with the run that made it (`runs/README.rst`). P5 is the partition placed by `make ceq_part-place` at commit 74f6ac6; C1 and R1 are the trial through clock tree and routing of `runs/part_route_trial.rst`, on RTL 164352a. The function figures are from `signoff run --only lock,design,bench,mutants` on the working state of commit 74f6ac6.

| Target | Value | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 5% OCV | WNS >= 0 | +0.9 ps at placement (P5); -1.7 ps at global route after the clock tree (C1, RTL 164352a) | P5, C1 | not signed off |
| Hold at SS and FF | >= 0 | +47.7 ps (SS), +20.0 ps (FF) at global route after hold repair | C1 | not signed off |
| Partition utilization | 53% | 42.0% placed (59.0% by sign-off's `utilisation_pct`); 52.7% at global route (67%) | P5, C1 | not signed off |
| SLVT cells | at most 32% | 13.8% of synthesized cells | P5 synthesis | met at synthesis |
| Clock skew | 80 ps partition, 100 ps hierarchy | 43.1 ps (SS) and 24.3 ps (FF) across the partition's flops at global route; hierarchy not built | C1 | open |
| Static IR at 1.25 x virus | 3% per rail (0.48% partition, 1.92% top at virus power) | not run | | open |
| Throughput | `bench_channel_msps` at least 102.4 | 102.4 (sustained run, both levels) | `signoff --only bench` | met |
| Size | about 26,000 cells a partition, 14,000 top | 53,297 a partition, 21,919 top (448,295 in all, planned 222,000) | P5 and top synthesis | off plan, recorded |
| Macros | 104 SRAMs | 13 a partition, 104 in all | synthesis | met |
| Mutants (partition bench) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `signoff --only mutants` | met |
| Mutants (top bench) | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `signoff --only mutants` | met, no margin |
| DRC, LVS | clean | detailed routing reached 0 violations, database lost at fill; no GDS | R1 | open |


## Status

The trial netlist is complete at full size: both levels' RTL with scan ports, clock gates and memory BIST, the bit-accurate reference model, both testbenches, constraints for both modes, and the flow through placement of the partition and floorplan of the top, with a first trial of the partition through scan, clock tree and routing. Every testbench run passes at both levels, and the placed partition meets setup at SS before the clock tree. The design is not signed off.

Closed:
- Specification, interface, integration notes, physical plan and design review (`doc/`).
- Reference model and word-length study (`COEF_W` = 12, `doc/wordlength.rst`).
- Both testbenches, the X check after reset (`scripts/xcheck.sh`), the unit benches (`make unit`) and the mutant bars of both benches.
- Partition floorplan and placement, held to the floorplan targets by `scripts/check_floorplan.tcl`.
- `signoff run --early` on the placed partition and the synthesized top.

Open (the sign-off items among them are rows of `signoff/pending`):
- The design is about twice its planned size at every `COEF_W` from 10 to 14; the partition outline is 168 x 148.96 um and the die 732 x 345.9 um instead of about 168 x 103 and 732 x 250 (`runs/part_size_and_outline.rst`).
- A routed database and GDS of either level, and with them power, IR drop, DRC, LVS and every sign-off check that needs a routed database. The partition's trial reached zero detailed-routing violations, but the database was lost at filler placement (`runs/part_route_trial.rst`). The top has no clock tree or routing scripts yet.
- Coverage is measured from RTL freeze on, which has not been declared.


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

It installs what it uses and runs `make ci`: scenario generation, `signoff run --only lock,design,bench,mutants` at both levels, the flow of `ceq_part` through global placement, `signoff run --early` on both levels, and the floorplan check.
