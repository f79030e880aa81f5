# Parisite-CEQ

Parisite-CEQ is the upstream OFDMA channel estimator and equalizer of a DOCSIS 3.1 headend receiver, built in ASAP7 for a core clock of 1.06 GHz (943 ps). It takes 64 upstream channels of 96 MHz from eight FFT engines, forms least-squares estimates at the minislot pilots, interpolates them within each grant, inverts them, equalizes, tracks the residual phase with a decision-directed loop on data up to 4096-QAM, and hands the equalized subcarriers to eight LDPC decoders. The chip is one top level, `ceq_top`, with eight instances of the hardened partition `ceq_part` (13 SRAM macros each, 104 in all) in two rows of four around a spine.

![Routed partition](runs/ceq_part_final.png)

The picture shows the routed partition of run R9: the eight state banks in mirrored pairs along the north edge under the top's M6 band, the maps and delay line in the south-west corner and the burst contexts in the south-east corner. The routed top of run T23 is in `runs/ceq_top_final.png`, and the same with its grid hidden and its clock trunk (red) and tree buffers (orange) marked in `runs/ceq_top_clock.png`.

**Commit 785442a is signed off at both levels.** One `make signoff SIGNOFF_RECORD=1 NUM_THREADS=8 CHECK_THREADS=4` on a clean clone of the project in an empty build folder built the top (run T23) from the sources and signed off both levels; the partition (run R10) was built just before by `make build/ceq_part/final.gds NUM_THREADS=8` in the same folder, on commit cf7f723, whose partition sources and flow equal those of 785442a. Each level's whole sign-off run gives SIGNOFF PASS with an empty pending list, each level's run with the release bars (`signoff run --release`) gives SIGNOFF PASS, and every project check and its fault run passed, the skew across the hierarchy among them (`make clock-skew`: 85.2 ps at SS and 62.1 ps at FF, against 100). `make handoff` then built the views of both levels from those databases. The records are in `runs/top_final_t21.rst`.

Release 1.0 (commit 24be907, `runs/release_1_0.rst`) gave SIGNOFF PASS at both levels but missed the skew across the hierarchy at SS (114.2 ps). The flow after it gives a partition's clock pin no balancing chain of its own (0ead46c), balances the top's register trees again on the extraction in the final stage (650425b), reads setup there as sign-off does (8557e58, 1a0ffc0), gives a register that captures from a partition and still misses setup a later clock by slower Vt on the buffers above it, swaps the cells of every path below 5 ps to SLVT, judging a port's path with the reference register that sign-off will choose, and repairs slew 15 ps inside the limit (910d57f, 785442a). The top T15 of 0ead46c failed sign-off on setup (-28.8 ps) and slew (one pin, 322.6 ps) and missed the skew (106.8 ps); the trials on its routed database are in `runs/top_clock_t15.rst` and `runs/top_final_t21.rst`.

The RTL is frozen at commit 886f067 (specification, section 12).

## Targets and measured results

Every figure below is from the run on commit 785442a (`runs/top_final_t21.rst`): R10 and T23 are the partition and the top that it signed off, the sign-off figures are the `signoff` command's whole runs on them (`runs/signoff.csv`), and the rest are the project's checks in the same `make signoff`. The function figures are the same whole runs' bench, coverage and mutant checks.

