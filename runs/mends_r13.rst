=====================================================
Mended RTL on a new machine: partition R13, top T25
=====================================================

1 Run
=====

The machine that built R12 and T24 was replaced, and with it the build
folder, so T24 never finished. On the new machine ``make signoff
SIGNOFF_RECORD=1 NUM_THREADS=8`` ran on a clean checkout of commit
1ce5ba6 in an empty build folder from 10:04 (UTC, 2026-12-24). It built
the partition (run R13) and the top (run T25) from the sources and ran
the partition's whole sign-off run. The top's final stage stopped
(section 3), so the top's sign-off run and the project's checks that
need the top did not run in it. The final stage was mended (commit
4880095) and run again in the same folder from its routed database.

The partition's inputs are those of R12, but this machine's build
differs from R12 from the detailed route on: the route left no marker
where R12's left two, and the final database is new. Each figure below is
this run's.

2 Partition (run R13)
=====================

The stages from the flow's reports (setup and hold in ps at SS and FF, on
estimates up to global route and on extraction after):

============== ======== ========== =========== ======
Stage          Ended    Setup SS   Hold SS/FF  Slew
============== ======== ========== =========== ======
place          10:08    -133.4     -14.2/-15.4 25
scan           10:12    -143.9     -7.4/-10.2  0
clock          10:14    +0.1       +17.7/+9.9  0
global route   10:18    +1.4       +29.7/+5.6  0
detailed route 10:53    +3.3       +26.4/-2.6  0
final          11:49    +3.3       +27.1/+6.1  0
============== ======== ========== =========== ======

The eco stage's routed repair swapped no cell for setup and 29 to slower
flavors for hold. The final stage found no marker to reroute. The whole
sign-off run (``make build/signoff/ceq_part/report.json
SIGNOFF_RECORD=1``, inside ``make signoff``) and the run with the
release bars (``signoff run signoff/ceq_part.toml --release -j 6 --out
build/signoff/ceq_part_release``) gave:

::

    PASS  ir           drop/VDD 0.28786 % (at most 0.48), drop/VSS 0.23686 %
    PASS  electrical   slew/func/SS: 0 pins over; worst _50031_/A2 0.3129 ns (at most 0.32)
    PASS  clocks       port_skew/func/SS/core_clk 0.011208 ns (at most 0.04715); slew 18.201 ps
    PASS  slack        setup/func/SS 0.003317 ns, u_state.capture[164] to u_state.u_power.s_b
                       hold/func/FF 0.006077 ns, u_interp.lane[2][172] to u_interp.lane[3][172]
    figures: synth_cells=53437 cell_area_um2=8457.9 wire_length_um=3.3881e+05 power_mw=87.577
    SIGNOFF PASS ceq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ceq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

The lock check passed (the checkout stood beside the locked limits).
Mutants 27 of 30 and 18 of 20, coverage 99.6% of lines and 99.6% of
branches.

``make utilization`` read 52.8% (its fault run refused). The partition's
hand-off views, built by make, timed with their hand-off SDC alone
(``scripts/handoff_sdc_check.py --levels ceq_part``):

::

    ceq_part func  SS     +3.3         +3.3         +0.00 +27.1        +27.1        +0.00 40,830    0.00
    ceq_part func  FF     +202.2       +202.2       +0.00 +6.1         +6.1         +0.00 40,830    0.00
    ceq_part shift SS     +7750.5      +7750.5      +0.00 +27.1        +27.1        +0.00 40,830    0.00
    ceq_part shift FF     +7859.2      +7859.2      +0.00 +6.1         +6.1         +0.00 40,830    0.00
    HANDOFF SDC PASS: 6 of 6 cases within 1.0 ps

``make handoff-sdc-check-fault`` was refused: 196 endpoints differ by
over 1.0 ps, the worst at ``map_wdata[0]$_DFF_P_/D`` (127.20 against
137.20 ps).

========================== ========== ==========
Figure                     R12        R13
========================== ========== ==========
Cell area (um2)            8,457.9    8,457.9
Setup SS (ps)              +5.5       +3.3
Hold SS / FF (ps)          +27.4/+6.3 +27.1/+6.1
IR drop VDD / VSS          0.288%/    0.288%/
                           0.238%     0.237%
Worst slew (ps)            307.7      312.9
Virus power (mW)           87.58      87.58
Router markers             0          0
========================== ========== ==========

3 Top (run T25)
===============

The top's stages on R13's views:

============== ======== ========== ========== =========== ======= ========
Stage          Ended    Setup SS   TNS (ps)   Hold SS/FF  Slew    Overflow
============== ======== ========== ========== =========== ======= ========
place          12:05    -149.1     -665.6     +0.1/-21.1  75
scan           12:20    -218.7     -1,249.6   +12.2/-17.2 2
clock          12:29    -28.7      -30.3      +6.1/+7.3   2
global route   12:40    -2.3       -2.7       +11.2/+1.7  4       2
detailed route 13:23    -4.0       -4.0       -16.9/-27.1 8
============== ======== ========== ========== =========== ======= ========

