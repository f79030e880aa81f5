=====================================================
Partition run R3 and its whole sign-off run
=====================================================

1 Run
=====

Run R3 is the partition on the frozen outline (168 x 142.88 um) with the
fixes of ``runs/part_first_full.rst``, built by ``make ceq_part-gds``
(8 threads) with the flow of commit 2faf1a4. ``signoff run
signoff/ceq_part.toml -j 6`` then ran every check in 17 minutes.

============== ======= ========== =========== =========== ====== ==========
Stage          Time    Setup SS   TNS SS (ps) Hold SS/FF  Slew   Hold buf
============== ======= ========== =========== =========== ====== ==========
place          3 min   -8.6       -8.6        -14.3/-15.4 28
scan           2 min   -16.9      -90.6       -7.4/-10.9  2
clock          4 min   +1.2       0           +22.0/+8.4  3      1,736
global route   11 min  -7.7       -8.6        +11.1/+2.4  54     303
detailed route 22 min  -17.9      -58.0       -1.7/+4.7   74
eco and final  8 min   +4.0       0           -1.7/+4.7   74
============== ======= ========== =========== =========== ====== ==========

The flow's figures time scan_en as a live input, so its hold includes the
shift paths with functional clocks. The worst of them (-1.7 ps) is an
input port whose budget counts from the mean register arrival. Global
and detailed routing had no overflow and no violation. The eco stage
swapped the cells of the worst paths to SLVT, 47 cells in all, with no
new cell and no new wire.

2 Sign-off
==========

The command's figures on R3 are below. A second whole run with
``--record`` gave the same figures and wrote them to ``runs/signoff.csv``:
26 checks passed, and ir and electrical stand open in
``signoff/pending``.

============================ =====================================
Figure                       Value
============================ =====================================
setup_slack_ns (func, SS)    +0.0040
hold_slack_ns (func, SS)     +0.0041
hold_slack_func_FF_ns        +0.0060
clock_skew_ns                0.0377
clock_slew_ps                22.5
drc_violations               0 (29,810 markers in the 13 rules
                             that stock blocks break too)
router_violations            0
power_mw (virus window)      84.4 (45.8 of it the macros)
ir_drop_pct                  0.714 (VDD), 0.658 (VSS)
cell_area_um2                8,390
utilisation_pct              66.9
============================ =====================================

.. code-block:: text

   Startpoint: u_state.capture[334]$_DFF_P_
   Endpoint: u_phase_loop.cosine_q[8]$_DFF_P_
                                           0.0040   slack (MET)      func SS setup
   Startpoint: fft_data[31] (input port clocked by core_clk)
   Endpoint: u_ingest.in_sof$_DFF_P_
                                           0.0041   slack (MET)      func SS hold

   fail drop/VDD: 0.71371 % (at most 0.48), 5 mV at u_interp.u_line.u_macro (32.8, 15.024)
   fail drop/VSS: 0.65829 % (at most 0.48), 4.61 mV at u_interp.u_line.u_macro (32.8, 15.024)
   fail slew/func/SS: 74 pins over; worst _53112_/A 0.3979 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: fft_data[31], fft_valid

3 Open items and causes
=======================

The IR drop peaks at the delay line's macro in the south-west corner,
which counts 3 mW at the virus load and lies where the grid's straps are
sparse and the supply pins on M6 are far. The whole virus power is
84.4 mW, against the plan's 40 mW, because the design is twice its
planned size and the macros count their planned minimum. The grid over
the west and east macro groups needs the denser strap pitch of the logic.

The 74 slew misses lie on nets that repair left long after the second
full global route, and fft_data[31] and fft_valid lost their input
buffers to the setup repair's unbuffer move. Neither can be mended by a
threshold-voltage swap, so both need a flow change and a new run.

The sustained run's power, from the same configuration with the
sustained window (``make power-ratio``, partition part), is 79.2 mW, so
the virus run draws 1.066 times as much. Both runs drive every channel at
the full rate, and the macros' planned minimum of 45.8 mW and 41.1 mW is
most of both, so the virus load is only slightly heavier.

Not run on R3: the project's flat timing,
skew across the hierarchy and combined IR drop, which need the top.
