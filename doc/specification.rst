=====================================================
Parisite-CEQ channel estimator and equalizer
=====================================================

1 Design
========

Parisite-CEQ is the upstream OFDMA channel estimator and equalizer of a
DOCSIS 3.1 headend receiver. It takes 64 upstream channels of 96 MHz from
eight FFT engines and hands equalized data subcarriers to eight LDPC
decoders. It is built in ASAP7 for a core clock of 1.06 GHz (943 ps).

The chip is one top level, ``ceq_top``, that holds eight instances of the
hardened partition ``ceq_part`` in two rows of four around a horizontal
spine. Each partition serves the eight channels of one FFT engine, which
interleaves them on a wheel of eight slots, one subcarrier per cycle. All
104 SRAMs are inside the partitions. The top decodes configuration and map
packets from the MAC, broadcasts them to the partitions, and merges the
partitions' reports back to the MAC.

For each channel a partition forms least-squares (LS) estimates at the
pilots of each minislot, interpolates them in frequency within a grant,
keeps a per-minislot channel and noise state, inverts the estimate in a
shared reciprocal unit, equalizes with a complex one-tap equalizer,
tracks the residual phase with a decision-directed loop, and fits each
burst's phase and timing slope for a report. The LS estimate and the
interpolation follow "Hardware Software Co-Design of Deep Learning
Augmented Wireless Channel Estimation", sections 3.1.1 and 2.5. Its neural
estimators are not used.

1.1 Throughput
--------------

Each channel carries 102.4 M subcarriers/s, so a partition takes
8 x 102.4 = 819.2 M subcarriers/s. At 943 ps this is 77.3% of the cycles.
Every unit accepts one subcarrier in every cycle, so the remaining 22.7% is
never needed for throughput and no input has back-pressure. The burst fit
shares the context read port with the read-modify-write (section 8.1).

1.2 Parameters
--------------

The package ``ceq_pkg`` holds the parameters shared by both levels.

=================  =======  ==================================================
Parameter          Value    Meaning
=================  =======  ==================================================
``COEF_W``         12       coefficient word length W (10 to 14)
``RPT_CREDITS``    4        report words that the top buffers for each partition
``SCAN_TOP``       8        scan chains of the top's own logic
=================  =======  ==================================================

2 Clocks, modes and resets
==========================

2.1 Clocks and modes
--------------------

The design has two clocks and two modes. They carry the same names in
every constraint file, limits file and document.

============== ============== =========== ============= ==================
Clock          Port           ``func``    ``shift``     Uncertainty
                              period      period        setup / hold
============== ============== =========== ============= ==================
``core_clk``   ``core_clk``   0.943 ns    10 ns         28 ps / 8 ps
``fabric_clk`` ``fabric_clk`` 2.0 ns      10 ns         60 ps / 8 ps
============== ============== =========== ============= ==================

Mode ``func`` is the functional mode. Mode ``shift`` is scan shift at
100 MHz with ``scan_en`` and ``test_mode`` held at 1. The two clocks are
asynchronous. The hold uncertainty of the fabric clock is taken from the
core clock because the requirements give none.

2.2 Resets
----------

Each domain has its own reset pin, ``core_rst_n`` and ``fabric_rst_n``,
asynchronous and active low. No flip-flop has an asynchronous reset,
because no ASAP7 scan flip-flop has one. Each pin is synchronized in its
own domain by ``ceq_sync`` (two stages) and then held for one more
register stage, so the domain's logic enters and leaves reset three cycles
after the pin. In ``test_mode`` the synchronizer is bypassed and the pin
drives the reset directly, so that the tester controls it.

The core reset reaches the partitions through three pipeline stages in the
spine. Each partition registers ``core_rst_n`` at its edge, so a
partition's logic leaves reset seven core cycles after the pin
(two synchronizer stages, one hold stage, three spine stages and the
partition's own input register).

The table below gives what a reset of one domain alone does.

======================= ================================================================
Event                   Effect
======================= ================================================================
``core_rst_n`` alone    All partitions and the top's core side are reset. Maps,
                        configuration registers, error counts and report buffers
                        are cleared. Partitions drop FFT input until they realign
                        (section 5.2) and ``ldpc*_valid`` stays low. Both CDC
                        FIFOs are emptied on both sides. The fabric side keeps
                        ``mac_out`` legal (section 4.4) and holds
                        ``mac_in_tready`` low.
``fabric_rst_n`` alone  The MAC side is reset. Both CDC FIFOs are emptied on both
                        sides, and ``mac_in_tready`` and ``mac_out_tvalid`` are
                        low. The core side drops the inbound packet that it was
                        decoding when it reads the FIFO's reset marker
                        (section 4.3). Partitions keep running and keep their
                        maps and configuration.
======================= ================================================================

A reset must be held for at least 16 cycles of both clocks.

No port accepts a transfer while the logic behind it is in reset.
``mac_in_tready`` is low while either domain is in reset and until both
FIFOs have been emptied and restarted (section 4.3). The FFT ports drop
words until the partition has realigned.

3 Top level
===========

3.1 Ports
---------

Each group of top ports sits on one die edge, as the table shows.

=================== ====================================================== ======= ======== ==================
Group               Ports                                                  Edge    Clock    Budget
=================== ====================================================== ======= ======== ==================
FFT input           ``fftP_data[31:0]``, ``fftP_valid``, P = 0 to 7        west    core     380 ps input
LDPC output         ``ldpcP_data[39:0]``, ``ldpcP_valid``                  east    core     420 ps output
MAC to chip         ``mac_in_tdata[63:0]``, ``mac_in_tkeep[7:0]``,         north   fabric   1.0 ns each way
                    ``mac_in_tlast``, ``mac_in_tvalid``, ``mac_in_tready``
Chip to MAC         ``mac_out_tdata[63:0]``, ``mac_out_tkeep[7:0]``,       north   fabric   1.0 ns each way
                    ``mac_out_tlast``, ``mac_out_tvalid``,
                    ``mac_out_tready``
Clocks and resets   ``core_clk``, ``core_rst_n`` (south centre),
                    ``fabric_clk``, ``fabric_rst_n`` (north centre)
Test                ``test_mode``, ``scan_en``, ``scan_in[39:0]``,         south   shift    2.0 ns each way
                    ``scan_out[39:0]``
=================== ====================================================== ======= ======== ==================

Scan chains 0 to 31 are the partitions' (chain ``4P+c`` is chain ``c`` of
partition P). Chains 32 to 37 are the top's core-clock chains and 38 and
39 its fabric-clock chains.