The global route stage's final repair ran without incremental routes, as
commit 491444d does for a block with cells over capacity, and its full
route left two cells over capacity; the detailed router cleared them (0
markers). The final stage then stopped in its buffer ECO:

::

    buffer ECO: 294 new or moved cells, 581 nets routed again
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: final.tcl, 1055 GRT-0232

The stage starts the incremental global router on the routes that the
database holds, and those still carry the two cells over capacity, so
ending the incremental route refuses the block whatever the ECO adds.
Commit 4880095 ends it with ``-allow_congestion``, and routes the block
globally in full, keeping the routed wires, should that still stop; the
detailed router then routes the touched nets. Before the ECO the stage
read setup +9.5 ps and hold +0.3 / -23.1 ps; after it, before
legalisation, +5.2 ps and +5.9 / +5.0 ps.

The final stage of commit 4880095 ran again from T25's routed database
from 14:40. Its incremental route ended without refusal, and the
detailed route of the touched nets (whose first pass covers the whole
block) stopped 90% through its first pass, with 723 markers, on a pin
without an access point:

::

    [ERROR DRT-1231] Pin u_outbound_fifo.g_entry\[14\].entry_q\[26\]$_DFF_P_/SE does not have access point

The stage then routed that pin's net again in the same session
(``reroute_block``). That retry counted the first attempt's 723 markers
with its own: 734 at 10% of its first pass, where the first attempt had
had 11, 1,508 at its end, then 775, 777 and 723, and nine more passes
that took no time and left 723. The session was stopped when the
machine's session ended, before the stage wrote a database.

Commit d5a2a8b saves the ECO's database (``final_eco.odb``) before the
detailed route, and runs the route, filler and views in new sessions of
the same script from it, up to three, each with the nets of the pins
that the attempts before named unrouted. Run again from 16:11, the first
session stopped on the same pin at the same point, and the second,
with that net unrouted, went from 785 markers after its first pass to
52, 54, 2, 2 and 0 (log ``final.log``, ``router markers after the buffer
ECO: 0``). The 723 of the first run were therefore the first attempt's,
counted again.

That database read setup -56.7 ps at SS (TNS -90.3 ps) on the fabric
clock, hold +5.7 / +3.9 ps, on three paths from ``mac_out_tready`` into
``mac_out_tdata[6]``, ``[4]`` and ``[5]``:

::

    hold13268, hold13007, hold13269 (BUFx2 R)        75 ps before input341
    input341 (BUFx2 R, 20.2 fF, 169 ps slew)         60.9 ps
    hold13270, hold13008 (BUFx2 R)                   166 ps
    NOR2, NOR2, AND3, AO21 (R), 6 BUFx4f (L)         about 530 ps
    slack                                            -56.7 ps

The buffer ECO had read +5.2 ps after its hold repair: the 286 hold
buffers' nets had no parasitics in the session, which timed on the
routed database's extraction. Commit fc79038 adds a step after the
route's extraction: each path below 10 ps, with the shift of the ports'
reference register as sign-off chooses it on the extraction (+14.9 ps
for the fabric clock, +0.9 ps for the core clock), takes SLVT on its LVT
and RVT cells one at a time, and a swap that takes the worst hold below
the lower of its value and 2 ps is undone. A trial of the step on the
database above (outside ``make``, 4 threads) and the stage of commit
fc79038 run from 17:57 gave the same result: 32 cells to SLVT (17
``BUFx4f`` repeaters, 8 gates, 6 hold buffers and ``input341``), none
undone, setup +11.7 ps on the core clock, hold +5.7 / +3.9 ps, 0
markers; in the trial the fabric clock's worst then read +185.9 ps. The first route session stopped on the
same pin again, as the stage is repeatable at 8 threads.

================ ======== ========== ========== =========== ======= ========
Stage            Ended    Setup SS   TNS (ps)   Hold SS/FF  Slew    Markers
================ ======== ========== ========== =========== ======= ========
final (d5a2a8b)  17:13    -56.7      -90.3      +5.7/+3.9   1       0
final (fc79038)  18:39    +11.7      0          +5.7/+3.9   1       0
================ ======== ========== ========== =========== ======= ========

The whole sign-off run of that database (``make signoff
SIGNOFF_RECORD=1 NUM_THREADS=8`` from 18:45, top run at ``-j 12``, 7,717
s) ended in SIGNOFF FAIL, 24 checks passed, with setup +13.9 ps and hold
+3.9 ps, the IR check, timing, parasitics, exceptions, SDC and crossings
passed, and these failed:

