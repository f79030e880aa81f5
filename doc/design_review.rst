=====================================================
Parisite-CEQ design review
=====================================================

1 Review table
==============

Each row below is a fault that was shown by working a concrete case
through the plan, with its severity, its fix, the test or run that covers
it and the result. Bench results are from both testbenches on the frozen
RTL. Flow results are those of the sign-off runs of partition run R8 and
top run T7, with the project's checks on them.

+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| ID  | Failing case                                 | Severity | Fix                                        | Covered by                         | Result                 |
+=====+==============================================+==========+============================================+====================================+========================+
| D1  | A core reset alone ends in mid-traffic and   | high     | The wheel is aligned to the stream. Input  | ``+test=core_reset`` (release at   | passes                 |
|     | the wheel starts at the release, so channel  |          | is dropped until a word with ``sof``,      | each wheel phase), ``+test=align`` |                        |
|     | 5 is taken as slot 0 and runs with channel   |          | which is taken as slot 0, and an ``sos``   | (misplaced ``sos``), both benches  |                        |
|     | 0's map, state and contexts. Nothing in the  |          | out of its slot counts an alignment error  |                                    |                        |
|     | data shows it.                               |          | and forces realignment.                    |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| D2  | The last words of map N+1 arrive after the   | high     | Map packets carry frame number and length  | ``+test=maps`` (late, early,       | passes                 |
|     | ``sof`` of frame N+1, so that frame runs on  |          | and end with a commit. Only the idle map   | truncated and oversized maps),     |                        |
|     | the head of map N+1 and the tail of map N-1. |          | is written. A map not committed for the    | both benches, with the partition's |                        |
|     | An early, truncated or oversized map fails   |          | frame at ``sof`` leaves the frame          | map entry sweep (an entry          |                        |
|     | the same way, silently.                      |          | unmapped, with no output and a count in    | rewritten at each cycle from 12    |                        |
|     |                                              |          | ``map_err``. Entries past 255 are dropped  | before to 12 after ``sof``)        |                        |
|     |                                              |          | and counted.                               |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| D3  | Subcarriers above a grant's last pilot wait  | high     | A fixed delay of 16 wheel turns per        | ``+test=grant_edges`` (25 kHz      | passes                 |
|     | for a pilot of another modem or of the next  |          | channel, two subcarriers per word by write | spacing, 16-subcarrier minislots   |                        |
|     | symbol. With 16-subcarrier minislots the     |          | mask (128 subcarriers, 16 per channel).    | on every channel), both benches    |                        |
|     | eight channels need 120 subcarriers of       |          | Interpolation only between pilots of one   |                                    |                        |
|     | look-ahead against 64 entries, so writes     |          | grant and symbol, with the nearest         |                                    |                        |
|     | overrun unread data.                         |          | estimate held beyond them.                 |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| D4  | The loop enters grant B with the residual    | high     | Phase and integrator are saved per burst   | ``+test=grant_edges`` (adjacent    | passes                 |
|     | rotation of grant A's modem. At the 4096-QAM |          | at a grant's last subcarrier and loaded at | 4096-QAM grants with different     |                        |
|     | corner (63, 63), 0.9 degrees makes B's first |          | its first in the next symbol, from a store | phase offsets), both benches       |                        |
|     | decisions wrong, and a loop gain of 1/16     |          | read ahead of the barrel. A burst's first  |                                    |                        |
|     | needs about 16 subcarriers to settle, more   |          | symbol starts from its pilot estimate.     |                                    |                        |
|     | than a one-minislot grant holds.             |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| D5  | The MAC holds ``mac_out_tready`` low during  | high     | The fabric side owns the MAC ports. An     | ``+test=core_reset``,              | passes                 |
|     | beat 3 of a six-beat report and a core reset |          | offered beat stays valid until taken, an   | ``+test=fabric_reset`` (top bench, |                        |
|     | alone drops ``mac_out_tvalid``, so the next  |          | open packet is closed by an abort beat,    | each in mid-packet both ways,      |                        |
|     | packet joins beat 3. A fabric reset alone    |          | the reader of each FIFO drops a partial    | protocol assertions on both MAC    |                        |
|     | cuts a map packet and the decoder takes the  |          | packet, and new packets start only with    | ports)                             |                        |
|     | next header as map data.                     |          | both domains out of reset.                 |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| D6  | Channel 2 gets 40 small grants in a frame,   | high     | At most 16 grants per channel and frame,   | ``+test=maps`` (16 and 17 grants   | passes                 |
|     | which fit the 256-entry map. Grants 16 to 39 |          | one 128-bit context each. The commit check | on one channel), both benches      |                        |
|     | share contexts with earlier grants, so their |          | refuses a map with a 17th and counts it.   |                                    |                        |
|     | reports are wrong without a flag.            |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| D7  | At about 2.2 W/mm2 the top's mesh from 50 um | high     | Shares at 1.25 times virus power of 0.6%   | sign-off ir on the virus run at    | met on R8 and T7:      |
|     | bumps is expected to drop 1.7 to 2.1% at     |          | for the partition and 2.4% for the top.    | each level, and the sum per        | 0.288% and 0.291%      |
|     | virus power against a 1.6% share, while a    |          | Each rail has its own bump array, each     | instance (``make combined-ir``)    | (0.48%), 1.71% and     |
|     | partition's grid drops about 0.35% against   |          | bump is fed over its pad, and the M8 and   |                                    | 1.82% (1.92%), 2.636%  |
|     | 0.8%.                                        |          | M9 straps are sized from the first power   |                                    | at 1.25 x (3%)         |
|     |                                              |          | figure.                                    |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| D8  | 168 x 89 um holds 4,153 um2 of cells at 53%, | high     | The 53% holds after routing. The outline   | ``make utilization`` on the routed | met on R8: 52.6% after |
|     | but scan, the clock tree, about five hold    |          | is sized from the first routed trial and   | partition, and the floorplan check | routing. The CI check  |
|     | buffers on each of about 1,100 macro inputs  |          | fixed at RTL freeze. The first outline is  | script in CI on the placed one     | was not run for this   |
|     | and repair add 20 to 40%, so the routed      |          | about 168 x 103 um.                        |                                    | table.                 |
|     | partition reads 64 to 74%.                   |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| D9  | The sign-off ``utilisation_pct`` counts the  | high     | Utilization is the standard-cell area over | ``make utilization``, which prints | R8: 52.6%, sign-off's  |
|     | macros and reads 75% where the plan reads    |          | the core less the macro footprints. The    | both figures                       | figure 67.1%           |
|     | 53%, so the floorplan has no fixed target.   |          | sign-off figure is reported beside it.     |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| D10 | With ``rpt_ready`` registered, a merge that  | medium   | The report port runs on credits            | ``+test=reports`` (one partition   | passes                 |
|     | grants one partition in consecutive cycles   |          | (``rpt_credit``) and the top's buffer      | alone at full rate, then all       |                        |
|     | takes a word twice and later drops the word  |          | covers the round trip.                     | eight), both benches               |                        |
|     | after the last grant.                        |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| D11 | Valid in every cycle is 132.5 M              | medium   | The virus run drives 102.4 M subcarriers/s | ``+test=virus`` (input rate        | passes: 102.4 M        |
|     | subcarriers/s per channel, above the FFT's   |          | per channel with the FFT's symbol gaps and | printed beside the power),         | subcarriers/s          |
|     | 102.4, so the virus power and the grid sized |          | raises every other activity to its         | ``+test=sustained``,               | sustained, 132.56      |
|     | from it come out 29% high.                   |          | maximum. Valid in every cycle stays a      | ``+test=full_valid`` (top bench)   | inside the virus       |
|     |                                              |          | functional test.                           |                                    | window of row R3       |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| D12 | A 12 um spine has 437 M4 and M6 tracks where | medium   | A spine of about 24 um, and one broadcast  | global and detailed routing of the | met on T7: no          |
|     | the configuration and report buses of the    |          | ``cfg_*`` bus with a valid for each        | top                                | overflow, no marker    |
|     | four western partitions need about 460       |          | partition.                                 |                                    |                        |
|     | wires.                                       |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| R1  | At a frame start all eight words of the turn | high     | ``sof`` is taken as slot 0 only after      | ``+test=align`` (release in each   | passes                 |
|     | carry ``sof``. If reset ends just before     |          | eight watched cycles without a valid       | of the eight slots),               |                        |
|     | channel 3's word, the partition takes it as  |          | ``sof``, so a release inside a frame-start | ``+test=bist`` (realignment after  |                        |
|     | slot 0 and runs channels 3 to 7 as 0 to 4,   |          | turn waits for the next frame.             | a run), both benches               |                        |
|     | and 0 to 2 as 5 to 7, until the next         |          |                                            |                                    |                        |
|     | ``sof``. Only seven release cycles per frame |          |                                            |                                    |                        |
|     | do this, so ordinary reset tests pass.       |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| R2  | The FFT word carries no frame number. After  | high     | ``FRAME_SET`` sets the number of the frame | ``+test=core_reset`` (MAC restores | passes                 |
|     | a core reset alone the partition counts      |          | at the next ``sof``, and every ``sof``     | the number from the frame          |                        |
|     | frames from 0 while the MAC sends the map    |          | sends a frame report with the number and   | reports), ``+test=maps``, both     |                        |
|     | for frame 1001, so no map matches again and  |          | whether the frame is mapped, so the MAC    | benches                            |                        |
|     | every later frame is unmapped. One missed    |          | can check and correct it.                  |                                    |                        |
|     | ``sof`` leaves a lasting offset in the same  |          |                                            |                                    |                        |
|     | way.                                         |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| R3  | The channels are symbol aligned, so inside a | high     | The activity for IR drop is taken from a   | ``+test=virus``, and sign-off ir   | passes, drop met on R8 |
|     | symbol valid is high in every cycle and the  |          | window inside a symbol of the virus run,   | of both levels on its in-symbol    | and T7 (row D7)        |
|     | data-dependent current is 1 / 0.773 = 1.29   |          | where valid is high in every cycle as the  | window                             |                        |
|     | times the average over the gaps. A 2048-bin  |          | FFT delivers it. The average with gaps     |                                    |                        |
|     | symbol lasts 15.4 us, far longer than the    |          | stays for throughput and for the power     |                                    |                        |
|     | grid takes to settle, so a grid that meets   |          | ratio.                                     |                                    |                        |
|     | 3% on the average exceeds it in every        |          |                                            |                                    |                        |
|     | symbol.                                      |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| R4  | An empty inbound FIFO has both pointers at   | high     | A reset of either domain empties both      | ``+test=fabric_reset`` (top        | passes                 |
|     | 10. A fabric reset alone returns the write   |          | FIFOs on both sides. A side whose peer is  | bench), ``+test=core_reset`` (each |                        |
|     | pointer to 0 while the read pointer stays at |          | in reset holds its pointers at zero, and   | with an access in the first cycle  |                        |
|     | 10, so the core side decodes stale words,    |          | the FIFOs restart only after each side has | after the reset ends), unit bench  |                        |
|     | and the Gray pointer changes four bits at    |          | seen the other out of reset with its       | ``top_cdc_fifo_tb`` (both pointers |                        |
|     | once through the synchronizer.               |          | pointer at zero.                           | at 10, each domain reset alone 40  |                        |
|     |                                              |          |                                            | times)                             |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| R5  | Every channel has 16 grants, all 128 bursts  | medium   | The fit engine waits while the report FIFO | ``+test=reports`` (MAC stalled     | passes                 |
|     | end in the last symbol, and the MAC holds    |          | is full. A burst that starts on a pending  | across a frame start with all      |                        |
|     | ``mac_out_tready`` low into the next frame.  |          | context drops the unreported one and       | contexts in use), both benches     |                        |
|     | Its first symbol reuses every context while  |          | counts it in ``drop_cnt``, so two bursts'  |                                    |                        |
|     | their reports are blocked, and the plan did  |          | sums never mix.                            |                                    |                        |
|     | not say whether the sums then mix or the     |          |                                            |                                    |                        |
|     | reports vanish.                              |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+

