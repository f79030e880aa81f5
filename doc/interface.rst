=====================================================
Parisite-CEQ interface
=====================================================

1 Design
========

Parisite-CEQ is seen at two levels. The chip top ``ceq_top`` has the pins
of eight FFT engines, eight LDPC decoders and one MAC, with the clock,
reset and test pins. Each of its eight partitions ``ceq_part`` serves one
FFT engine and one LDPC decoder, and talks to the top through a
configuration bus and a report port. This document gives what a testbench
sees at both levels. The arithmetic that produces the output values is
given in the specification, *Parisite-CEQ channel estimator and
equalizer*, section 6, and is not repeated here.

In the tables, P is a partition number (0 to 7), ``core`` is
``core_clk`` and ``fabric`` is ``fabric_clk``.

2 Top-level ports
=================

The top has the ports below. A ``static`` port is held constant within a
mode.

===================== ====== ===== ======== ================================================
Port                  Dir    Width Clock    Meaning
===================== ====== ===== ======== ================================================
``core_clk``          in     1              core clock, 943 ps
``core_rst_n``        in     1     async    core domain reset, active low
``fabric_clk``        in     1              fabric clock, 2.0 ns, asynchronous to core
``fabric_rst_n``      in     1     async    fabric domain reset, active low
``fftP_data``         in     32    core     FFT word of partition P (section 5.1)
``fftP_valid``        in     1     core     ``fftP_data`` carries a word
``ldpcP_data``        out    40    core     LDPC word of partition P (section 5.2)
``ldpcP_valid``       out    1     core     ``ldpcP_data`` carries a word
``mac_in_tdata``      in     64    fabric   inbound beat (section 6.1)
``mac_in_tkeep``      in     8     fabric   must be 8'hFF
``mac_in_tlast``      in     1     fabric   last beat of a packet
``mac_in_tvalid``     in     1     fabric   the MAC offers a beat
``mac_in_tready``     out    1     fabric   the chip takes the offered beat
``mac_out_tdata``     out    64    fabric   outbound beat (section 6.2)
``mac_out_tkeep``     out    8     fabric   always 8'hFF
``mac_out_tlast``     out    1     fabric   last beat of a packet
``mac_out_tvalid``    out    1     fabric   the chip offers a beat
``mac_out_tready``    in     1     fabric   the MAC takes the offered beat
``test_mode``         in     1     static   1 in scan test, bypasses the reset synchronizers
``scan_en``           in     1     static   1 shifts the scan chains
``scan_in``           in     40    shift    scan chain inputs
``scan_out``          out    40    shift    scan chain outputs
===================== ====== ===== ======== ================================================

In mode ``func``, ``test_mode`` and ``scan_en`` must be 0. Scan chain
``4P+c`` is chain ``c`` of partition P, chains 32 to 37 are clocked by
``core_clk`` and chains 38 and 39 by ``fabric_clk``. In mode ``shift`` both
clock pins run at 10 ns.

3 Partition ports
=================

The partition has only ``core_clk``, and its ports are listed below. Every
input is sampled by a register at the partition edge, and every output
comes from a register there.

===================== ====== ===== ======== ================================================
Port                  Dir    Width Clock    Meaning
===================== ====== ===== ======== ================================================
``core_clk``          in     1              core clock
``core_rst_n``        in     1     core     synchronous reset, active low
``test_mode``         in     1     static   scan test
``scan_en``           in     1     static   shifts the scan chains
``scan_in``           in     4     core     scan chain inputs
``scan_out``          out    4     core     scan chain outputs
``fft_data``          in     32    core     FFT word (section 5.1)
``fft_valid``         in     1     core     ``fft_data`` carries a word
``ldpc_data``         out    40    core     LDPC word (section 5.2)
``ldpc_valid``        out    1     core     ``ldpc_data`` carries a word
``cfg_valid``         in     1     core     a configuration write in this cycle
``cfg_addr``          in     16    core     register address (section 7)
``cfg_data``          in     32    core     write data
``rpt_valid``         out    1     core     ``rpt_data`` carries a report word
``rpt_data``          out    64    core     report word (section 9)
``rpt_credit``        in     1     core     one credit returned in each cycle it is 1
===================== ====== ===== ======== ================================================

