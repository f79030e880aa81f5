=====================================================
Partition M6 bands free of the partition's straps
=====================================================

1 Cause
=======

Run R12 kept 745 of the partition's 2,233 M6 tracks for the top, in two
bands, but the partition's M6 power straps crossed both of them: six
pairs at the bank pitch in the upper band and five at the logic pitch in
the lower. A pair and the spacing of a wide wire on each side take 13 or
14 tracks, so only about 600 band tracks were left for the top, 27% of
the grid. The floorplan check counted the tracks that the bands cover,
straps included, and passed. The new count, applied to the placed
partition with R12's grid, reads:

::

    m6_signal_keepout   745 tracks, 64.7..78.1, 108.6..142.9 um  bands across, one over the banks  pass
    m6_tracks_for_top   600 free (143/209, 457/536)              745 of 2233 tracks free           FAIL

2 Change
========

The bands keep their geometry, because the top's buses use the upper
band. No M6 strap now lies in a band or within 0.072 um of one (commit
ba7c274). The M5 straps and the banks' own M4 connection are as before,
so only M5 carries the supply across a band. The floorplan's own supply
check found every supply pin connected and both nets in one piece
(PSM-0040 for VDD and VSS).

The first grid only dropped the straps inside the bands. It left M5 runs
of 15.5 um across the lower band and 36.9 um from the last bank strap to
the north end of the bank row, and the estimated drop rose from 0.29% to
0.40% on each rail. The present grid puts a pair of straps against each
band edge inside the core and drops a regular pair within half its pitch
of one, which shortens the runs to 13.5 and 33.2 um. The partition keeps
35 strap pairs, its M6 power pins, where it had 44, and every one of
them spans the core, so the top's M7 straps still land on them.

The drops below are OpenROAD's grid analysis, fed at the M6 pins as the
sign-off command feeds it, with each instance's virus power taken by name
from R13's sign-off run. The first three rows share the placement of
R13's sources (77 of 87.6 mW matched), and the last is this run's own
placement (76.8 mW matched). They compare grids and are estimates, not
sign-off figures. Scaled to the whole 87.6 mW, this run's placement reads
about 0.41% on each rail against the partition's 0.48%.

============================================ =============== ===============
Grid and placement                           VDD             VSS
============================================ =============== ===============
Straps through the bands (R12), R13's cells  2.01 mV, 0.29%  1.39 mV, 0.20%
Straps out of the bands, R13's cells         2.80 mV, 0.40%  2.83 mV, 0.40%
Pair at each band edge, R13's cells          2.37 mV, 0.34%  2.40 mV, 0.34%
Pair at each band edge, this run (R14a)      2.52 mV, 0.36%  2.54 mV, 0.36%
============================================ =============== ===============

The worst cells are now the clock gates of banks 0 and 1 at the north
end of their pin channel (x 19.7 and 23.8 um, y 141 um), at the far end
of the M5 run over the bank row.

The check now counts, for each band, the tracks on which a minimum-width
wire keeps its spacing from every M6 shape of the partition across the
die (straps and their vias, hard blockages, macros), each track once, and
requires 745. The FFT and LDPC pins do not take their tracks, because the
top's wires end on them. A further item requires at least two M6 supply
pins across the core on each net, so that the top can join the grid. The
fault run damages copies of the placed database and must see the check
refuse each:

::

    lower M6 band taken out
    m6_tracks_for_top   536 free (536/536)                       745 of 2233 tracks free           FAIL
    check_floorplan refused the M6 keep-out cut to the upper band, as it must
    VDD strap put back at y 125.728 um
    m6_tracks_for_top   737 free (209/209, 528/536)              745 of 2233 tracks free           FAIL
    check_floorplan refused the M6 strap in the upper band, as it must

3 Result
========

Run R14a took the frozen RTL of 9781081 through synthesis, the floorplan,
placement, scan, the clock tree and the global route stage at 4 threads.
The placed partition reads 44.7% utilization, and the floorplan check
passed:

::

    m6_tracks_for_top   745 free (209/209, 536/536)              745 of 2233 tracks free           pass
    m6_supply_pins      VDD 35, VSS 35                           2 straps across the core each     pass

The first global route, before the stage's repair, had no overflow, and
M6 usage stayed as it was on R12:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              434656         97424           22.41%             0 /  0 /  0
    M5              462842         50296           10.87%             0 /  0 /  0
    M6              228266         31237           13.68%             0 /  0 /  0
    Total          2084678        580812           27.86%             0 /  0 /  0

The routes after the stage's repair finished without congestion as well.
After the repair the stage reads setup -19.4 ps at SS (TNS -104.8 ps,
worst path from ``u_state.capture[267]`` to ``u_phase_loop.cosine_q[4]``),
hold +24.4 ps at SS and +6.2 ps at FF, and one slew violation. Setup is
21 ps below R12's. The cause was not found: the synthesized netlist has
53,450 cells against R12's 53,437, so the two runs do not place the same
netlist, and no run of the present netlist with R12's grid was made to
separate the grid's share from the netlist's.

The following table sets R14a against R12, whose figures are from
``part_m6_band.rst``.

============================ ============== ==============
Figure                       R12            R14a
============================ ============== ==============
M6 tracks free for the top   600            745
M6 strap pairs (power pins)  44             35
Global-route overflow        0              0
M4 usage                     22.3%          22.4%
M6 usage                     13.8%          13.7%
Setup after global route     +1.4 ps        -19.4 ps
Hold SS / FF after it        +29.7 / +5.6   +24.4 / +6.2
============================ ============== ==============

4 Not run
=========

Detailed routing, the whole sign-off run and with it the sign-off IR
check were not run, so the drops above are estimates, and the setup miss
at global route stands undiagnosed. The early sign-off run on the placed
partition passed (SIGNOFF PARTIAL, lock, placement, exceptions,
constrained and sdc). The partition's view was not rebuilt
and no top run has taken it. The top's view still closes M6 from each
band edge outward, so a top wire on the lower band's top track
(78.096 um) touches the closed rectangle above it (design review,
row B4), and the top can use 744 of the 745 tracks in its view.
