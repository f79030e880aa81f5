=====================================================
Partition run R8: no M5 strap over a macro's pin column
=====================================================

1 Causes on R7
==============

R7 failed its whole sign-off run on one M4 short of ``net2947`` into the
``wd_in[50]`` pin of bank 7's macro (``part_signoff_r7.rst``). The core
grid's VDD strap on M5 ran at x 150.012 to 150.132 um, over the bank's M4
pins at x 150.066 to 150.090 um. The router could leave that pin only on
M4, under the strap, and shorted the net against the macro's edge and
its VDD rail; pdngen, for its part, found no room for 55 of the strap's
vias down to the bank row (PDN-0110).

2 Changes
=========

- The floorplan puts a temporary M5 obstruction over each macro's pin
  column, with two M5 tracks (96 nm) of clearance on each side and
  reaching the die edge where the column ends within 1 um of the core
  edge. pdngen cuts its straps there, and the obstructions go once the
  grid stands (``keep_straps_off_pin_columns``). The floorplan stage of
  R8 obstructed 13 columns; the straps cut are the VDD strap over bank 0,
  the VSS strap over bank 1 and both straps over bank 7, along the bank
  row. The PDN-0110 warnings are gone.
- The second detailed route after a marker, with its retry on DRT-1231,
  is one procedure of the flow library (``reroute_block``) for both
  levels.
- The routed repair keeps 6 ps of hold rather than 2 ps, a margin for the
  chip's flat timing, which times the block on the top's clock and loads.

3 Run
=====

R8 was built by ``make ceq_part-gds`` at 8 threads on RTL 886f067 with
the partition flow of the commit that added this record, from an empty
build folder. Its stages, from the flow's own reports (setup and hold in
ps at SS and FF, on estimates up to global route and on extraction
after; the route row is the eco stage's reading before its swaps):

============== ======= ========== =========== ======
Stage          Time    Setup SS   Hold SS/FF  Slew
============== ======= ========== =========== ======
place          4 min   -9.0       -14.3/-15.4 25
scan           3 min   -18.0      -7.4/-10.9  0
clock          5 min   +0.1       +18.3/+9.9  0
global route   42 min  -20.6      +28.3/+4.8  0
detailed route 39 min  -28.6      +25.3/-2.6  0
eco            2 min   +5.6       +26.3/+3.7  0
final          2 min   +5.6       +26.3/+3.7  0
============== ======= ========== =========== ======

Hold repair at global route added 154 and then 49 buffers. Detailed
routing ended without a marker, so the final stage had nothing to route
again. The routed repair swapped 102 cells to SLVT for setup and 28 to
slower flavors for hold. Its swaps ended at 3.7 ps of hold at FF, short
of the 6 ps margin, once no cell on the paths under the margin had a
slower flavor whose swap kept setup and worst hold.

4 Sign-off
==========

``signoff run signoff/ceq_part.toml -j 6 --record`` on R8, with the
pending rows of R7's short removed, gave SIGNOFF PASS with 28 checks
passed (1,476 s). An earlier start of the same run stopped on the
pending rows themselves (nothing failed under them any more), and a
first one on the scenario files, which the fresh build folder did not
yet hold (``make cases``); both were stopped and are not records.

.. code-block:: text

   pass setup/func/SS: 0.005613 ns (at least 0), u_state.capture[396]$_DFF_P_/QN to u_phase_loop.cosine_q[6]$_DFF_P_/D
   pass hold/func/SS: 0.02631 ns (at least 0), u_phase_loop.u_mult_ic.sum_row[1]$_DFF_P_/QN to u_state.capture[94]$_DFF_P_/SI
   pass hold/func/FF: 0.002501 ns (at least 0), scan_in[3] to rpt_data[21]$_DFFE_PP_/SI
   pass drop/VDD: 0.28786 % (at most 0.48), 2.01 mV at u_interp.u_line.u_macro (32.8, 15.024)
   pass drop/VSS: 0.29114 % (at most 0.48), 2.04 mV at u_burst_fit.u_context_b.u_write_gate.u_icg (156.789, 32.94)
   pass port_skew/func/SS/core_clk: 0.014635 ns (at most 0.04715); 0 of 192 port registers over
   pass slew/func/TT (clock): 18.435 ps (at most 60); 0 of 9596 pins over
   pass slew/func/SS: 0 pins over; worst _53322_/Y 0.2916 ns (at most 0.32)
   pass routing/shorts: 0 shorts; routing/opens: 0 of 58250 signal nets open
   pass lvs/shorts: 0 shorts; lvs/opens: 0 of 58252 nets open
   pass drc/deck: ran 258 rules
   pass mutants/all: 90 % (at least 85), 27 of 30 caught; control: 90 % (at least 70), 18 of 20 caught

Virus power is 84.5 mW. ``make utilization`` on R8:

.. code-block:: text

   utilization                52.6%          at most 53%    pass
   utilisation_pct_signoff    67.1%          reported only  read

The scan shift through the four chains of R8's routed netlist passed
(``scripts/scan_shift.sh part --sim icarus``, 262 s: SCAN SHIFT PASS:
ceq_part).

5 Open items
============

- Hold at FF is 2.5 ps, on a scan input port into the report data
  register's scan input; the top's flat timing reads the partition on
  the top's own drivers.
- The mutants that survive are those of R6 and R7 (27 of 30 and 18 of
  20 caught, at least 85% and 70% asked).
