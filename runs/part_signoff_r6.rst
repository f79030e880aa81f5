=====================================================
Partition runs R4 to R6: grid over the end macros
=====================================================

1 Causes on R3
==============

Run R3 failed two sign-off checks. The IR drop peaked at 0.714% (VDD) and
0.658% (VSS) at the delay line's macro in the south-west corner, where
the M4 rails of the maps, the delay line and the contexts reached the
M5 straps of the logic pitch (0.12 um at 2.7 um) through two cuts each.
Slew missed on 74 pins, on nets that repair had buffered before the
second full global route moved their wires, and two inputs (fft_data[31]
and fft_valid) had lost their buffers to the unbuffer move of setup
repair.

2 Changes
=========

- The maps, the delay line and the contexts take a grid of their own:
  M5 straps 0.216 um wide at 1.35 um over the macros and their halo, one
  V4 bar deep into each M4 rail and three V5 bars wide into M6. The
  longest rail run to a strap halves to 0.675 um.
- Every input reaches logic through a buffer. Inputs that hold repair
  did not buffer get one at global route, and the port buffers are held
  during setup repair.
- After the last global route, slew is repaired again with a 25% margin
  (extraction read up to 28% above the estimate on R3), hold is repaired
  with a 15 ps margin, and the new buffers are routed incrementally.
- Nets that global routing takes through the die margin beside a macro
  are held during repair. A buffer placed there is moved onto the macro
  by legalization, and the router then stops on its net (GRT-0183).

3 Runs
======

Each run was built by ``make ceq_part-gds`` (8 threads) on RTL 886f067
and signed off by a whole ``signoff run signoff/ceq_part.toml``. R6 is
the flow of this commit. The table gives the sign-off figures.

====== ========= ========= ========= ======== ======== ========== =========
Run    Setup SS  Hold SS   Hold FF   IR VDD   IR VSS   Slew pins  Cell area
       (ps)      (ps)      (ps)      (%)      (%)                 (um2)
====== ========= ========= ========= ======== ======== ========== =========
R3     +4.0      +4.1      +6.0      0.714    0.658    74         8,390
R4     +2.9      +9.4      +2.6      0.301    0.275    5          8,417
R5     +4.3      +5.7      -0.3      0.301    0.275    0          8,418
R6     +3.3      +29.3     +9.3      0.301    0.275    0          8,589
====== ========= ========= ========= ======== ======== ========== =========

R4 left five pins up to 371 ps of slew, which the margin of R5 removed.
R5 missed hold at FF by 0.25 ps on a scan hop into a gated clock, where
extraction read 10.3 ps below the global-route estimate, so R6 repairs
hold at global route with 15 ps. That margin added 2,521 hold buffers
(196 on R5) and took the global-route stage from 11 to 47 minutes.

R6's stages, from the flow's own reports (setup and hold in ps at SS and
FF, on estimates up to global route and on extraction after):

============== ======= ========== =========== ====== 
Stage          Time    Setup SS   Hold SS/FF  Slew
============== ======= ========== =========== ====== 
place          3 min   -8.7       -14.2/-15.4 26
scan           2 min   -18.3      -7.3/-10.9  2
clock          4 min   +1.8       +20.2/+8.5  3
global route   47 min  -3.8       +34.9/+14.2 1
detailed route 26 min  -11.8      +26.8/+8.2  0
eco and final  5 min   +3.3       +26.8/+8.2  0
============== ======= ========== =========== ====== 

4 Sign-off of R6
================

``signoff run signoff/ceq_part.toml -j 8 --record`` gave SIGNOFF PASS
with 28 checks passed and wrote ``runs/signoff.csv``.

.. code-block:: text

   pass drop/VDD: 0.301 % (at most 0.48), 2.11 mV at u_burst_fit.u_context_b.u_write_gate.u_icg (156.789, 32.67)
   pass drop/VSS: 0.27543 % (at most 0.48), 1.93 mV at u_burst_fit.u_context_a.u_write_gate.u_icg (143.019, 32.94)
   pass slew/func/SS: 0 pins over; worst _47289_/A2 0.311 ns (at most 0.32)
   pass port_buffers: 0 ports meet logic with no buffer or pad between
   pass port_skew/func/SS/core_clk: 0.011127 ns (at most 0.04715)
   pass shorts: 0 shorts

The drop now peaks at the contexts' write clock gates in the east group.
Clock skew is 44.4 ps and the clock slew 19.5 ps. Virus power is
84.8 mW, 45.8 mW of it in the macros.

5 View for the top
==================

The abstract was written again from R6 with the pin nets' own M6 wires
in the band's end zones as part of their pins' ports (187 rectangles on
74 pins). As obstructions of no net, they had put the top's wire that
ends on a pin in breach of the M6 end-of-line keep-out against its own
net (720 markers on T3). The pins' positions are those of R3.

6 Open items
============

The project's utilization check (``make utilization``) fails on R6:

.. code-block:: text

   Cells 64150, 8698.6 um2. Core 23327.9 um2, macros 7116.0 um2.
   utilization                53.7%          at most 53%    FAIL
   utilisation_pct_signoff    67.8%          reported only  read

The 2,521 hold buffers of the 15 ps margin cost about 170 um2 (8,698.6 um2 of cells with taps and tree, against 8,499 on R3) and take the
partition past the specification's 53%. R5's single miss of 0.25 ps
would have been cheaper to mend by an ECO on the routed database, with
the global-route margin kept at 10 ps. This needs a new partition run.

The outer banks stand 0.16 and 0.13 um from the core's edge, so
the die margin beside them remains a place where a repair buffer can be
legalized onto a macro; the flow holds those nets instead.