| Target | Value | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | partition +7.3 ps; top +4.1 ps (sign-off, extracted); flat timing across both levels +9.4 ps (func SS) | R10, T23 | met |
| Hold at SS and FF | slack >= 0 | partition +18.3 ps SS, +6.0 ps FF; top +4.5 ps SS, +4.3 ps FF (sign-off); flat timing +13.1 ps func SS, +4.5 ps shift SS, +4.3 ps func FF, +4.3 ps shift FF | R10, T23 | met |
| Partition utilization | 53% | 52.6% after routing (`make utilization`); sign-off's `utilisation_pct` 67.0% | R10 | met |
| SLVT cells | at most 32% | partition 13.4%, top's own cells 5.2%, chip 12.8% (`make slvt-share`) | R10, T23 | met |
| Clock skew | 80 ps partition, 100 ps hierarchy | at most 42.1 ps in a partition instance over its flops, 47.2 ps with its macros; across the hierarchy 85.2 ps at SS (the top's registers 675.4 to 750.3 ps, the chip's flops and macros 675.3 to 760.5 ps), 62.1 ps at FF (`make clock-skew`); sign-off's own clock check passes (top registers 74.9 ps) | R10, T23 | met |
| Static IR, partition | 0.48% per rail at virus power (0.6% at 1.25 x) | 0.288% VDD, 0.291% VSS (sign-off) | R10 | met |
| Static IR, top and combined | 1.92% top, 3% combined at 1.25 x | top 1.774% VDD, 1.885% VSS (sign-off); combined 2.719% at 1.25 x (u_part5, VSS: 1.885% top, 0.291% partition; `make instance-ir` gives every instance and rail, integration notes, section 7) | T23 with R10 | met |
| Throughput | `bench_channel_msps` at least 102.4 | 102.42 (sustained run, both levels) | sign-off bench | met |
| DRC, LVS (partition) | clean | 0 router markers; routing, DRC deck and LVS pass (sign-off) | R10 | met |
| DRC, LVS (top) | clean | 0 router markers; routing, DRC deck and LVS pass (sign-off) | T23 | met |
| Slew, capacitance, fanout | Liberty limits | partition 0 pins over (worst 308.8 ps against 320); top 0 pins over (worst 304.1 ps) (sign-off) | R10, T23 | met |
| Clock slew, port skew | 60 ps at TT; 47.15 ps core clock | partition 20.9 ps, 14.5 ps; top 35.5 ps, 41.7 ps (sign-off) | R10, T23 | met |
| Size | about 26,000 cells a partition, 14,000 top | 53,284 a partition, 21,597 top in sign-off's count (447,869 in all, planned 222,000) | R10, T23 | off plan, recorded |
| Macros | 104 SRAMs | 13 a partition, 104 in all | synthesis | met |
| Coverage (lines, branches) | 90%, 90% | partition 99.6%, 99.6%; top 99.4%, 99.3% | sign-off, R10 and T23 | met |
| Mutants (partition bench) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off, R10 | met |
| Mutants (top bench) | 26 of 30, 14 of 20 | 27 of 30, 17 of 20, also without the test-mode bench, which a release run does not count; every survivor is reasoned equivalent or caught at the partition (specification, section 11.2) | sign-off, T23 | met |
| Virus power | reported as a ratio to the sustained run | partition 87.60 mW at virus, 79.28 mW sustained, ratio 1.105; chip 726.2 mW at virus, 656.3 mW with each partition at its own sustained run, ratio 1.106 (the top's own cells 1.151) (`make power-ratio`, integration notes, section 8.1) | R10, T23 | reported |
| Macro accesses in the virus window | every macro at its top access rate | state banks 14.1% (ceiling 14.1%), map buffer in use and delay line 100%, map buffer not in use 87.2% (ceiling 91.4% at the MAC's rate), burst contexts 74.9% (ceiling 75%) (`make macro-access`, integration notes, section 8.2) | partition bench | met but for the idle map buffer's 4 points, which the bench's packet gaps cost |

## Status

Both levels' RTL, benches, constraints and flow are complete, the RTL is frozen, and both levels are signed off on commit 785442a, with every target of the table met but the size, which is recorded. The partition goes from RTL to GDS with `make ceq_part-gds` and the top with `make ceq_top-gds`; `make signoff` runs both and every check in about four hours on 15 cores. The runs that led here are in `runs/README.rst`.

Closed:
- Specification, interface, integration notes, physical plan and design review (`doc/`); RTL freeze with the partition outline 168 x 142.88 um and the die 732 x 333.728 um.
- Reference model and word-length study (`COEF_W` = 12, `doc/wordlength.rst`).
- Both testbenches with coverage and mutants, the X check after reset (`make xcheck`), the unit benches (`make unit`). The memory BIST run length is specified and checked at both levels, the report merge order is checked at the top's pins, and every surviving mutant has a test or a written reason (specification, section 11.2).
- Partition (R10): scan (4 chains of 2,399 flops), clock tree, routing with repair, slew and hold repair after the last global route, a routed repair by threshold-voltage swaps, the grid over the end macros, abstract views (LEF with the M6 band open, Liberty one corner a session with the transition and load limits at the pins).
- Top (T23): full scan (40 chains), retiming flops in the channels, FIFOs kept in the spine, the partitions' clock trunk with the top's register trees on its taps and no balancing chain at a partition's pin, global and detailed routes without overflow or marker, and the final stage on the routed database: the top's register trees balanced again on the extraction (13 clock buffers), a later capture clock at the one register from a partition that missed setup (2 clock buffers), SLVT swaps on the one port path below 5 ps, slew repair 15 ps inside the limit (7 long wires split on their routed path, 13 drivers stronger or SLVT), 260 hold buffers, 0 markers.
- Scan shift through the partition's four chains and through all 40 chains of the routed top with its partitions (`scripts/scan_shift.sh`, whose fault target refuses a cut chain); timing across the levels (`make flat-timing`) in both modes at SS and FF; skew per partition with the macro clock pins and across the hierarchy at SS and FF (`make clock-skew`); the clock's insertion delay by segment (`make clock-latency`).
- IR drop per instance and rail at virus power and 1.25 times it (`make instance-ir`, integration notes, section 7); power against the sustained run and the macro access counts (integration notes, section 8).
- Hand-off views of both levels (`make handoff`, integration notes, section 6).

Open (`signoff/pending` is empty, since it takes only the `signoff` command's own checks):
- The margins are thin: setup +4.1 ps at the top (`u_part4/ldpc_valid` into the edge pipeline, a channel crossing on twelve SLVT repeaters that the flow reads at +4.2 ps at global route and -62.7 ps after detailed routing; the final stage's later capture clock closes it), hold +4.3 ps at FF, and port skew 41.7 ps against 47.15. Setup repair with margin for such crossings before detailed routing would fix the crossing at its cause; it was not tried.
- The final stage reads the ports' paths with the reference register that its constraints chose before the clock changes; its setup swaps correct for the shift to sign-off's choice (+14.7 ps for the core clock on T23), but its own setup figure does not, so the stage reports -5.4 ps where sign-off reads +4.1 ps. Its slew figure also counts the output `mac_out_tdata[62]` (357.8 ps behind a BUFx4), which sign-off does not limit.
- The partition's timing views hold one table per output arc, that of the slowest path inside at nominal delay, and leave out the input slew. `write_timing_model` leaves the derates out: an SS view of R9 written with the derates set to 1.0 is identical to the one written under the constraints, so sign-off derates a view's arc once, as flat timing derates the cells. The records of T15 to T18 said that the views carried the late derate twice; that was wrong. Since the faster paths inside are not in the table, the top's own sign-off run reads hold from the partitions too well (on T8, 17 ps on one path). The final stage corrects this for its hold repair only; the same correction in the constraints (run T10) ended with 409 router markers in the routed repair. Flat timing is the reading that holds across the levels, and it passes.
- The present virus case runs the idle map buffer at 87.2% of the cycles, 4 points under the MAC's ceiling of 91.4%, because the partition bench leaves gaps between map packets (integration notes, section 8.2).
- The design is about twice its planned size at every `COEF_W` from 10 to 14 (`runs/part_size_and_outline.rst`); the virus power of a partition is 87.6 mW, against the plan's 40 mW.
- The macros are the kit's abstract memory models: empty GDS cells, typical-only timing used at every corner with a derate, and estimated power, so every figure through a macro is an estimate.
- This machine does not always repeat a run at the same thread count: R10 differs from R9 in three flops' Vt (the routed hold repair made 17 swaps where R9's made 16), with identical views and sign-off figures; it did repeat R9 to the checksum in T15's run, and T23, built at 8 threads, made the same swaps in its final stage as the trial T22 at 3 threads, with the same sign-off figures, though its routed database before that stage differs slightly (its hold at FF read -17.3 ps there against -11.5 ps).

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
