=====================================================
Parisite-CEQ design review
=====================================================

1 Review table
==============

Each row below is a fault that was shown by working a concrete case
through the plan, with its severity, its fix and the test or run that covers
it.

+-----+------------------------------------------------+----------+----------------------------------------------+------------------------------+
| ID  | Failing case                                   | Severity | Fix                                          | Covered by                   |
+=====+================================================+==========+==============================================+==============================+
| D1  | A core reset alone ends in mid-traffic and the | high     | The wheel is aligned to the stream. Input is | ``+test=core_reset``         |
|     | wheel starts at the release, so channel 5 is   |          | dropped until a word with ``sof``, which is  | (release at each wheel       |
|     | taken as slot 0 and runs with channel 0's map, |          | taken as slot 0, and an ``sos`` out of its   | phase), ``+test=align``      |
|     | state and contexts. Nothing in the data shows  |          | slot counts an alignment error and forces    | (misplaced ``sos``)          |
|     | it.                                            |          | realignment.                                 |                              |
+-----+------------------------------------------------+----------+----------------------------------------------+------------------------------+
| D2  | The last words of map N+1 arrive after the     | high     | Map packets carry frame number and length    | ``+test=maps`` (late, early, |
|     | ``sof`` of frame N+1, so that frame runs on    |          | and end with a commit. Only the idle map is  | truncated and oversized      |
|     | the head of map N+1 and the tail of map N-1.   |          | written. A map not committed for the frame   | maps)                        |
|     | An early, truncated or oversized map fails the |          | at ``sof`` leaves the frame unmapped, with   |                              |
|     | same way, silently.                            |          | no output and a count in ``map_err``.        |                              |
|     |                                                |          | Entries past 255 are dropped and counted.    |                              |
+-----+------------------------------------------------+----------+----------------------------------------------+------------------------------+
| D3  | Subcarriers above a grant's last pilot wait    | high     | A fixed delay of 16 wheel turns per channel, | ``+test=grant_edges`` (25    |
|     | for a pilot of another modem or of the next    |          | two subcarriers per word by write mask (128  | kHz spacing, 16-subcarrier   |
|     | symbol. With 16-subcarrier minislots the eight |          | subcarriers, 16 per channel). Interpolation  | minislots on every channel)  |
|     | channels need 120 subcarriers of look-ahead    |          | only between pilots of one grant and symbol, |                              |
|     | against 64 entries, so writes overrun unread   |          | with the nearest estimate held beyond them.  |                              |
|     | data.                                          |          |                                              |                              |
+-----+------------------------------------------------+----------+----------------------------------------------+------------------------------+
| D4  | The loop enters grant B with the residual      | high     | Phase and integrator are saved per burst at  | ``+test=grant_edges``        |
|     | rotation of grant A's modem. At the 4096-QAM   |          | a grant's last subcarrier and loaded at its  | (adjacent 4096-QAM grants    |
|     | corner (63, 63), 0.9 degrees makes B's first   |          | first in the next symbol, from a store read  | with different phase         |
|     | decisions wrong, and a loop gain of 1/16 needs |          | ahead of the barrel. A burst's first symbol  | offsets)                     |
|     | about 16 subcarriers to settle, more than a    |          | starts from its pilot estimate.              |                              |
|     | one-minislot grant holds.                      |          |                                              |                              |
+-----+------------------------------------------------+----------+----------------------------------------------+------------------------------+
| D5  | The MAC holds ``mac_out_tready`` low during    | high     | The fabric side owns the MAC ports. An       | ``+test=core_reset``,        |
|     | beat 3 of a six-beat report and a core reset   |          | offered beat stays valid until taken, an     | ``+test=fabric_reset`` (each |
|     | alone drops ``mac_out_tvalid``, so the next    |          | open packet is closed by an abort beat, the  | in mid-packet both ways,     |
|     | packet joins beat 3. A fabric reset alone cuts |          | reader of each FIFO drops a partial packet,  | protocol assertions on both  |
|     | a map packet and the decoder takes the next    |          | and new packets start only with both domains | MAC ports)                   |
|     | header as map data.                            |          | out of reset.                                |                              |
+-----+------------------------------------------------+----------+----------------------------------------------+------------------------------+
| D6  | Channel 2 gets 40 small grants in a frame,     | high     | At most 16 grants per channel and frame, one | ``+test=maps`` (16 and 17    |
|     | which fit the 256-entry map. Grants 16 to 39   |          | 128-bit context each. The commit check       | grants on one channel)       |
|     | share contexts with earlier grants, so their   |          | refuses a map with a 17th and counts it.     |                              |
|     | reports are wrong without a flag.              |          |                                              |                              |
+-----+------------------------------------------------+----------+----------------------------------------------+------------------------------+
| D7  | At about 2.2 W/mm2 the top's mesh from 50 um   | high     | Shares at 1.25 times virus power of 0.6% for | sign-off ir of run R3:       |
|     | bumps is expected to drop 1.7 to 2.1% at virus |          | the partition and 2.4% for the top. Each     | partition 0.714% (missed,    |
|     | power against a 1.6% share, while a            |          | rail has its own bump array, each bump is    | pending); the top and the    |
|     | partition's grid drops about 0.35% against     |          | fed over its pad, and the M8 and M9 straps   | sum per instance not run yet |
|     | 0.8%.                                          |          | are sized from the first power figure.       |                              |
+-----+------------------------------------------------+----------+----------------------------------------------+------------------------------+
| D8  | 168 x 89 um holds 4,153 um2 of cells at 53%,   | high     | The 53% holds after routing. The outline is  | partition placement in CI    |
|     | but scan, the clock tree, about five hold      |          | sized from the first routed trial and fixed  | with the floorplan check     |
|     | buffers on each of about 1,100 macro inputs    |          | at RTL freeze. The first outline is about    | script; run R3: 52.4% after  |
|     | and repair add 20 to 40%, so the routed        |          | 168 x 103 um.                                | routing (make utilization)   |
|     | partition reads 64 to 74%.                     |          |                                              |                              |
+-----+------------------------------------------------+----------+----------------------------------------------+------------------------------+
| D9  | The sign-off ``utilisation_pct`` counts the    | high     | Utilization is the standard-cell area over   | floorplan check script       |
|     | macros and reads 75% where the plan reads 53%, |          | the core less the macro footprints. The      | (prints both figures)        |
|     | so the floorplan has no fixed target.          |          | sign-off figure is reported beside it.       |                              |
+-----+------------------------------------------------+----------+----------------------------------------------+------------------------------+
| D10 | With ``rpt_ready`` registered, a merge that    | medium   | The report port runs on credits              | ``+test=reports`` (one       |
|     | grants one partition in consecutive cycles     |          | (``rpt_credit``) and the top's buffer covers | partition alone at full      |
|     | takes a word twice and later drops the word    |          | the round trip.                              | rate, then all eight)        |
|     | after the last grant.                          |          |                                              |                              |
+-----+------------------------------------------------+----------+----------------------------------------------+------------------------------+
| D11 | Valid in every cycle is 132.5 M subcarriers/s  | medium   | The virus run drives 102.4 M subcarriers/s   | ``+test=virus`` (input rate  |
|     | per channel, above the FFT's 102.4, so the     |          | per channel with the FFT's symbol gaps and   | printed beside the power),   |
|     | virus power and the grid sized from it come    |          | raises every other activity to its maximum.  | ``+test=sustained``,         |
|     | out 29% high.                                  |          | Valid in every cycle stays a functional      | ``+test=full_valid``         |
|     |                                                |          | test.                                        |                              |
+-----+------------------------------------------------+----------+----------------------------------------------+------------------------------+
| D12 | A 12 um spine has 437 M4 and M6 tracks where   | medium   | A spine of about 24 um, and one broadcast    | run T2: the top's global     |
|     | the configuration and report buses of the four |          | ``cfg_*`` bus with a valid for each          | route overflows over the     |
|     | western partitions need about 460 wires.       |          | partition.                                   | south partitions; open       |
+-----+------------------------------------------------+----------+----------------------------------------------+------------------------------+
| R1  | At a frame start all eight words of the turn   | high     | ``sof`` is taken as slot 0 only after eight  | ``+test=align`` (release in  |
|     | carry ``sof``. If reset ends just before       |          | watched cycles without a valid ``sof``, so a | each of the eight slots),    |
|     | channel 3's word, the partition takes it as    |          | release inside a frame-start turn waits for  | ``+test=bist`` (realignment  |
|     | slot 0 and runs channels 3 to 7 as 0 to 4, and |          | the next frame.                              | after a run)                 |
|     | 0 to 2 as 5 to 7, until the next ``sof``. Only |          |                                              |                              |
|     | seven release cycles per frame do this, so     |          |                                              |                              |
|     | ordinary reset tests pass.                     |          |                                              |                              |
+-----+------------------------------------------------+----------+----------------------------------------------+------------------------------+
| R2  | The FFT word carries no frame number. After a  | high     | ``FRAME_SET`` sets the number of the frame   | ``+test=core_reset`` (MAC    |
|     | core reset alone the partition counts frames   |          | at the next ``sof``, and every ``sof`` sends | restores the number from the |
|     | from 0 while the MAC sends the map for frame   |          | a frame report with the number and whether   | frame reports),              |
|     | 1001, so no map matches again and every later  |          | the frame is mapped, so the MAC can check    | ``+test=maps``               |
|     | frame is unmapped. One missed ``sof`` leaves a |          | and correct it.                              |                              |
|     | lasting offset in the same way.                |          |                                              |                              |
+-----+------------------------------------------------+----------+----------------------------------------------+------------------------------+
| R3  | The channels are symbol aligned, so inside a   | high     | The activity for IR drop is taken from a     | ``+test=virus``, and later   |
|     | symbol valid is high in every cycle and the    |          | window inside a symbol of the virus run,     | run: static IR of both       |
|     | data-dependent current is 1 / 0.773 = 1.29     |          | where valid is high in every cycle as the    | levels on the in-symbol      |
|     | times the average over the gaps. A 2048-bin    |          | FFT delivers it. The average with gaps stays | window                       |
|     | symbol lasts 15.4 us, far longer than the grid |          | for throughput and for the power ratio.      |                              |
|     | takes to settle, so a grid that meets 3% on    |          |                                              |                              |
|     | the average exceeds it in every symbol.        |          |                                              |                              |
+-----+------------------------------------------------+----------+----------------------------------------------+------------------------------+
| R4  | An empty inbound FIFO has both pointers at 10. | high     | A reset of either domain empties both FIFOs  | ``+test=fabric_reset``,      |
|     | A fabric reset alone returns the write pointer |          | on both sides. A side whose peer is in reset | ``+test=core_reset`` (each   |
|     | to 0 while the read pointer stays at 10, so    |          | holds its pointers at zero, and the FIFOs    | with an access in the first  |
|     | the core side decodes stale words, and the     |          | restart only after each side has seen the    | cycle after the reset ends), |
|     | Gray pointer changes four bits at once through |          | other out of reset with its pointer at zero. | unit bench                   |
|     | the synchronizer.                              |          |                                              | ``top_cdc_fifo_tb`` (both    |
|     |                                                |          |                                              | pointers at 10, each domain  |
|     |                                                |          |                                              | reset alone 40 times)        |
+-----+------------------------------------------------+----------+----------------------------------------------+------------------------------+
| R5  | Every channel has 16 grants, all 128 bursts    | medium   | The fit engine waits while the report FIFO   | ``+test=reports`` (MAC       |
|     | end in the last symbol, and the MAC holds      |          | is full. A burst that starts on a pending    | stalled across a frame start |
|     | ``mac_out_tready`` low into the next frame.    |          | context drops the unreported one and counts  | with all contexts in use)    |
|     | Its first symbol reuses every context while    |          | it in ``drop_cnt``, so two bursts' sums      |                              |
|     | their reports are blocked, and the plan did    |          | never mix.                                   |                              |
|     | not say whether the sums then mix or the       |          |                                              |                              |
|     | reports vanish.                                |          |                                              |                              |
+-----+------------------------------------------------+----------+----------------------------------------------+------------------------------+