The FFT input and the configuration bus have no back-pressure, and
``ldpc_data`` has none either. The report port sends a word only while the
partition holds a credit (section 10.5).

4 Clocks and resets
===================

4.1 Reset timing
----------------

Every flip-flop is reset synchronously, so both clocks must run while a
reset pin is low. Each reset pin must be held low for at least 16 cycles of
both clocks. At the top, the logic of a domain enters and leaves reset
three cycles of its own clock after its pin changes. The partitions follow
``core_rst_n`` seven core cycles after the top pin. Because the pins are
asynchronous, either figure can be one cycle later.

With ``test_mode`` at 1 the pins bypass the synchronizers and their hold
stage, which takes three cycles off both figures. The logic of each domain
at the top then follows its pin at the next edge of its own clock, and the
partitions follow ``core_rst_n`` four core cycles after the top pin.

At the partition, ``core_rst_n`` is synchronous. A transfer at the
partition's inputs (a configuration write, a credit or an FFT word) is
taken exactly when ``core_rst_n`` is 1 at the pin in the same cycle. A
transfer in the first cycle in which the pin is 1 is therefore taken, and
one in the last cycle in which it is 0 is lost. ``ldpc_valid`` and
``rpt_valid`` fall to 0 within two cycles after ``core_rst_n`` falls to 0
at the pin, and words in flight are lost.

4.2 Reset of one domain alone
-----------------------------

The table below gives what a reset of one domain does while the other
keeps running.

==================== ==================================================================
Reset                Effect
==================== ==================================================================
``core_rst_n``       Partitions and the top's core side are reset. Registers, maps,
                     error counts and report buffers are cleared, and the frame
                     number returns to 16'hFFFF. ``ldpcP_valid`` is 0. Partitions drop
                     FFT input until they realign (section 5.1). Both CDC FIFOs are
                     emptied. ``mac_out`` stays legal (section 6.3) and
                     ``mac_in_tready`` is 0.
``fabric_rst_n``     The MAC side is reset. Both CDC FIFOs are emptied.
                     ``mac_in_tready`` and ``mac_out_tvalid`` are 0. Partitions keep
                     running with their maps, registers and counts.
==================== ==================================================================

After ``core_rst_n`` falls alone, ``mac_in_tready`` falls within four core
cycles and then three fabric cycles. A beat taken before then belongs to
the packet that the reset cuts.

After a reset of either domain, ``mac_in_tready`` stays 0 until both
domains are out of reset and both FIFOs have restarted (section 10.6). It
rises within 32 fabric cycles after the later of the two domains leaves
reset. A beat that the MAC offers in the first cycle after a reset ends
is held by the MAC, as AXI4-Stream requires, and taken once
``mac_in_tready`` rises.

5 Stream formats
================

5.1 FFT word and slot wheel
---------------------------

Each FFT engine interleaves its eight channels on a wheel of eight slots,
one word per cycle, and slot s carries channel s. A slot whose valid is 0
carries nothing. The word has the fields below.

======== ========= ===========================================================
Bits     Field     Meaning
======== ========= ===========================================================
31       ``sof``   first word of a frame (bin 0 of symbol 0)
30       ``sos``   first word of a symbol (bin 0)
29:15    ``i``     received sample Y, real part, 15 bits signed, 12 fraction
14:0     ``q``     received sample Y, imaginary part, same format
======== ========= ===========================================================

Every symbol of a channel is presented as its FFT bins in order from bin
0. A symbol has at least 16 and at most 4,096 bins. The eight channels
are symbol and frame aligned, so the wheel turn that carries bin 0 carries
it for channels 0 to 7 in slots 0 to 7, each with ``sos`` set, and with
``sof`` set as well at a frame start. In every other turn any slot may be
empty.

The wheel is aligned to the stream. After reset, after an alignment error
and after a memory BIST run, the partition drops input until it takes a
valid word with ``sof`` as slot 0. It takes that word only if it has
watched the eight cycles before it, out of reset, and none of them carried
a valid word with ``sof``. A release of reset inside a frame-start wheel
turn therefore waits for the next frame, and no ``sof`` is taken in the
first eight cycles after reset.