::

    FAIL  lvs          gds/wires: 2 wires, vias or pins of the database are missing from the GDS:
                       on M2 at 372.216 169.137 um, on M2 at 467.976 175.995 um
    FAIL  electrical   slew/func/SS, slew/shift/SS: 1 pins over; worst wire2674/A 0.3229 ns (at most 0.32)
    FAIL  drc          gds/wires (as lvs); M2.S.6 234, M3.S.6 2233, M4.S.2 2, V1.M2.EN.2 28468, V1.S.3 4
    FAIL  clocks       slew/func/TT, slew/shift/TT: 75.979 ps (at most 60),
                       mac_out_tdata[47]$_SDFFCE_PP0P_/CLK; 43 of 7537 pins over
    FAIL  routing      Corner_Spacing M2 to M6 5,551; Min_Area M2 25,386, M3 1,924, M4 1,965,
                       M5 3,945, M6 34; Lef58EolKeepOut/M4 3; Lef58SpacingEndOfLine/M4 1
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The command wrote the run's figures to ``signoff.csv``, although the run
failed; that change was not kept, so the file holds T23's top figures.

Causes, as far as they were read:

* Routing and DRC: the final stage of commit fc79038 extracted the
  routed database for its setup swaps and saved it after them, so the
  saved database had lost the router's patches (the command's note).
  The minimum-area, corner-spacing and V1 enclosure markers lie where
  the top's own cells are (spine and die edges). The stage now saves the
  database and the netlists before the extraction, writes the swaps to
  ``final_swaps.tcl`` and applies them in a further session to the saved
  database (commit 5722eb3; a trial of that session on a copy of the
  database applied one swap and wrote the database and netlists).
  Whether this clears every DRC and routing
  marker has not been run.
* LVS ``gds/wires``: at both places the database's M2 wire reaches 6 nm
  further than the GDS. The DEF holds the wire as one path
  ``( 467793 175995 ) ( 467970 * ) ( 467973 * 0 )``, whose last segment
  has no extension, and KLayout's DEF reader draws the path with the
  last point's extension, so the first segment loses its end past
  467.973 um. The database has 260 such points, the partition none.
  Commit d0c7c59 streams the top from a copy of the DEF in which each
  such path is split at the corner (``scripts/def_split_paths.py``); a
  GDS streamed from it outside ``make`` holds the M2 pieces at both
  places (467.784 to 467.979 um and 372.096 to 372.219 um, read with
  KLayout). Sign-off has not run on it.
* Electrical: ``wire2674`` is the repeater that ``u_part1/ldpc_data[27]``
  drives through 15.3 fF of wire; it was over the limit before the final
  stage too, where the stage found no stronger flavor for a partition.
  Commit d0c7c59 puts a repeater at the partition's pin of such a net.
  The stage of that commit reached its route (``partition output
  u_part1/ldpc_data[27]: ... repeater eco_part_out_0 at its pin``,
  295 new or moved cells) and was stopped at about 21:00 in its second route
  session, once the patch fault above was found, so it has no result.
* Clock slew at TT, 43 fabric clock pins at the MAC output registers up
  to 76.0 ps: not read yet. The same clock met its slew limit on T23.

A build setting went wrong once during the run. At 14:52, after R13 was
complete, a make of the partition's hand-off views was started at
``NUM_THREADS=2``, which changed the thread count in the partition's
signatures, so make rebuilt its floorplan and placement and started its
scan stage. It was stopped at 15:00. The scan database had not been
rewritten (its sha256 still equals the one that the clock stage's
signature holds), and the databases from the clock stage on, the final
database, its views and the sign-off runs are R13's. The floorplan,
placement and scan stages were then run again at 8 threads. The scan
database that they gave differs from R13's in 42 bytes (same size), so
R13's scan database was copied back from a copy taken at 15:00, and make
then found every later stage of the partition up to date. The floorplan
and placement databases in this build folder are those of the rerun.

4 Not run
=========

No top database of the present flow has been through sign-off: the
final stage with the patch order mended, the partition output repeater
and the split DEF, then the top's whole and release sign-off runs, the
project's checks that need the top (power ratio, combined and
per-instance IR, scan shift through the top, flat timing, skew across
the hierarchy, SLVT share, clock latency), ``make handoff`` and the
top's rows of the hand-off SDC check. ``make signoff`` was stopped at
20:20, after the top's run had started its last checks, so that its
steps would not rebuild the top beside a run of the final stage. The
checks that need only the partition ran inside the earlier ``make
signoff``: macro accesses in the virus window passed (state banks
14.1%, delay line 100%, burst contexts 74.9%) and its fault run was
refused, the X check after reset passed (its fault run was cut off when
that ``make signoff`` was stopped), the scan shift's fault run on the
partition was refused, and the partition's sustained power run for the
power ratio passed its power check.
