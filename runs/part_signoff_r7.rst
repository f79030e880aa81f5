=====================================================
Partition run R7: hold margin, routed hold repair, M4 of the macro vias
=====================================================

1 Causes on R6
==============

R6 passed its whole sign-off run, but two things were wrong with it.

- The project's utilization check failed: 53.7% against 53%. R6 repaired
  hold at global route with a 15 ps margin, which added 2,521 hold
  buffers (196 on R5 at 10 ps) to mend a single 0.25 ps miss of R5.
- The sign-off run of the top T5 found 5,826 M4.W.3 markers (an M4
  height that is an even multiple of the 24 nm minimum width) in the
  partitions' GDS. They are the M4 of the grid's V4 bars into the 96 nm
  M4 rails of the maps, the delay line and the contexts: pdngen sized
  that M4 to the rail, 0.216 x 0.096 um, and the macros' layouts draw no
  rail under it. The partition's own sign-off run drew 51 of 255 DRC
  windows and met none of them.

2 Changes
=========

- The floorplan stage shrinks the M4 of every V4 via whose M4 height is
  an even multiple of 24 nm by 12 nm on each side across the rail
  (``fix_m4_via_heights``). The via is now 0.216 x 0.072 um, inside the
  rail, and keeps 24 nm of enclosure on the cut (the deck asks 11 nm).
- Hold repair at global route keeps 10 ps again.
- The routed repair (eco stage) now also swaps cells on hold paths that
  miss 2 ps of margin to a slower flavor (SLVT to LVT, LVT to RVT),
  registers included, since a scan hop has no other cell. A swap stands
  only where worst hold gets no worse and setup stays at or above the
  lower of its margin and its figure before the swap. On R6's routed
  database, with a 12 ps margin for the test, it made 43 swaps, mostly
  scan registers, and moved hold from 8.2 to 9.6 ps.
- The final stage routes again the nets at any marker that detailed
  routing left, with the nets of the cells within 3 um of it, in a
  second detailed route of up to 20 passes. Where the router stops on a
  pin without an access point (DRT-1231), that pin's net loses its wire
  too and the router runs again, up to four times.

3 Run
=====

R7 was built by ``make ceq_part-gds`` at 8 threads on RTL 886f067 with
the partition flow of commit dabf7cf. Its final stage ran twice: first
without the marker reroute, which came in after detailed routing had
left its marker, then with it (the figures below). It was signed off by
a whole ``signoff run signoff/ceq_part.toml -j 6 --record``.

The stages, from the flow's own reports (setup and hold in ps at SS and
FF, on estimates up to global route and on extraction after):

============== ======= ========== =========== ======
Stage          Time    Setup SS   Hold SS/FF  Slew
============== ======= ========== =========== ======
place          2 min   -8.7       -14.2/-15.4 26
scan           2 min   -18.3      -7.3/-10.9  2
clock          1 min   +1.8       +18.3/+8.5  3
global route   33 min  -8.8       +28.3/+9.4  2
detailed route 33 min  -21.2      +15.8/+4.0  0
eco            2 min   +6.8       +15.8/+4.0  0
final          17 min  +6.8       +15.8/+4.0  0
============== ======= ========== =========== ======

Hold repair at global route added 193 and then 40 buffers. The routed
repair swapped 50 cells to SLVT for setup and found no hold path under
its 2 ps margin. Detailed routing ended its 64 passes with one marker, an
M4 short of ``net2947`` (a repeater's output into the ``wd_in[50]`` pin of
bank 7's macro) against the macro's edge. The final stage routed that net
and six others again; the router stopped once on DRT-1231 at the scan
enable pin of ``u_state.u_power.sum_row[18]``, whose net was then routed
again too, and after 20 passes three markers were left: two shorts of
``net2947`` against the macro and its VDD rail at (150.1, 128.6) um, and
one of ``net2946`` against ``u_state.g_bank[6].u_bank.rdata[17]``.

4 Sign-off
==========

``signoff run signoff/ceq_part.toml -j 6 --record`` gave SIGNOFF FAIL
with 26 checks passed; routing and lvs failed on the one short.

.. code-block:: text

   fail rules/Short/M4: 2 in routing/violations.txt: VDD and net2947 at 150.291 128.604 um, inst:u_state.g_bank[7].u_bank.u_macro and net2947
   fail shorts: 1 shorts: VDD to net2947 on M4 at 150.285 128.604 um
   pass setup/func/SS: 0.006846 ns, save_channel[1]$_DFF_P_/QN to u_state.g_bank[4].u_bank.u_macro/addr_in[1]
   pass hold/func/SS: 0.015785 ns
   pass hold/func/FF: 0.004037 ns, u_burst_fit.u_context_a.wen$_SDFF_PN0_/QN to u_burst_fit.u_context_a.u_macro/wen_in
   pass drop/VDD: 0.30071 %, drop/VSS: 0.27529 %
   pass port_skew/func/SS/core_clk: 0.0094284 ns (at most 0.04715)
   pass slew/func/SS: 0 pins over; worst 0.3043 ns

The DRC deck drew 51 of the die's 255 windows and passed. Virus power is
84.4 mW.

``make utilization`` on R7:

.. code-block:: text

   utilization                52.6%          at most 53%    pass
   utilisation_pct_signoff    67.1%          reported only  read

5 Open items
============

- The short of ``net2947`` into bank 7's ``wd_in[50]`` pin. The marker
  reroute with a 3 um reach made it worse (one marker became three), and
  a trial with a 6 um reach and 40 passes on the same routed database
  left nine. R7's timing views, which the top T6 reads, changed slightly
  with the first reroute (the scan enable branch that DRT-1231 made it
  route again feeds a port), so a further reroute calls for a new top
  run.
- The final stage's retry on DRT-1231 is written out in the final stage
  of each level; it belongs in the flow library, whose change makes
  every stage of both levels run again.