The FFT word is ``{sof, sos, i[14:0], q[14:0]}`` (bit 31 is ``sof``). The
LDPC word is ``{last, channel[2:0], reliability[7:0], i[13:0], q[13:0]}``
(bit 39 is ``last``). Pilot subcarriers and unmapped subcarriers are not
output.

3.2 Edge pipeline
-----------------

Each FFT input is registered at the west die edge and passes two retiming
stages in the channel before the partition's input register, so a word at
the pin reaches the partition's ingest four cycles later. Each LDPC output
leaves the partition's output register and passes two retiming stages and
a port register at the east edge, three cycles in all.

4 MAC interface
===============

4.1 Inbound packets
-------------------

The MAC sends AXI4-Stream packets of 64-bit beats. Every beat must have
``tkeep`` = 8'hFF. Beat 0 is a header. Its fields are these.

======== ========== =============================================================
Bits     Field      Meaning
======== ========== =============================================================
63:56    type       8'h01 configuration, 8'h02 map
55:48    mask       one bit for each partition that takes the packet
47:32    value      type 1: number of writes n (1 to 64); type 2: frame number
31:0     extra      type 1: 0; type 2: ``{7'b0, length[8:0], 10'b0, symbols[5:0]}``
======== ========== =============================================================

A configuration packet has n beats after its header, each
``{addr[15:0], 16'b0, data[31:0]}``, and the last has ``tlast``. A map
packet has ceil(length / 2) entry beats, entry 2i in bits 63:32 and entry
2i+1 in bits 31:0, and then one commit beat ``{8'hC0, 8'h00, frame[15:0],
32'b0}`` with ``tlast``. The unused half of the last entry beat of an odd
length is ignored.

A map packet becomes these writes to the partitions in its mask, in order:
``MAP_HDR`` with ``{symbols[5:0], length[8:0], frame[15:0]}`` packed as in
section 5.3, one ``MAP_ENTRY`` write for each entry at address
16'h1000 + i, and ``MAP_COMMIT`` with the frame number. Entries past 255
get addresses 16'h1100 and up, which the partition drops and counts.

A packet is dropped, and ``pkt_err`` counts it, when its type is
unknown, a beat has another ``tkeep``, ``tlast`` comes early or late, or
the commit beat is wrong. Packets are decoded as their beats arrive, so
writes already made from a dropped packet stay made. A dropped map
packet leaves the idle buffer uncommitted. A packet cut by a reset is
dropped without a count, and the MAC discards the rest of a packet that
it was sending when its own domain was reset.

4.2 Outbound packets
--------------------

Each outbound packet carries one to four report words of one partition:
a header beat ``{8'hA1, 5'b0, partition[2:0], count[7:0], 32'b0,
pkt_err[7:0]}`` and then the words, the last with ``tlast``. ``tkeep`` is
8'hFF. ``pkt_err`` is the top's count of dropped inbound packets,
saturating at 255. The merge serves the partitions round-robin and takes
all the words that a partition's buffer holds, up to four, into one
packet.

4.3 Clock-domain crossing
-------------------------

Each direction has one ``ceq_cdc_fifo`` of 16 entries with Gray pointers
and flip-flop storage. Inbound entries are ``{marker, last, data[63:0]}``,
outbound entries the same. After the FIFO restarts from a reset of either
domain, the first entry that its reader sees is a marker, made at the read
side. The reader then drops the packet that it was assembling, so a packet
cut by a reset never joins the next one.

A reset of either domain empties both FIFOs on both sides. Each side sees
the other side's reset through ``ceq_sync``. A side whose peer is in reset
holds its pointers at zero. The FIFOs restart only when each side has seen
the other out of reset and has seen the other's synchronized pointer at
zero, so a pointer is never compared across a reset and no word written
before a reset is read after it.

4.4 AXI4-Stream rules at the MAC
--------------------------------

``mac_out`` follows AXI4-Stream through a reset of the core alone: a beat
already offered stays valid and unchanged until it is accepted, and an
open outbound packet is closed by an abort beat ``{8'hAB, 56'b0}`` with
``tlast``. A reset of the fabric domain drops ``mac_out_tvalid`` with the
rest of the MAC side, as AXI4-Stream allows for a reset of the interface's
own domain. New packets start only when both domains are out of reset.

5 Partition
===========

5.1 Ports
---------

The partition has only ``core_clk``. Every port is registered inside the
partition at its edge.

====================================================== ========== ===============================
Port                                                   Direction  Meaning
====================================================== ========== ===============================
``core_clk``                                           in         core clock
``core_rst_n``                                         in         synchronous reset, active low
``test_mode``, ``scan_en``                             in         test controls
``scan_in[3:0]``, ``scan_out[3:0]``                    in, out    scan chains
``fft_data[31:0]``, ``fft_valid``                      in         FFT word (section 3.1)
``ldpc_data[39:0]``, ``ldpc_valid``                    out        LDPC word (section 3.1)
``cfg_valid``, ``cfg_addr[15:0]``, ``cfg_data[31:0]``  in         configuration write
``rpt_valid``, ``rpt_data[63:0]``                      out        report word
``rpt_credit``                                         in         one credit returned per pulse
====================================================== ========== ===============================

5.2 Slot wheel and alignment
----------------------------

Slot s of each wheel turn carries channel s. A slot whose valid is low
carries nothing. After reset, after an alignment error and after a memory
BIST run, the partition drops input until it takes a word with ``sof`` as
slot 0. It takes ``sof`` only if it has watched the eight cycles before it
and none of them carried a valid word with ``sof``. A release of reset
inside a frame-start wheel turn therefore waits for the next frame.

Once aligned, the wheel runs freely. In a frame-start wheel turn every
slot is valid and carries ``sof`` and ``sos``. An alignment error is
counted, and the partition realigns, when the first valid word of a turn
that carries ``sof`` is not in slot 0, or when in one wheel turn the
valid words disagree on ``sos`` or on ``sof``. A channel's bin counter is
cleared by its word with ``sos`` (that word is bin 0), advances on each of
its valid words and wraps at 4096. Its symbol counter is cleared by
``sof``, advances on each later ``sos`` and stops at 63.

5.3 Configuration registers
---------------------------

Configuration is write-only. A write to an address that is not listed is
ignored. The table below lists the registers.

========== ================ ======================================================== =========
Address    Name             Fields                                                   Reset
========== ================ ======================================================== =========
16'h0000   ``SC_BASE``      [11:0] bin of the first subcarrier of minislot 0         0
16'h0001   ``MINISLOT``     [0] 16 subcarriers per minislot (0: 8)                   1
16'h0002   ``LOOP_GAIN``    [2:0] kp shift, [6:4] ki shift                           kp 2, ki 5
16'h0003   ``NOISE_INIT``   [15:0] noise state loaded at symbol 0                    16'h0010
16'h0004   ``FRAME_SET``    [15:0] number of the frame that starts at the next sof   none
16'h0005   ``STATUS_REQ``   any value: send a status report                          none
16'h0006   ``BIST_START``   any value: run memory BIST (section 9)                   none
16'h0010   ``MAP_HDR``      [15:0] frame, [24:16] length (1 to 256),                 none
                            [30:25] symbols per frame K (1 to 63)
16'h0011   ``MAP_COMMIT``   [15:0] frame
16'h1000+i ``MAP_ENTRY``    entry i of the map being written (i = 0 to 255)          none
========== ================ ======================================================== =========

Each field takes effect at the next ``sof``, except ``FRAME_SET``, which
is held until the next ``sof`` and then used once, and the map registers.

5.4 Map
-------

The partition holds two maps of 256 entries of 32 bits, one in use for the
current frame and one idle. A map entry is one grant.

======= ============== ==========================================================
Bits    Field          Meaning
======= ============== ==========================================================
31:29   channel        channel 0 to 7
28:25   grant          index of the grant within its channel (0 to 15)
24:17   first          first minislot m0 (0 to 255)
16:13   count          minislots minus one (1 to 16 minislots)
12:10   modulation     bits per subcarrier divided by 2 (1 QPSK to 6 4096-QAM)
9:8     pattern        pilot pattern (section 6.2)
7:0     reserved       ignored
======= ============== ==========================================================

``MAP_HDR`` clears the idle buffer's committed flag and sets its frame,
length and K. ``MAP_ENTRY`` writes the idle buffer and withdraws a commit.
A header with a length outside 1 to 256 or with K = 0 makes the commit
refused. ``MAP_COMMIT`` marks the idle buffer committed if its frame
matches the header, exactly ``length`` entries, 0 to ``length`` - 1 in
order, were written since the header, and the map check passes. Otherwise
the commit is refused and ``map_err`` counts it, so any other entry write
since the header makes the commit refused. The map check requires entries
sorted by channel and then by first minislot, grant indices 0, 1, 2 and so
on within each channel, no overlap within a channel, m0 + minislots no
larger than 256, and modulation 1 to 6. A
channel can therefore hold at most 16 grants, one for each burst context.
A map with a 17th grant on a channel is refused.

A map is legal only when, in addition, every grant lies inside each
mapped symbol (s < K) of its channel in the frame that uses the map. Its
last bin B + (m0 + M) Q - 1, with that frame's B and Q and the grant's M
minislots, must then be below the symbol's bin count. DOCSIS 3.1 places
every minislot inside the channel's subcarriers. The partition cannot
check this rule, because it learns a symbol's length only from the next
``sos``. No output of the partition is specified from the first frame
that uses a map breaking the rule up to the next core reset.

At ``sof`` the partition computes the new frame number, which is the
``FRAME_SET`` value if one is pending and otherwise the old number plus
one (after reset the old number is 16'hFFFF, so the first frame is 0). If
the idle buffer is committed for that frame number, it becomes the buffer
in use and the other buffer becomes idle and uncommitted. Otherwise the
frame runs unmapped: it gives no LDPC output and no burst reports, and
``map_err`` counts it. A frame report (section 8.3) is sent at every
``sof``.

Map writes go only to the idle buffer, so a write never meets a read of
the buffer in use. A ``MAP_HDR`` or ``MAP_COMMIT`` in the cycle of the
swap applies to the buffer that is idle after the swap. A ``MAP_ENTRY``
in that cycle means the map was not complete, and the frame runs
unmapped. A ``FRAME_SET`` in the cycle of ``sof`` applies at the next
``sof``. A map written while its frame is already running
cannot be used, because its frame number has passed.

6 Datapath arithmetic
=====================

All arithmetic is on two's complement integers. ``x >>> n`` is an
arithmetic right shift (floor division by 2^n). ``sat_n(x)`` clamps x to
the signed n-bit range. W is ``COEF_W``.

6.1 Formats
-----------

The table below gives each quantity's width and fractional bits.

======================= ============ ============ ==============================
Quantity                Width        Fraction     Range of value
======================= ============ ============ ==============================
Received sample Y       15 signed    12           -4 to 4
Channel estimate H      W signed     W-3          -4 to 4
Noise state             16 unsigned  8            0 to 256
Equalized sample Z, Z'  14 signed    11           -4 to 4
Phase theta             12 unsigned  full turn    0 to 2 pi
Phase rate omega        8 signed     as theta
======================= ============ ============ ==============================

6.2 Grants, minislots and pilots
--------------------------------

With Q subcarriers per minislot (8 or 16) and base bin B (``SC_BASE``), a
grant with first minislot m0 and M minislots covers bins
B + m0 Q to B + (m0 + M) Q - 1. Bins outside all grants are unmapped. For
a subcarrier in the grant, its offset is o = (k - B) mod Q and its
minislot within the grant is j = (k - B) / Q - m0.

The pilot pattern gives the pilot offsets and the symbols s (counted from
0 at ``sof``) that carry pilots.

======= ================ =========================
Pattern Offsets          Symbols
======= ================ =========================
0       0                0 and 1
1       0 and Q/2        0 and 1
2       0                every symbol
3       0 and Q/2        every symbol (densest)
======= ================ =========================

A symbol that carries pilots in a grant is a pilot symbol of that grant.
Every subcarrier of a grant that is not a pilot is a data subcarrier.
Symbols at or after K are unmapped.

The transmitted pilot is X = +1 or -1 on the real axis. With
w = parity({s[5:0], k[11:0]} & 18'h2DA5B), X is -1 if w is 1 and +1
otherwise.

6.3 LS estimate at pilots
-------------------------

At a pilot, H_ls = Y / X:

    H_ls.i = sat_W((X * Y.i) >>> (15 - W))
    H_ls.q = sat_W((X * Y.q) >>> (15 - W))

where X * Y is formed on 16 bits before the shift.

6.4 Channel and noise state
---------------------------

Each channel has a state word for each minislot index (0 to 255). At the
pilot at offset 0 of each minislot in a pilot symbol, the state is
updated from that pilot's H_ls. In symbol 0:

    H_st = H_ls;   noise = NOISE_INIT

In a later pilot symbol, with D = H_ls - H_st on W+1 bits:

    P_d   = min(65535, (D.i^2 + D.q^2) >>> (2W - 14))
    H_st  = H_st + (D >>> 1)                 (each component)
    noise = noise + ((P_d - noise) >>> 3)

6.5 Estimate at data subcarriers
--------------------------------

In a pilot symbol, a data subcarrier k between the pilot before it (kp)
and its own next pilot (kn), with d = kn - kp and u = k - kp, takes

    H = H_p + (((H_n - H_p) * u) >>> log2(d))    (each component)

H_p is the H_ls of kp, the nearest earlier pilot of the same grant in the
same symbol, and d is 4, 8 or 16. The own next pilot is the next pilot of
the same grant in the same symbol, and H_n is its H_ls. The subcarrier is
interpolated only when its own next pilot arrives at the partition fewer
than 16 wheel turns after it. In every other case it takes H_p. These
cases are a data subcarrier after the grant's last pilot and one whose
next pilot arrives 16 or more wheel turns after it. A pilot of another
grant or of another symbol is never taken as H_n.

In a symbol that is not a pilot symbol of its grant, a data subcarrier
takes H_st of its minislot as it stands after the last pilot symbol.

Every subcarrier leaves the delay line 16 wheel turns after it arrived
(section 7.2), so the output latency is fixed. Within a grant the own next
pilot is at most 15 subcarriers ahead, so with a word of the channel in
every turn it has arrived when the data subcarrier leaves. Only empty
turns of the channel between the two can delay it to 16 turns or more.

6.6 Reciprocal
--------------

For each data subcarrier, the reciprocal unit forms the mantissa pair
G = (G.i, G.q) and the exponent e of conj(H) / P, where P is the power
of H:

    P  = H.i^2 + H.q^2                          (2W bits unsigned)
    e  = leading zeros of P in 2W bits          (P = 0 gives G = 0)
    Pn = (P << e) >> W                          (W bits, top bit set)
    R  = floor(2^(2W-1) / Pn)                   (W+1 bits unsigned)
    G.i = sat_W((H.i * R) >>> W)
    G.q = sat_W((-H.q * R) >>> W)

6.7 Equalizer
-------------

    Z.i_raw = Y.i * G.i - Y.q * G.q
    Z.q_raw = Y.i * G.q + Y.q * G.i
    sh = e - W - 3
    Z = sat_14(Z_raw << sh) if sh >= 0, else sat_14(Z_raw >>> -sh)

6.8 Phase loop
--------------

The phase loop runs over the data subcarriers of each channel in order.
The rotator table has 1024 points on the circle,
C[n] = round(2047 cos(2 pi n / 1024)) and S[n] = round(2047 sin(2 pi n / 1024)),
12 bits signed. With n = theta[11:2]:

    Z'.i = sat_14((Z.i * C[n] + Z.q * S[n]) >>> 11)
    Z'.q = sat_14((Z.q * C[n] - Z.i * S[n]) >>> 11)

The table resolution of 0.35 degrees keeps the rotation error at the
4096-QAM corner points below a third of the decision distance. A table
of 256 points was too coarse for 4096-QAM.

The slicer decides each component of Z' alone. With h = modulation
(bits per subcarrier divided by 2) and step = 2^(12-h), the points are the
odd multiples of step/2 up to (2^h - 1) step / 2:

    D = clamp((v >>> (12-h)) * step + step/2, -(2^h-1) step/2, (2^h-1) step/2)

The phase detector and loop filter are:

    e_raw = Z'.q * D.i - Z'.i * D.q
    e     = clamp(e_raw >>> 13, -128, 127)
    omega = sat_8(omega + rnd(e, ki))
    theta = (theta + rnd(e, kp) + omega) mod 4096

where rnd(e, k) = (e + 2^(k-1)) >>> k for k > 0 and rnd(e, 0) = e, and
the new omega is used in the theta update. The shifts round to nearest
because a floor would bias the integrator by half an LSB for each
subcarrier, which drives the loop away at 4096-QAM. The output is Z', and theta and
omega take effect at the channel's next data subcarrier of the grant.

At the first data subcarrier of a grant in a symbol, theta and omega are
loaded: with 0 and 0 in a pilot symbol of the grant (the estimate is
current), and otherwise with the values saved at the grant's last data
subcarrier in the previous symbol after its update. They are saved per
burst, in the state word of the grant's first minislot.

6.9 Reliability
---------------

With L(x) = 8 m + f for x > 0, where m is the index of the top set bit and
f the three bits below it (zero-filled), and L(0) = 0:

    P8 = (H.i^2 + H.q^2) >>> (2W - 14)
    reliability = clamp(L(P8) - L(noise) + 64, 0, 255)

where noise is the state of the data subcarrier's minislot as it stands
after any update in the same symbol.

6.10 Output
-----------

Each data subcarrier of a mapped grant in a mapped frame and symbol gives
one LDPC word with Z', its channel and its reliability. ``last`` is set on
the burst's last data subcarrier, which is the grant's last data
subcarrier in symbol K-1. The output keeps the input order and its
latency is fixed.

7 Partition structure
=====================

7.1 Units
---------

The datapath runs west to east through the units of the table.

================== ================================================================ ===========================
Unit               Function                                                         Memories
================== ================================================================ ===========================
``ceq_ingest``     input register, wheel, counters, walk of the map per channel
``ceq_map``        two maps, written idle and read in use                           2 x ``fakeram7_256x32``
``ceq_pilot``      pilot positions and signs, LS estimate
``ceq_interp``     16-turn delay line, interpolation within the grant               1 x ``fakeregfile_64x64``
``ceq_state``      channel, noise and phase-loop state, one bank per channel        8 x ``fakeram_256x64``
``ceq_recip``      reciprocal, one per cycle, shared by the eight channels
``ceq_equalizer``  complex one-tap equalizer
``ceq_phase_loop`` phase loop, eight-stage barrel
``ceq_burst_fit``  burst contexts, phase and slope fit, serial divider              2 x ``fakeregfile_128x64``
``ceq_report``     report FIFO and credits
``ceq_output``     LDPC word and valid
``ceq_config``     configuration registers
``ceq_mbist``      march test of the 13 macros
================== ================================================================ ===========================

Every macro sits behind a wrapper (``ceq_sram_256x64``, ``ceq_sram_256x32``,
``ceq_rf_128x64``, ``ceq_rf_64x64``) that holds its BIST multiplexer and
clock gate. Clock gates are ``ceq_clock_gate`` (ICGx1 with its test enable
on ``scan_en``). Synchronizers are ``ceq_sync``. Every macro output is
registered before any arithmetic, since the macros have 218 ps of
clock-to-output. Multipliers are pipelined over two stages.

7.2 Delay line
--------------

The delay line is a two-port 64 x 64 register file. Each word holds two
subcarriers of one channel, ``{flags[1:0], i[14:0], q[14:0]}`` each, and
the write mask selects the half. Channel c uses words 8c to 8c+7, so it
holds 16 subcarriers. A subcarrier written in wheel turn n is read in turn
n + 16 (the read happens before the write of the same entry in that turn,
at another cycle of the turn).

Beside the line, each channel has a queue of grant starts and a queue of
pilots. A grant start or a pilot is pushed when it arrives and popped when
it leaves the line. In each wheel turn the subcarrier that leaves pops its
channel's queues one cycle before the subcarrier that arrives pushes, so
the queues hold at most the starts and pilots of the last 16 subcarriers
of the channel. Each queue entry holds the fields below.

============== ======= =============================================================
Queue          Depth   Entry
============== ======= =============================================================
Grant starts   2       grant, first minislot, last j, modulation, pattern, Q, loop
                       gains and the symbol flags of the grant
Pilots         4       H_ls, and a flag set at the pilot that opens its grant
============== ======= =============================================================

A data subcarrier takes its H_n from the oldest queued pilot. That pilot is
its own next pilot (section 6.5) unless the queue is empty or the pilot
opens a grant, since every grant in a pilot symbol opens with a pilot. In
those two cases the subcarrier takes H_p.

The depths follow from the smallest symbol of 16 bins (*Parisite-CEQ
interface*, section 5.1) and from the rule that every grant lies inside
its symbol (section 5.4). Sixteen consecutive subcarriers of a channel
then span at most two symbols, a bins at the end of one and b bins at the
start of the next, with a + b = 16. Grant starts are at least Q bins
apart and pilots at least Q/2 bins apart, wherever ``SC_BASE`` puts them,
and a symbol's last grant start lies at least Q bins and its last pilot
at least Q/2 bins before the symbol's end. The a bins hold at most
floor(a/Q) grant starts and floor(2a/Q) pilots, and the b bins at most
ceil(b/Q) and ceil(2b/Q), with the Q of each symbol's frame. With Q = 8
or 16 in either frame the sums come to at most 2 and 4.

After reset, an alignment error or a BIST run, the output is muted until
the line has taken 16 wheel turns of the new alignment. The queues are
emptied when the mute reaches the read stage of the line, not at the first
cycle of the restart, so that the words read before the restart still
find their pilots. The first word of the new alignment is pushed after
the last clear.

7.3 State banks
---------------

Bank c holds channel c's state words, one for each minislot index.

======= ============== ===========================
Bits    Field          Meaning
======= ============== ===========================
63:50   H_st.i         W bits, sign-extended
49:36   H_st.q         W bits, sign-extended
35:20   noise          noise state
19:8    theta          saved loop phase
7:0     omega          saved loop rate
======= ============== ===========================

Each bank is single-port and serves one channel, so it has eight cycles
for each of that channel's subcarriers. The estimate side (updates at
pilots) and the loop side (reads at minislot starts, phase save at grant
ends) use fixed cycles of the wheel turn, so they never meet. A word is
never read in the cycle in which it is written.

7.4 Burst contexts
------------------

A burst context is 128 bits, indexed ``{channel, grant}``, with its low
half in context macro A and its high half in macro B. It holds these
sums over the burst's data subcarriers, with e the phase detector output,
j the minislot index within the grant and err2 the error power.

=========== ======== =================================================
Sum         Width    Added at each data subcarrier
=========== ======== =================================================
N           14       1
S1          18       j
S2          22       j^2
Se          22 s     e
Sje         26 s     j e
Serr        24       err2 = min(1023, ((Z'.i-D.i)^2 + (Z'.q-D.q)^2) >>> 6)
=========== ======== =================================================

Macro A holds ``{Sje, Se, N, 2'b0}`` and macro B ``{Serr, S2, S1}``. The
burst's first data subcarrier (in symbol 0) starts the sums from zero.

The read-modify-write reads a context, adds, and writes it back within
eight cycles, because the same channel's next subcarrier returns eight
cycles later with the same index. The write lands by the seventh cycle,
or a bypass register supplies it when the fit engine has taken the read
port (section 8.1), so the macro is never read at an address in the cycle
in which it is written there.

8 Burst fit and reports
=======================

8.1 Fit
-------

At a burst's last data subcarrier the updated context is written back
and the burst is marked pending (one flag for each context). The fit
engine takes the pending contexts in the order in which they became
pending, which is the order of their bursts' last data subcarriers. It
reads each through the context macros' read port, clears its flag and
computes, with one serial divider (quotients truncated toward zero):

    Dv    = N S2 - S1^2
    Nb    = N Sje - S1 Se
    slope = clamp(Nb 2^8 / Dv, -1024, 1023)      (0 if Dv = 0)
    phase = clamp(Se 2^4 / N, -2048, 2047)
    mer   = min(65535, Serr 2^4 / N)

and pushes a burst report. A fit takes 121 cycles once the engine has the
context, from the cycle in which it takes the context up to the cycle
after its report enters the report FIFO, provided the FIFO takes the
report at once. These cycles include neither the read nor the wait for
the read port. The engine reads the next pending context during the mer
division of the current fit, 18 cycles before that fit ends, so the read
overlaps the end of the previous fit. From the first cycle of the wait,
the read takes the port in the first cycle whose input holds one of these:

* no data subcarrier at the fit's input
* the first data subcarrier of a burst on another context, whose sums
  start from zero
* a data subcarrier of the same context as its channel's previous
  subcarrier, eight cycles earlier, whose write the engine captured. The
  subcarrier then takes its old sums from that captured write (bypass).

A data subcarrier at a grant boundary, whose channel's previous
subcarrier was of another grant, in a symbol after its burst's first,
refuses the read. The engine then captures the write in stage 3 again and
tries five cycles later, on the channel five slots further on. Any cycle
in between whose input is an empty slot, a pilot, an unmapped bin or the
first data subcarrier of another burst takes the port at once. Until the
read, every input from the first cycle of the wait is therefore a data
subcarrier, and stage 3, three cycles behind the input, holds a write at
every try after the first three cycles. The read of a context that stays
pending therefore waits

    wait = d + 5 (r + 1)

cycles, where r is the number of refused tries and d (0 to 3) is the
number of cycles at the start of the wait in which stage 3 holds no write
to capture. Only grant boundaries outside the grants' pilot symbols
refuse.

Successive tries fall on channels five slots apart. They visit all eight
channels before they return to one, five wheel turns later. The grant
boundaries of one channel are at least Q bins apart, also across the end
of a symbol, because every grant lies inside its symbol (section 5.4). A
channel therefore refuses at most once in one run of refusals, which
limits r to 8. With every slot valid all channels are at the same bin and
their boundaries fall in the same wheel turns, so r is at most 2, and the
largest d and r do not occur together.

Consecutive fits start max(121, 106 + wait) cycles apart, and their
reports enter the FIFO as far apart, when the second fit's context is
pending at the start of the first fit's mer division, stays pending, and
the FIFO takes each report at once.

The order is kept in a queue of context indices with at most one entry
for each context, so the queue never overflows. A context whose report
is dropped (below) keeps its entry. If its next burst has ended when the
engine reaches the entry, the new report is read in that place. If the
burst is still running, the entry is skipped in one cycle, and the
context joins the end of the queue when the burst ends.

With the report FIFO taking each report at once, a context with n
entries ahead of it is read within 2 + wait + n S cycles of the cycle in
which its last write lands, where S is the largest fit spacing of the
traffic (table below). Two of
these cycles mark it pending and bring it to the head of the queue. An
entry ahead is a report (the fit in progress, the fetched context or a
pending context) or an entry that is skipped. A skipped entry takes one
cycle, or at most nine when its context restarts while the engine waits
for it, because a burst's first data subcarrier follows its own pilot,
which lets the read through. At most 129 entries can be ahead (the other
127 contexts, the fit in progress and the fetched context), so every
pending context is read within 2 + wait + 129 S cycles.

The worst cases are given below by traffic. Each is reached in the fit
unit testbench. The first needs two channels with an unmapped minislot
before a grant start at which two other channels change grant. The second
needs channels with different numbers of empty slots ahead of a grant
boundary, so that the tries meet it on all eight channels in turn.

=================================  =====  =====  =====  =======  =============
Traffic                            r      d      Wait   S        Service bound
=================================  =====  =====  =====  =======  =============
Every slot valid                   2      2      17     123      15,886
Any, with empty slots              8      3      48     154      19,916
=================================  =====  =====  =====  =======  =============

A context is read in time when the next burst on it starts no earlier
than its service bound after its burst ended. With 4,096-bin symbols
(32,768 cycles) every context whose next burst starts one symbol or more
after the end of its burst is read in time with any traffic. With
2,048-bin symbols (16,384 cycles) the bound shows this when every slot is
valid, and with empty slots it exceeds 16,384 cycles. A map can reuse a
context sooner, for example when a grant that ends late in symbol K-1
moves to the first bins of the next frame. A context that is still
pending when the next burst on it starts loses its report, which
``drop_cnt`` counts. A report is lost only when its context is reused
first, that is, when the next burst on it starts before the reports ahead
of it leave time to read it.

If a burst starts (its first data subcarrier in symbol 0) on a context
that is still pending, the unreported burst is dropped, ``drop_cnt``
counts it, and the new burst starts from zero. Two bursts' sums are
never mixed. When the report FIFO is full the fit engine waits, so a MAC
that holds ``mac_out_tready`` low long enough makes later bursts drop,
and each drop is counted.

A ``BIST_START`` write flushes the fit engine, because the run
overwrites the contexts. The flush starts in the cycle in which the
partition decodes the write, and it clears the pending flags, the queue,
the fetched context and the fit in progress. A count of the pending
flags is kept beside them, and every burst that the flush loses is added
to ``drop_cnt`` in one step, with saturation at 255. The Parisite-CEQ
interface, section 10.4, gives what is counted and from which cycle. An
alignment error does not flush the fit engine. The contexts are indexed
by channel and grant, so pending contexts stay pending across a
realignment and are reported.

8.2 Report FIFO and credits
---------------------------

The report FIFO holds eight words. The partition sends a word on
``rpt_*`` only while it holds a credit. It starts with ``RPT_CREDITS``
credits after reset and regains one for each ``rpt_credit`` pulse. When
sources meet in one cycle the FIFO takes the frame report first, then a
status report, then a burst report. A frame report that finds the FIFO
full is dropped and counted in ``drop_cnt``.

A status request that finds the FIFO full is held until there is room,
and so is the status report that ends a BIST run. The two are held apart,
and the run's report never joins a held request. Further ``STATUS_REQ``
writes join the held request, and a run that ends while the previous
run's report is held joins that report. When both are held, the
request's report enters the FIFO first.

8.3 Report words
----------------

Bits 63:60 of a report word give its kind. Kinds 1 to 3 leave bits 63:62
at zero, so the top does not carry those two bits from the partition pins.

====== ========= =========================================================================
Kind   Name      Fields
====== ========= =========================================================================
1      burst     [59:57] channel, [56:53] grant, [52:39] N, [38:23] mer, [22:11] phase,
                 [10:0] slope
2      status    [59:52] align_err, [51:44] map_err, [43:36] drop_cnt, [35:28] reserved,
                 [16] bist_done, [12:0] bist_fail (one bit for each macro)
3      frame     [47:32] frame number, [0] mapped
====== ========= =========================================================================

The counters saturate at 255 and are cleared by reset only.
``bist_done`` is set in every status report after the first BIST run
since reset, and ``bist_fail`` holds the result of the last run and is 0
until the first run ends. Its bits 7 to 0 are state banks 7 to 0, bits 8
and 9 map buffers 0 and 1, bits 10 and 11 context macros A and B, and
bit 12 the delay line.

9 Memory BIST
=============

A write to ``BIST_START`` runs a March C- test (up w0; up r0 w1; up r1 w0;
down r0 w1; down r1 w0; up r0) on all 13 macros at once, with all-zero
and all-one words. The BIST takes every macro through its wrapper for the
run. The partition drops FFT input during the run, clears both maps'
committed flags and every pending burst (counting the lost bursts in
``drop_cnt``, section 8.1), and realigns afterwards (section 5.2). Words
of the frame in progress that reached the partition before the
``BIST_START`` write may or may not be output. When the run
ends it sends a status report with ``bist_done`` set and a fail bit for
each macro that miscompared. That report is held apart from a held status
request while the report FIFO is full (section 8.2). Traffic that arrives
during the run is lost and no error is counted for it, so neither a map
entry past 255 nor a refused ``MAP_COMMIT`` is counted in ``map_err``.

The run has a fixed length. March C- makes ten accesses to each word, one
in the first and in the last element and two in each of the other four.
The smaller macros take only the addresses of the 256-word sequence that
fall inside them, so all 13 finish in the 2,560 cycles of the largest. The
status report that ends the run is on ``rpt_valid`` 2,568 cycles after the
``BIST_START`` write is at the partition's pins, provided the report FIFO
is empty and a credit is held. The cycles add up as the table shows.

=========================================== ==========
Stage                                       Cycles
=========================================== ==========
Configuration input register                1
Controller start                            1
March C-, 10 accesses on 256 words          2,560
Drain of the last reads and compares        3
Done flag, status entry, report register    3
Total                                       2,568
=========================================== ==========

10 Scan and clock gating
========================

The design has full scan. Scan ports stand in the RTL with outputs tied
low. The chains are stitched after placement, each within one clock
domain. Clock gates use ``ceq_clock_gate``, whose test enable is
``scan_en``, so every gated register shifts. ``test_mode`` bypasses the
reset synchronizers.

11 Verification
===============

11.1 Workloads
--------------

The testbench has a sustained run and a virus run. The sustained run
drives every channel at 102.4 M subcarriers/s with mixed grant layouts,
modulations and pilot patterns, and prints ``FIGURE channel_msps``, the
rate per channel of subcarriers whose outputs match the reference model.

The virus run drives every channel at the same rate with the FFT's
symbol gaps, every minislot of the symbol granted in 4096-QAM on pilot
pattern 3, full-scale random data and every macro at its highest access
rate within that load. Its power window lies inside a symbol, where valid is high in
every cycle, because all eight channels are symbol aligned and idle
together in the gaps. A static drop taken over the gaps would be
understated by the ratio of the window's current to the average, which
is 1 / 0.773 for the data-dependent part. Its power is reported as a
ratio to the sustained run's. Valid in every cycle without gaps is a
functional test only.

11.2 Mutants left alive
-----------------------

The sign-off command draws 30 mutants over all modules and 20 in control
logic at each level. The table lists those that the testbenches leave
alive, with the reason why no test at that level can catch them. Every
one but the last changes no output under the inputs that this
specification allows, or changes only timing that *Parisite-CEQ
interface* leaves free.

=========== =================== ===================================== ===================================================
Level       Unit                Mutant                                Reason
=========== =================== ===================================== ===================================================
partition   ``ceq_state``       bit 2 of a forwarded omega held at 0  A save is forwarded into a pilot update only when
                                                                      the next symbol updates the word. That symbol is a
                                                                      pilot symbol of the grant or the first of a frame,
                                                                      so it starts from zero and the grant saves again at
                                                                      its end. A forwarded theta or omega is never
                                                                      loaded.
partition   ``ceq_burst_fit``   zero-divisor flag loaded in every     The flag is read only in the result state, and the
                                state but the divide start            divide state before it loads it from the same
                                                                      divisor.
both        ``ceq_burst_fit``   count loaded with 14 in the idle      The idle state always comes right before the load
                                state instead of the load state       state, and nothing else writes the count between
                                                                      them, so the first multiply starts from the same
                                                                      count.
partition   ``ceq_burst_fit``   read pointer of the fit order set to  The head then passes the 127 stale entries of the
                                1 instead of 0 at a reset or a flush  queue, one in each cycle, and skips each, because
                                                                      no context is pending after a reset or a flush.
                                                                      The pointers agree again 128 cycles later. No
                                                                      burst can end that soon, because the partition
                                                                      must first align and every subcarrier spends 16
                                                                      wheel turns (128 cycles) in the delay line.
partition   ``ceq_ingest``      bit 7 of channel 0's map pointer      The inverted bit also feeds the register's hold
                                inverted at the register output       path, so it toggles in every cycle in which the
                                                                      pointer is not written. Channel 0 reads its pointer
                                                                      five cycles after a write, or a multiple of eight
                                                                      cycles later still, so it always reads the true
                                                                      value.
partition   ``ceq_mbist``       BIST read request to the delay line   The extra reads come only during a BIST run, and no
                                held at 1                             compare and no output takes their data.
top         ``ceq_cdc_fifo``    bit 2 of the outbound write pointer   A stopped writer clears its pointer once it sees
                                left out of the restart test          its reader stopped, and restarts only after that,
                                                                      so the pointer is zero whenever the other terms
                                                                      hold. Only a reset shorter than the 16 cycles of
                                                                      section 2.2 could leave it elsewhere.
top         ``ceq_clock_gate``  read clock gate of context macro A    The macro reads only when its own read enable is
                                held on                               set, so the gate saves power only.
top         ``ceq_edge_pipe``   report credit taken from the first    The credit reaches the partition one cycle earlier.
                                spine stage instead of the second     It still follows the departure of its word from the
                                                                      top's buffer, so no word is lost or repeated, and
                                                                      only packet timing that the interface leaves free
                                                                      moves.
top         ``ceq_map``         swap taken with a ``MAP_ENTRY``       This one changes an output. The partition
                                write in the same cycle               testbench's ``maps`` run catches it by rewriting a
                                                                      committed map's entry at every cycle from 12
                                                                      before to 12 after ``sof``. At the top the MAC
                                                                      cannot place a write on a partition's pins to the
                                                                      cycle.
=========== =================== ===================================== ===================================================

12 RTL freeze and physical data
===============================

The RTL is frozen at commit 00961a3. Its last change set the
interpolator's queues to the depths of section 7.2, which follow from the
map rule of section 5.4. A later RTL change needs a reason from a report,
a review row or a failing test.

The outline of the partition and the die that follows from it are fixed
with the RTL. The routed partition of run R18 holds the cells below.

========================================== ======================
Item                                       Value
========================================== ======================
Partition outline                          168 x 142.88 um
Partition core (1.08 um margins)           165.84 x 140.72 um
Macro footprints (13 macros)               7,116 um2
Routed standard-cell area (62,857 cells)   8,393 um2
Partition utilization                      52.4% (53% target)
Die                                        732 x 333.728 um
========================================== ======================