2 Review of the mended units
============================

The estimate at data subcarriers and the fit engine were changed after
the RTL freeze of commit 886f067, at commit 9781081 (rows M1, M2 and M8)
and at commit 2e5f32c (rows M3 to M7 and M9 to M13). The present freeze
adds the map rule of specification 5.4 and sets the interpolator's queues
to the depths that it allows (rows M14 to M18). Each changed plan was
reviewed in the same way, by working concrete cases through the
specification and through simulations of the units, and the rows below
hold the faults that the reviews and the failing tests showed.
The reviews' own simulations are not part of the project's benches. Bench
results are from both testbenches on the present RTL.

+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| ID  | Failing case                                 | Severity | Fix                                        | Covered by                         | Result                 |
+=====+==============================================+==========+============================================+====================================+========================+
| M1  | An FFT engine leaves one turn empty after    | high     | The delay line keeps its fixed 16-turn     | ``+test=grant_edges`` (empty turns | passes                 |
|     | the data subcarrier at offset 1 of each      |          | latency, and a data subcarrier whose own   | either side of the 15/16-turn      |                        |
|     | minislot of a 16-subcarrier pattern-0 grant. |          | next pilot has not arrived when it leaves  | boundary), both benches            |                        |
|     | The next pilot then arrives 16 turns after   |          | holds H_p (specification 6.5).             |                                    |                        |
|     | it, when the subcarrier leaves the delay     |          |                                            |                                    |                        |
|     | line, and the subcarrier takes a stale pilot |          |                                            |                                    |                        |
|     | register as H_n.                             |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| M2  | Every channel has 16 pattern-0 grants over   | high     | The engine captures the stage-3 write and  | ``+test=reports`` (the failing     | passes                 |
|     | all 2,048 bins and K = 3. Symbol K-1 has a   |          | takes the read port five cycles later from | input through the first context    |                        |
|     | data subcarrier in every cycle, so the fit   |          | that channel's next subcarrier of the same | reuse, and fits 121 cycles apart), |                        |
|     | engine, which read only in cycles without    |          | context, which takes the captured sums. It | both benches                       |                        |
|     | one, reads nothing for the whole symbol, and |          | fetches the next context while the current |                                    |                        |
|     | 24 bursts a frame are dropped at context     |          | fit ends (specification 8.1).              |                                    |                        |
|     | reuse.                                       |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| M3  | Channel 7 moves its grant 15 from minislots  | high     | Pending contexts are read in the order in  | ``+test=corners`` (the failing     | passes                 |
|     | 32 to 37 in odd frames to minislot 15 in     |          | which they became pending, from a queue of | maps over six frames), partition   |                        |
|     | even frames, while channels 0 to 6 end seven |          | context indices with one entry for each    | bench; fit unit bench              |                        |
|     | bursts every 768 cycles. The engine took the |          | context (specification 8.1).               |                                    |                        |
|     | lowest pending index first, so context 127   |          |                                            |                                    |                        |
|     | waited behind them and its next burst        |          |                                            |                                    |                        |
|     | started first: the report was dropped        |          |                                            |                                    |                        |
|     | although the engine's rate suffices.         |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| M4  | 128 one-minislot bursts end in the first 128 | medium   | A ``BIST_START`` flushes the fit engine    | ``+test=bist`` (the failing input, | passes, reports plus   |
|     | turns of a 256-bin symbol, and a BIST run    |          | from the cycle of its decode and adds      | then ``STATUS_REQ``), both         | ``drop_cnt`` equal the |
|     | starts 40 cycles after the last. The run     |          | every burst that it loses to ``drop_cnt``  | benches; fit unit bench (flush at  | bursts                 |
|     | cleared the pending flags, the fetched       |          | (interface 10.4).                          | every cycle of a frame)            |                        |
|     | context and the fit in progress without a    |          |                                            |                                    |                        |
|     | count: 6 to 8 reports and ``drop_cnt`` = 0,  |          |                                            |                                    |                        |
|     | while interface 10.4 counts the pending      |          |                                            |                                    |                        |
|     | ones.                                        |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| M5  | SC_BASE changes at a frame start so that     | medium   | Specification 5.4 makes a map legal only   | ``+test=saturation`` (SC_BASE 1    | passes; the failing    |
|     | three grant starts fall within 16 turns (the |          | when every grant lies inside the mapped    | and 0 in alternate frames,         | map is illegal         |
|     | last minislot of one frame, running past its |          | symbols of its channel. Sixteen words of a | 2,049-bin symbols, grant-start     |                        |
|     | symbol's last bin, and two one-minislot      |          | legal map then hold at most two grant      | queue full), partition bench       |                        |
|     | grants at bins 0 and 8 of the next). The     |          | starts and four pilots (specification      |                                    |                        |
|     | interpolator's two-entry grant queue         |          | 7.2), which are the queues' depths.        |                                    |                        |
|     | overwrote one, and bins 1 to 7 went to the   |          |                                            |                                    |                        |
|     | wrong grant's context and minislot.          |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| M6  | SC_BASE changes at a frame start so that     | low      | As M5.                                     | ``+test=saturation`` (SC_BASE 3    | passes; the failing    |
|     | five pilots of pattern 3 fall within 16      |          |                                            | and 0 in alternate frames,         | map is illegal         |
|     | turns, two of them in a grant that runs past |          |                                            | 2,051-bin symbols, pattern 3,      |                        |
|     | the symbol's last bin. The four-entry pilot  |          |                                            | pilot queue full), partition bench |                        |
|     | queue overwrote one, and data subcarriers    |          |                                            |                                    |                        |
|     | around the frame start interpolated toward   |          |                                            |                                    |                        |
|     | the wrong pilot.                             |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| M7  | A grant runs past the last bin of a shorter  | low      | Such a map is illegal (specification 5.4). | ``+test=grant_edges`` (224-bin     | passes                 |
|     | symbol. Its data subcarriers after the last  |          | A queued pilot that opens a grant is never | symbols, grant 1 at bins 160 to    |                        |
|     | pilot that arrives interpolated toward the   |          | taken as H_n, so a data subcarrier after   | 223), both benches                 |                        |
|     | next symbol's first pilot instead of holding |          | its grant's last pilot holds H_p while the |                                    |                        |
|     | H_p.                                         |          | next symbol's first pilot is already       |                                    |                        |
|     |                                              |          | queued (specification 6.5 and 7.2).        |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| M8  | The context that the engine waits for        | low      | Specification 8.1 gives the read bound.    | Fit unit bench (restart while the  | passes                 |
|     | restarts while the engine waits, so the read |          | The restart costs at most nine cycles,     | engine waits)                      |                        |
|     | of the next one starts over.                 |          | since the new burst's first data           |                                    |                        |
|     |                                              |          | subcarrier follows its own pilot, which    |                                    |                        |
|     |                                              |          | lets the read through.                     |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| M9  | An alignment error in the frame-start turn   | medium   | The counts are cleared in step with the    | ``+test=grant_edges`` (alignment   | passes                 |
|     | after a frame of 128-bin symbols. The        |          | mute at the read stage (specification      | error in slot 5), both benches     |                        |
|     | interpolator cleared its queue counts in the |          | 7.2). Interface 10.7 states which words    |                                    |                        |
|     | first cycle of the restart, one cycle before |          | still leave the line at an alignment       |                                    |                        |
|     | the last unmuted word left the line, so that |          | error.                                     |                                    |                        |
|     | word held H_p although its own next pilot    |          |                                            |                                    |                        |
|     | had arrived.                                 |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| M10 | The read-port bounds of specification 8.1    | medium   | Specification 8.1 gives the wait and the   | Fit unit bench (the 17- and        | passes, bound stated   |
|     | assumed that every grant holds eight         |          | fit spacing for legal maps, 17 and 123     | 48-cycle cases against the stated  |                        |
|     | subcarriers. A grant cut by the symbol's end |          | cycles with every slot valid and 48 and    | figures, every case checked        |                        |
|     | puts two grant boundaries in consecutive     |          | 154 with empty slots, and states when a    | against the map rule)              |                        |
|     | turns, and with empty slots channels reach   |          | context is read in time.                   |                                    |                        |
|     | them at different times: waits of 25 and 58  |          |                                            |                                    |                        |
|     | cycles and fits 131 and 164 cycles apart,    |          |                                            |                                    |                        |
|     | against the stated 17 and 123.               |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| M11 | A grant that runs past the symbol's last bin | medium   | The partition learns a symbol's end only   | Specification 5.4 and interface 8  | closed by the map rule |
|     | never gets its last-subcarrier flag, which   |          | from the next ``sos``, which can come more | (the input is illegal, so no test) |                        |
|     | the interpolator raises at offset Q-1 of the |          | than 16 turns after the last bin, so under |                                    |                        |
|     | grant's last minislot. Its burst gives no    |          | the fixed latency of interface 5.2 the     |                                    |                        |
|     | report and no count in ``drop_cnt``, and its |          | last word cannot always carry the flag.    |                                    |                        |
|     | loop state is not saved.                     |          | Specification 5.4 makes such a map         |                                    |                        |
|     |                                              |          | illegal, as DOCSIS 3.1 places every        |                                    |                        |
|     |                                              |          | minislot inside the channel's subcarriers. |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| M12 | A grant cut to one bin in symbol 0, whose    | low      | As M11.                                    | As M11                             | closed by the map rule |
|     | only bin there is its pilot, never flags a   |          |                                            |                                    |                        |
|     | first data subcarrier, so its burst sums     |          |                                            |                                    |                        |
|     | carry over from the previous frame.          |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| M13 | The M6 straps leave the upper band, so the   | high     | A pair of M6 straps at the core's north    | Sign-off ir of R15 and R17         | mended at the bank row |
|     | top 33 um of the bank row reaches the        |          | edge inside the upper band, so that those  |                                    | on R17; R17 fails at   |
|     | partition's supply pins only over M5, fed    |          | M5 straps are fed from both ends, and a    |                                    | the lower band (0.482% |
|     | from the band's lower edge. An estimate with |          | lower band 14 tracks taller                |                                    | VDD, 0.503% VSS)       |
|     | one-ended M5 feeds gave 3% drop, against the |          | (implementation notes, section 7.1). R15,  |                                    |                        |
|     | partition's 0.48%.                           |          | with pairs at the band edges alone, read   |                                    |                        |
|     |                                              |          | 0.822% and 0.836% in sign-off.             |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| M14 | Every slot valid, Q = 8, symbol 2. After a   | high     | The fetch logic takes the port in any      | Reading of the fit engine's fetch  | text fixed, no RTL     |
|     | refusal at channel 7's bin 64, stage 3 holds |          | cycle whose input holds no data            | logic; fit unit bench (the 17- and | change                 |
|     | channel 4's pilot, so there is no write to   |          | subcarrier, so channel 4's pilot at the    | 48-cycle cases). The case itself   |                        |
|     | capture, and the text left open when the     |          | input three cycles earlier already ended   | is not in a bench                  |                        |
|     | next try comes. Read as a try five cycles    |          | the wait. Specification 8.1 now says so,   |                                    |                        |
|     | later, the wait has no bound with empty      |          | and that stage 3 holds a write at every    |                                    |                        |
|     | slots.                                       |          | try after the first three cycles of the    |                                    |                        |
|     |                                              |          | wait.                                      |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| M15 | Q = 16, 4,096-bin symbols, every slot valid. | medium   | Specification 8.1 states when a context is | ``+test=corners`` (a grant moved   | stated                 |
|     | Frame f has 16 one-minislot grants a channel |          | read in time (its next burst starts no     | to earlier bins, every report      |                        |
|     | at minislots 240 to 255 and frame f+1 the    |          | earlier than its service bound after its   | kept), ``+test=reports`` (drops    |                        |
|     | same grants at minislots 0 to 15. Each       |          | burst ended) and that a map can reuse a    | counted), partition bench          |                        |
|     | context is reused about 2,000 cycles after   |          | context sooner. Each loss is counted.      |                                    |                        |
|     | its burst ends, and 109 of 128 reports are   |          |                                            |                                    |                        |
|     | dropped, while 8.1 said the engine keeps up  |          |                                            |                                    |                        |
|     | with every traffic at 4,096 bins.            |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| M16 | The rule named every symbol of the channel,  | medium   | Specification 5.4 names the mapped symbols | Fit unit bench (its map check of   | stated                 |
|     | so a frame with K = 2 and later 64-bin       |          | (s < K) of the frame that uses the map,    | every case)                        |                        |
|     | symbols was illegal although those symbols   |          | with that frame's B and Q and the grant's  |                                    |                        |
|     | are unmapped, and it did not say which B, Q  |          | M minislots. Interface 8 points to it.     |                                    |                        |
|     | and M it uses.                               |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| M17 | After a map that breaks the rule, the text   | medium   | Specification 5.4 leaves every output of   | None (the input is illegal)        | stated                 |
|     | did not say which outputs stay specified. A  |          | the partition unspecified from the first   |                                    |                        |
|     | grant over bins 1,024 to 1,039 in 1,025-bin  |          | frame that uses such a map up to the next  |                                    |                        |
|     | symbols puts three grant starts and five     |          | core reset.                                |                                    |                        |
|     | pilots into 16 words, beyond the queues'     |          |                                            |                                    |                        |
|     | depths, so the effect is not limited to that |          |                                            |                                    |                        |
|     | grant.                                       |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| M18 | The virus run granted every minislot on      | low      | Specification 11.1 grants every minislot   | ``+test=virus``, both benches      | passes                 |
|     | pattern 3. With Q = 16 and 2,048-bin         |          | of the symbol. The virus case grants the   |                                    |                        |
|     | symbols, minislots 128 to 255 would lie past |          | 32 minislots of its 256-bin symbols (Q =   |                                    |                        |
|     | the symbol's end.                            |          | 8) on every channel.                       |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+

3 Review of the M6 keep-out
===========================

The partition's M6 keep-out for the top was widened to a third of the
tracks and split into two bands. The rows below hold the faults that the
routing runs and a review of the floorplan, the partition's view and the
top's flow showed.

+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| ID  | Failing case                                 | Severity | Fix                                        | Covered by                         | Result                 |
+=====+==============================================+==========+============================================+====================================+========================+
| B1  | A single M6 keep-out of 745 tracks from the  | high     | Two bands: 536 tracks over the bank row,   | Partition runs R11 (single band,   | R12 routes without     |
|     | north edge reaches 4.5 um past the 42 um     |          | stopping 8.8 um above its lower edge, and  | GRT-0116 with 116 overflows) and   | overflow               |
|     | bank row, and the bank pins, which turn onto |          | 209 in the middle of the logic, clear of   | R12 (two bands)                    |                        |
|     | M6 over the row's lower 8.8 um, are left     |          | every macro's pins (implementation notes,  |                                    |                        |
|     | with M4 alone in the pin channels.           |          | section 3.3).                              |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| B2  | The top's FFT and LDPC pins are all in the   | medium   | None. The requirement is met by the tracks | Top run of this change (routing of | open, stated           |
|     | upper band, so no top wire has a reason to   |          | kept, and the notes say that the top       | the top's buses)                   |                        |
|     | descend 31.5 um to the lower band. Its 209   |          | routes nothing in the lower band and keeps |                                    |                        |
|     | tracks are kept from the partition and carry |          | it in reserve.                             |                                    |                        |
|     | nothing.                                     |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| B3  | The check counted the tracks under the       | medium   | The M6 straps stay out of both bands but   | ``make check-floorplan`` (745 free | fixed                  |
|     | partition's M6 straps. In the view about 600 |          | for one pair at the core's north edge, and | on R15, 746 with the north pair),  |                        |
|     | of the 745 band tracks were free for the     |          | the check counts only the band tracks on   | and its fault run (a strap put     |                        |
|     | top's wires, 27% of the grid.                |          | which a top wire keeps its spacing from    | back into the upper band, FAIL)    |                        |
|     |                                              |          | every partition M6 shape (implementation   |                                    |                        |
|     |                                              |          | notes, section 3.3).                       |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| B4  | The view closed M6 from each band edge       | low      | The view closes M6 from one M6 spacing     | The view of R15 (the top's run on  | fixed in the view      |
|     | outward, so a top wire on the lower band's   |          | beyond each band edge, where the           | it is open)                        |                        |
|     | outer track (78.096 um) touched the closed   |          | partition's own nearest wire can begin.    |                                    |                        |
|     | rectangle and the top could use 744 of the   |          |                                            |                                    |                        |
|     | 745 tracks.                                  |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
| B5  | A copy of the floorplan with the lower band  | low      | The check counts each free track once over | ``make check-floorplan-fault``     | fixed                  |
|     | moved into the upper band passed the check   |          | all bands and needs at least two M6 supply | (lower band taken out: 536, FAIL)  |                        |
|     | with 745 tracks, and one without the lower   |          | pins across the core on each net.          |                                    |                        |
|     | band's straps passed as well.                |          |                                            |                                    |                        |
+-----+----------------------------------------------+----------+--------------------------------------------+------------------------------------+------------------------+