Once aligned, the wheel runs freely. The partition counts an alignment
error in ``align_err`` and realigns when a valid word with ``sof`` is not
in slot 0, or when the valid words of one wheel turn disagree on ``sos``
or on ``sof``. In a frame-start turn whose valid words disagree on
``sof``, the ``sof`` in slot 0 is taken (frame report, frame number and
map swap) before the partition realigns. A channel's bin counter is
cleared by its word with ``sos`` and advances on each of its valid words.
Its symbol counter is cleared by ``sof`` and advances on each later
``sos``.

5.2 LDPC word
-------------

Each data subcarrier of a mapped grant, in a mapped frame and in a symbol
below K, gives one LDPC word with the fields below. Pilots, unmapped
subcarriers and unmapped frames give none.

======== ================ ==========================================================
Bits     Field            Meaning
======== ================ ==========================================================
39       ``last``         last data subcarrier of the burst (grant's last in symbol K-1)
38:36    ``channel``      channel 0 to 7 of the partition
35:28    ``reliability``  unsigned, specification, section 6.9
27:14    ``i``            equalized sample Z', real part, 14 bits signed, 11 fraction
13:0     ``q``            equalized sample Z', imaginary part, same format
======== ================ ==========================================================

Output words keep the input order. The delay from a word at ``fft_data``
to its LDPC word at ``ldpc_data`` is fixed and is the same for every word
from one reset to the next. It contains the 16 wheel turns (128 cycles) of
the delay line. Empty slots inside a symbol do not change it. A data
subcarrier whose own next pilot arrives 16 or more wheel turns after it
therefore takes H_p, the H_ls of the pilot before it (specification,
section 6.5). At the top the edge pipeline adds three cycles at the FFT
pins and three at the LDPC pins, so the top's delay is the partition's
plus six cycles.

6 MAC packets
=============

6.1 Inbound packets
-------------------

The MAC sends AXI4-Stream packets of 64-bit beats, each with ``tkeep``
8'hFF. Beat 0 is a header with the fields below.

======== ========== ==================================================================
Bits     Field      Meaning
======== ========== ==================================================================
63:56    type       8'h01 configuration, 8'h02 map
55:48    mask       bit P set: partition P takes the packet
47:32    value      type 1: number of writes n (1 to 64), type 2: frame number
31:0     extra      type 1: 0 (ignored), type 2: length in bits 24:16 (1 to 256)
                    and symbols per frame K in bits 5:0 (1 to 63), other bits 0 (ignored)
======== ========== ==================================================================

A configuration packet has n write beats after the header, the last with
``tlast``. A write beat holds the address in bits 63:48 and the data in
bits 31:0, and bits 47:32 are ignored.

A map packet has ceil(length / 2) entry beats after the header, with entry
2i in bits 63:32 and entry 2i+1 in bits 31:0. The unused half of the last
beat of an odd length is ignored. A commit beat with ``tlast`` follows,
with 16'hC000 in bits 63:48, the frame number in bits 47:32 and 0 in
bits 31:0.

The top turns a map packet into writes to every partition in its mask, in
this order: ``MAP_HDR`` with ``{symbols, length, frame}`` as in section 7,
one ``MAP_ENTRY`` write at 16'h1000 + i for each entry i, and
``MAP_COMMIT`` with the frame number. Entries past 255 reach addresses
16'h1100 and up, which the partition drops and counts (section 8).

The top drops a packet, counts it in ``pkt_err`` and discards its beats
up to and including the next ``tlast`` when any of these holds:

* the type is not 1 or 2, or a configuration packet has n = 0 or more
  than 64
* a beat has ``tkeep`` other than 8'hFF
* ``tlast`` comes before or after the beat where the header puts it
* the commit beat's bits 63:48 are not 16'hC000, its bits 31:0 are not 0,
  or its frame differs from the header's

Writes are sent to the partitions as their beats arrive. Writes that a
dropped packet made before its error was seen stay made. For a map
packet they are in the idle map, which stays uncommitted. The beat that
shows the error makes no write.

6.2 Outbound packets
--------------------

Each outbound packet carries one to four report words of one partition.
Its header beat has the fields below, and the report words (section 9)
follow, the last with ``tlast``.

======== =========== =============================================================
Bits     Field       Meaning
======== =========== =============================================================
63:56    kind        8'hA1
55:51                0
50:48    partition   partition that sent the words
47:40    count       number of report words in the packet (1 to 4)
39:8                 0
7:0      pkt_err     inbound packets dropped, saturating at 255
======== =========== =============================================================

The top serves the partitions in round-robin order. Each packet goes to
the first partition after the one served last, counting upward and from 7
back to 0, whose buffer holds a word. After a core reset the count starts
at partition 0. A packet carries every word that the partition's buffer
holds when its header is formed, up to four, and a word that arrives
while the packet is sent waits for the partition's next turn. The words
of one partition leave in the order in which the partition sent them.
``pkt_err`` is cleared by a core reset only.

6.3 AXI4-Stream through a reset
-------------------------------

``mac_out`` keeps the AXI4-Stream rules through a reset of the core
domain alone. A beat already offered stays valid and unchanged until it is
taken. An outbound packet that is open when the core domain is reset is
then closed by one abort beat, 8'hAB in bits 63:56 and 0 elsewhere, with
``tlast``. The MAC discards a packet that ends in an abort beat. A reset
of the fabric domain drops ``mac_out_tvalid`` with the rest of the MAC
side.

An inbound packet that a reset of either domain cuts is lost. After a
reset of the core domain alone, the top discards the rest of that packet
up to its ``tlast``, so the next beat it decodes is a header. After a
reset of the fabric domain, the first beat taken is a header. Writes that
the cut packet made before the reset stay made if the partitions were not
reset. Whether a cut packet is counted in ``pkt_err`` is free. New
packets start in
either direction only when both domains are out of reset.

7 Configuration registers
=========================

Configuration is write-only. A write to an address not listed below is
ignored, and so are the unused bits of a listed register. The registers
are these.

+------------+----------------+-------+------------------------------------------+----------+--------------------+
| Address    | Name           | Bits  | Field                                    | Reset    | Takes effect       |
+============+================+=======+==========================================+==========+====================+
| 16'h0000   | ``SC_BASE``    | 11:0  | bin B of minislot 0's first subcarrier   | 0        | next ``sof``       |
+------------+----------------+-------+------------------------------------------+----------+--------------------+
| 16'h0001   | ``MINISLOT``   | 0     | 1: 16 subcarriers per minislot, 0: 8     | 1        | next ``sof``       |
+------------+----------------+-------+------------------------------------------+----------+--------------------+
| 16'h0002   | ``LOOP_GAIN``  | 2:0   | kp shift                                 | 2        | next ``sof``       |
+------------+----------------+-------+------------------------------------------+----------+--------------------+
|            |                | 6:4   | ki shift                                 | 5        | next ``sof``       |
+------------+----------------+-------+------------------------------------------+----------+--------------------+
| 16'h0003   | ``NOISE_INIT`` | 15:0  | noise state loaded at symbol 0           | 16'h0010 | next ``sof``       |
+------------+----------------+-------+------------------------------------------+----------+--------------------+
| 16'h0004   | ``FRAME_SET``  | 15:0  | number of the frame that starts at the   | none     | next ``sof``, once |
|            |                |       | next ``sof``                             |          |                    |
+------------+----------------+-------+------------------------------------------+----------+--------------------+
| 16'h0005   | ``STATUS_REQ`` | any   | send a status report                     |          | at once            |
+------------+----------------+-------+------------------------------------------+----------+--------------------+
| 16'h0006   | ``BIST_START`` | any   | run memory BIST (section 10.4)           |          | at once            |
+------------+----------------+-------+------------------------------------------+----------+--------------------+
| 16'h0010   | ``MAP_HDR``    | 15:0  | frame                                    | none     | at once            |
+------------+----------------+-------+------------------------------------------+----------+--------------------+
|            |                | 24:16 | length (1 to 256)                        |          |                    |
+------------+----------------+-------+------------------------------------------+----------+--------------------+
|            |                | 30:25 | symbols per frame K (1 to 63)            |          |                    |
+------------+----------------+-------+------------------------------------------+----------+--------------------+
| 16'h0011   | ``MAP_COMMIT`` | 15:0  | frame                                    | none     | at once            |
+------------+----------------+-------+------------------------------------------+----------+--------------------+
| 16'h1000+i | ``MAP_ENTRY``  | 31:0  | map entry i (section 8)                  | none     | at once            |
+------------+----------------+-------+------------------------------------------+----------+--------------------+

The four frame registers at the top of the table are read once at each
``sof`` and hold for the whole frame. ``FRAME_SET`` is held until the
next ``sof``, used there once, and then forgotten. A second ``FRAME_SET``
before that ``sof`` replaces the first. Writes to 16'h1100 to 16'h11FF
are entries past 255, which are dropped and counted in ``map_err``.

8 Map
=====

The partition holds two maps of 256 entries. One is in use for the
current frame and the other is idle, and every map write goes to the idle
one. A map entry is one grant, with the fields below.

======== ============== ==============================================================
Bits     Field          Meaning
======== ============== ==============================================================
31:29    channel        channel 0 to 7
28:25    grant          index of the grant within its channel (0 to 15)
24:17    first          first minislot m0 (0 to 255)
16:13    count          minislots minus one (1 to 16 minislots)
12:10    modulation     bits per subcarrier divided by 2 (1 QPSK to 6 4096-QAM)
9:8      pattern        pilot pattern (specification, section 6.2)
7:0      reserved       ignored
======== ============== ==============================================================

``MAP_HDR`` clears the idle map's committed flag and sets its frame,
length and K. ``MAP_ENTRY`` writes one entry of the idle map.
``MAP_COMMIT`` marks the idle map committed when all of these hold, and
otherwise is refused and counted in ``map_err``:

* its frame equals the header's
* exactly ``length`` entries, 0 to ``length`` - 1 in order, have been
  written since the header, and no other entry write has been made since
  it
* the header's length and K are in range
* entries are sorted by channel and then by first minislot
* the grant indices of each channel run 0, 1, 2 and so on, so a channel
  has at most 16 grants
* grants of one channel do not overlap, and m0 plus the minislot count is
  at most 256
* every modulation is 1 to 6

A committed map must also meet the rule of the specification, section
5.4, that every grant lies inside the mapped symbols of its channel. The
commit cannot check that rule, and the same section says what is left
unspecified after a map that breaks it.

At each ``sof`` the new frame number is the pending ``FRAME_SET`` value,
or else the old number plus one. After reset the old number is 16'hFFFF,
so the first frame is 0. If the idle map is committed for the new number,
it goes into use and the other map becomes idle and uncommitted.
Otherwise the frame runs unmapped, with no LDPC output and no burst
reports, and ``map_err`` counts it. Every ``sof`` sends a frame report
(section 9).

9 Report words
==============

Bits 63:60 of a report word give its kind. Bits that the table does not
list are 0.

+------+--------+-------+----------------------------------------------------+
| Kind | Name   | Bits  | Field                                              |
+======+========+=======+====================================================+
| 1    | burst  | 59:57 | channel                                            |
+------+--------+-------+----------------------------------------------------+
|      |        | 56:53 | grant                                              |
+------+--------+-------+----------------------------------------------------+
|      |        | 52:39 | N, data subcarriers in the burst                   |
+------+--------+-------+----------------------------------------------------+
|      |        | 38:23 | mer, unsigned                                      |
+------+--------+-------+----------------------------------------------------+
|      |        | 22:11 | phase, signed                                      |
+------+--------+-------+----------------------------------------------------+
|      |        | 10:0  | slope, signed                                      |
+------+--------+-------+----------------------------------------------------+
| 2    | status | 59:52 | ``align_err``                                      |
+------+--------+-------+----------------------------------------------------+
|      |        | 51:44 | ``map_err``                                        |
+------+--------+-------+----------------------------------------------------+
|      |        | 43:36 | ``drop_cnt``                                       |
+------+--------+-------+----------------------------------------------------+
|      |        | 35:28 | reserved, 0                                        |
+------+--------+-------+----------------------------------------------------+
|      |        | 16    | ``bist_done``                                      |
+------+--------+-------+----------------------------------------------------+
|      |        | 12:0  | ``bist_fail``, one bit for each macro              |
+------+--------+-------+----------------------------------------------------+
| 3    | frame  | 47:32 | number of the frame that starts at this ``sof``    |
+------+--------+-------+----------------------------------------------------+
|      |        | 0     | 1 if the frame is mapped                           |
+------+--------+-------+----------------------------------------------------+

The burst fields are computed as in the specification, section 8.1. The
three counters saturate at 255 and are cleared by reset only. A status
report carries the counters as they stand when it enters the report FIFO.
``bist_done`` is 1 in every status report that enters the report FIFO
after the first BIST run has ended, and ``bist_fail`` holds the result of
the last run and is 0 until the first run ends. The ``bist_fail`` bits map
to the macros as follows.

========== ==========================================
Bits       Macros
========== ==========================================
7:0        state bank of channel c in bit c
9:8        map buffer 1 in bit 9, map buffer 0 in bit 8
11:10      burst context macro B in bit 11, macro A in bit 10
12         delay line
========== ==========================================

A burst report is sent for each burst of a mapped frame, in the order in
which its context is read by the fit engine. A status report is sent for
each ``STATUS_REQ`` write that is not merged into a held request, and at
the end of each BIST run that is not merged into the previous run's held
report (section 10.5). A frame report is sent at every ``sof`` that the
partition takes, the one it aligns to included.

10 Where requests meet
======================

10.1 Configuration writes and sof
---------------------------------

The frame registers and ``FRAME_SET`` are read at ``sof``, and a write in
the middle of a frame never changes the frame in progress. A write that
reaches the partition's pins more than eight cycles before the FFT word
with ``sof`` takes effect at that ``sof``. A write that reaches them more
than eight cycles after it takes effect at the next ``sof``. Within eight
cycles either way the order is free, and the write takes effect at one of
the two.

The same window holds for ``FRAME_SET``, whose value is then used at one
of the two frame starts, and for ``MAP_COMMIT``. A commit inside the
window may or may not be used at that ``sof``. If it is not, the frame
runs unmapped and is counted.

The MAC places its writes by their delay to the partitions' pins. At the
rated clocks the inbound FIFO never backs up. A configuration write,
``MAP_HDR``, ``MAP_COMMIT`` and entry 2i of an entry beat are then at the
partitions' pins from the sixth core clock edge after the fabric edge that
takes their beat at ``mac_in``, or from the seventh when the FIFO's
pointer synchronizer resolves late, which is 5 to 7 core cycles after the
beat is taken. Entry 2i+1 follows one core cycle later. An FFT word is at
the same pins three core cycles after it is at ``fftP_data``.

10.2 Map writes and the map in use
----------------------------------

Map writes go only to the idle map, so a write never meets a read of the
map in use. A map for frame N+1 must not be started until frame N has
started, because ``MAP_HDR`` clears the idle map, which until then holds
map N. The MAC therefore writes map N+1 after it has received the frame
report of frame N, and commits it more than eight cycles before the
``sof`` of frame N+1. A map written while its frame is already running is
never used, because its frame number has passed.

A ``MAP_ENTRY`` write within eight cycles of the FFT word with ``sof``
either reaches the idle map before the swap, withdraws its commit and
leaves the frame unmapped and counted, or reaches the map that the swap
has just made idle. It never changes the map in use.

10.3 Burst contexts
-------------------

A burst context is read, updated and written back for each data
subcarrier of its burst. The same context returns exactly eight cycles
later, because its index is ``{channel, grant}``. The write lands by the
seventh cycle or a bypass register supplies it, so every update sees all
earlier updates of its burst and the macro is never read at an address in
the cycle in which it is written there. The burst report's N equals the
burst's number of data subcarriers.

A context becomes pending in the cycle in which the last write of its
burst lands, so the fit engine reads it no earlier than the next cycle.
The cycles in which the fit engine may take the context read port are
given in the specification, section 8.1. When a burst starts on a context
that is still pending, the unreported burst is dropped and counted in
``drop_cnt``, and the new burst starts from zero. The fit engine never
reads a context in the cycle in which a burst starts on it. The sums of
two bursts are never mixed. A burst whose frame ends before symbol K-1
gives no report and no count, and the next frame's burst on that context
starts from zero.

10.4 Memory BIST and traffic
----------------------------

A ``BIST_START`` write hands all 13 macros to the BIST for a run of fixed
length, which the specification gives in section 9 together with the
cycle on which its status report leaves the partition, and clears both
maps' committed flags. During the run the FFT input is dropped without a
count, ``ldpc_valid`` is 0, and map writes are lost. Neither an entry past
255 nor a refused ``MAP_COMMIT`` is counted in ``map_err`` during the run.
Writes to the other registers take effect as usual. A status request is
served as usual and shows the result of the previous run. Words of the
frame in progress that reached the partition before the ``BIST_START``
write may or may not be output, so the order is free there. A
``BIST_START`` write during a run is ignored. At the end the partition
sends a status report with ``bist_done`` set and realigns (section 5.1).
The MAC must then send a map and, if needed, ``FRAME_SET`` before any
frame is mapped again.

Every burst whose report the run loses is counted in ``drop_cnt``. These
are the contexts still pending when the run starts, the context already
fetched for the next fit, the fit in progress unless its report has
entered the report FIFO, and any burst whose last data subcarrier reaches
the fit engine during the run. The first three are in ``drop_cnt`` from
the third cycle after the ``BIST_START`` write is at the partition's
pins, so the status report of a ``STATUS_REQ`` written in the next cycle
already shows them. A burst whose last data subcarrier is still in the
delay line when the run starts is muted there and gives neither a report
nor a count. After the run, burst reports plus ``drop_cnt`` therefore
equal the bursts whose last data subcarrier reached the fit engine.

10.5 Report credits
-------------------

The partition starts with ``RPT_CREDITS`` (4) credits after reset, spends
one for each word that it sends, and regains one for each cycle in which
``rpt_credit`` is 1. A credit returned in the cycle in which a word is sent
leaves the count unchanged. The partition never sends without a credit.
The top returns a credit when a word leaves its buffer for that partition.
Both ends are cleared by a core reset, and a credit that arrives while the
partition is in reset is lost with the rest of the state.

The report FIFO of the partition holds eight words. When sources meet in
one cycle it takes the frame report first, then the status report, then
the burst report. A frame report that finds the FIFO full is dropped and
counted in ``drop_cnt``. A status request that finds it full is held until
there is room. Further ``STATUS_REQ`` writes while one is held are merged
into it. The status report that ends a BIST run is held apart in the same
way and is never merged into a held request. A run that ends while the
previous run's report is held is merged into that report. When both are
held, the request's report enters the FIFO first. The fit engine waits
while the FIFO is full, so a MAC that holds ``mac_out_tready`` at 0 long
enough makes later bursts drop (section 10.3), and each drop is counted.

10.6 CDC FIFOs
--------------

Each direction has a CDC FIFO of 16 entries. When the inbound FIFO is
full, ``mac_in_tready`` is 0. When it is empty, no configuration write is
made. When the outbound FIFO is full, the top stops taking words from the
partitions' buffers. When it is empty, ``mac_out_tvalid`` is 0. Words are
never lost at full or empty.

A reset of either domain empties both FIFOs on both sides. A side whose
peer is in reset holds its pointers at zero, and the FIFOs restart only
after each side has seen the other out of reset with its pointer at zero.
No word written before a reset is read after it. A packet whose last beat
was taken before ``fabric_rst_n`` fell is decoded whole. Reports that were
in the outbound FIFO or in an open outbound packet when a reset began are
lost without a count. Reports still in the partitions or in the top's
buffers survive a reset of the fabric domain alone.

10.7 Delay line and state banks
-------------------------------

A subcarrier written into the delay line in wheel turn n is read in turn
n + 16, and in that turn the read of an entry comes before the write of
the same entry, in another cycle. Every LDPC word therefore carries the
sample of its own subcarrier. After alignment, no LDPC word comes from a
subcarrier that arrived before the alignment.

When an alignment error is found in slot s of a wheel turn, the words
that the delay line gives out in slots 0 to s of that turn still become
LDPC words (for s = 7 also the word of slot 0 in the next turn). Each of
them carries the estimate that it would have without the error. The
line's later words from before the error give no LDPC word.

The estimate side and the loop side of a state bank use fixed cycles of
the wheel turn, so they never meet, and a word is never read in the cycle
in which it is written.

10.8 Configuration writes and resets
------------------------------------

The top makes no configuration write while the partitions are in reset.
After a core reset the partitions have their reset values and no map, and
every frame runs unmapped until the MAC has written a map for it. After a
reset of the fabric domain alone, the partitions keep their registers and
maps.
