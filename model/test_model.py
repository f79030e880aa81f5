#!/usr/bin/env python3
# =============================================================================
# test_model.py
# Hand-computed checks of the reference model
# =============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ceq_model as cm  # noqa: E402

# Each entry: function, arguments, result worked out by hand at W = 12
KNOWN = [
    ("pilot_sign", (0, 0), 1),
    ("pilot_sign", (1, 0), -1),
    ("pilot_sign", (0, 5), -1),
    ("pilot_sign", (0, 3), 1),
    ("ls_estimate", (-1, 1000, -2000), (-125, 250)),
    ("ls_estimate", (-1, 16383, 0), (-2048, 0)),
    ("ls_estimate", (-1, -16384, 0), (2047, 0)),
    ("state_update", ((100, -50), 16, (120, -40)), ((110, -45), 14)),
    ("state_update", ((100, -50), 16, (99, -50)), ((99, -50), 14)),
    ("state_update", ((0, 0), 0, (2047, -2048)), ((1023, -1024), 1023)),
    ("interpolate", ((100, 0), (140, -8), 3, 8), (115, -3)),
    ("interpolate", ((100, 0), (60, 8), 1, 4), (90, 2)),
    ("reciprocal", (512, 0), (512, 0, 5)),
    ("reciprocal", (0, -256), (0, 256, 7)),
    ("reciprocal", (0, 0), (0, 0, 0)),
    ("equalize", (4096, 0, 512, 0, 5), (2048, 0)),
    ("equalize", (2048, 0, 0, 256, 7), (0, 2048)),
    ("rotate", (2048, 0, 0), (2047, 0)),
    ("rotate", (2048, 0, 1024), (0, -2047)),
    ("slice_axis", (300, 1), 1024),
    ("slice_axis", (-1, 1), -1024),
    ("slice_axis", (5000, 1), 1024),
    ("slice_axis", (100, 6), 96),
    ("slice_axis", (-100, 6), -96),
    ("slice_axis", (4000, 6), 2016),
    ("slice_axis", (-64, 6), -32),
    ("phase_detect", (1024, 100, 1024, 0), 12),
    ("phase_detect", (1024, -100, 1024, 0), -13),
    ("phase_detect", (8191, 8191, 2016, -2016), 127),
    ("loop_update", (0, 0, 12, 2, 5), (3, 0)),
    ("loop_update", (0, 0, -13, 2, 5), (4093, 0)),
    ("loop_update", (4095, 127, 64, 2, 5), (142, 127)),
    ("log_code", (0,), 0),
    ("log_code", (1,), 0),
    ("log_code", (3,), 12),
    ("log_code", (24,), 36),
    ("reliability", (512, 0, 16), 96),
    ("error_power", (100, 0, 96, 0), 0),
    ("error_power", (1000, 0, 0, 0), 1023),
    ("burst_fit", ((4, 2, 2, 12, 8, 40),), (512, 48, 160)),
    ("burst_fit", ((3, 0, 0, -1, 0, 1),), (0, -5, 5)),
]


def known_answer_failures(model):
    failures = []
    for name, args, expected in KNOWN:
        result = getattr(model, name)(*args)
        if result != expected:
            failures.append("%s%r = %r, expected %r" % (name, args, result, expected))
    return failures


class Formulas(unittest.TestCase):

    def test_known_answers(self):
        self.assertEqual(known_answer_failures(cm), [])

    def test_known_answers_catch_a_wrong_formula(self):
        # A slicer that rounds toward zero must be caught
        original = cm.slice_axis
        try:
            cm.slice_axis = lambda value, modulation: original(abs(value), modulation) * (1 if value >= 0 else -1)
            self.assertNotEqual(known_answer_failures(cm), [])
        finally:
            cm.slice_axis = original

    def test_rotator_table(self):
        self.assertEqual((cm.ROT_COS[0], cm.ROT_SIN[0]), (2047, 0))
        self.assertEqual((cm.ROT_COS[256], cm.ROT_SIN[256]), (0, 2047))
        self.assertEqual((cm.ROT_COS[512], cm.ROT_SIN[512]), (-2047, 0))
        self.assertEqual(cm.ROT_COS[128], 1447)

    def test_reciprocal_accuracy(self):
        # G 2^e / 2^(2W-1) stays within 0.2% of conj(H) / |H|^2
        for h_i, h_q in ((512, 0), (300, -411), (-2048, 2047), (3, 1), (-700, -20)):
            g_i, g_q, exponent = cm.reciprocal(h_i, h_q)
            scale = 2.0 ** exponent / 2.0 ** (2 * cm.COEF_W - 1)
            power = h_i * h_i + h_q * h_q
            self.assertAlmostEqual(g_i * scale * power / h_i if h_i else 1.0, 1.0, delta=2e-3 + 2.0 / abs(h_i or 1))
            if h_q:
                self.assertAlmostEqual(-g_q * scale * power / h_q, 1.0, delta=2e-3 + 2.0 / abs(h_q))


class Words(unittest.TestCase):

    def test_fields(self):
        self.assertEqual(cm.fft_word(1, 1, -1, 1), 0xFFFF8001)
        self.assertEqual(cm.ldpc_word(1, 7, 255, -1, 0), 0xFFFFFFC000)
        self.assertEqual(cm.frame_word(0x1234, True), 0x3000123400000001)
        self.assertEqual(cm.status_word(1, 2, 3, 1), 0x2010203000010000)
        self.assertEqual(cm.map_entry(7, 15, 255, 16, 6, 3), 0xFFFFFB00)
        grant = cm.Grant(cm.map_entry(3, 2, 40, 5, 4, 1))
        self.assertEqual((grant.channel, grant.grant, grant.first, grant.count, grant.modulation, grant.pattern),
                         (3, 2, 40, 5, 4, 1))

    def test_macro_fail_bits(self):
        self.assertEqual(cm.macro_fail_mask(""), 0)
        self.assertEqual(cm.macro_fail_mask("fakeregfile_64x64:17:1"), 0x1000)
        self.assertEqual(cm.macro_fail_mask("fakeram_256x64:0:0,fakeregfile_128x64:63:1"), 0x0CFF)
        self.assertEqual(cm.status_word(0, 3, 0, 1, cm.macro_fail_mask("fakeram7_256x32:3:1")), 0x2000300000010300)
        with self.assertRaises(cm.ModelError):
            cm.macro_fail_mask("fakeram_128x64:0:0")

    def test_map_check(self):
        good = [cm.map_entry(0, 0, 0, 8, 6, 3), cm.map_entry(0, 1, 8, 8, 1, 0), cm.map_entry(2, 0, 4, 1, 2, 2)]
        self.assertTrue(cm.map_check(good))
        self.assertFalse(cm.map_check([good[2], good[0]]))
        self.assertFalse(cm.map_check([good[0], cm.map_entry(0, 2, 8, 8, 1, 0)]))
        self.assertFalse(cm.map_check([good[0], cm.map_entry(0, 1, 7, 8, 1, 0)]))
        self.assertFalse(cm.map_check([cm.map_entry(0, 0, 250, 7, 1, 0)]))
        self.assertFalse(cm.map_check([cm.map_entry(0, 0, 0, 1, 7, 0)]))
        seventeen = [cm.map_entry(1, i & 15, i, 1, 2, 0) for i in range(17)]
        self.assertTrue(cm.map_check(seventeen[:16]))
        self.assertFalse(cm.map_check(seventeen))


class Ingest(unittest.TestCase):

    @staticmethod
    def stream(first, symbols=2, bins=4, gap=16):
        words = []
        cycle = first
        for symbol in range(symbols):
            for k in range(bins):
                for channel in range(8):
                    words.append((cycle, cm.fft_word(int(symbol == 0 and k == 0), int(k == 0), 8 * k + channel, 0)))
                    cycle += 1
            cycle += gap
        return words

    def test_aligns_on_clean_sof(self):
        result = cm.run_ingest(self.stream(100), [], [], 2560)
        self.assertEqual(len(result.frames), 1)
        frame = result.frames[0]
        self.assertEqual((frame.cycle, frame.number, frame.mapped), (100, 0, False))
        self.assertEqual(len(frame.words), 64)
        self.assertEqual(frame.words[9][1:4], (1, 1, 0))

    def test_release_inside_frame_start_turn_waits(self):
        for slot in range(8):
            result = cm.run_ingest(self.stream(100, symbols=1) + self.stream(300, symbols=1), [],
                                   [(0, 100 + slot)], 2560)
            self.assertEqual([f.cycle for f in result.frames], [300])

    def test_release_before_frame_start_takes_it(self):
        result = cm.run_ingest(self.stream(100), [], [(0, 92)], 2560)
        self.assertEqual([f.cycle for f in result.frames], [100])

    def test_sof_out_of_slot_counts(self):
        words = self.stream(100, symbols=1) + [(w[0] + 3, w[1]) for w in self.stream(200, symbols=1)]
        result = cm.run_ingest(words, [], [], 2560)
        self.assertEqual([k for _, k in result.counts], ["map", "align"])

    def test_error_slot_sets_the_last_word_out(self):
        # Slot s of the next frame-start turn lacks sof: the line gives out
        # its words up to slot s, and for s = 7 also slot 0 of the next turn
        for slot, last_out in ((5, 305), (7, 308)):
            words = self.stream(100, symbols=1, bins=20) + self.stream(300, symbols=1, bins=20)
            words = [(c, w & ~(1 << 31)) if c == 300 + slot else (c, w) for c, w in words]
            result = cm.run_ingest(words, [], [], 2560)
            self.assertEqual([k for _, k in result.counts], ["map", "map", "align"])
            frame = result.frames[0]
            left = [c + cm.DELAY_CYCLES for c, *_ in frame.words
                    if not any(c <= mute < c + cm.DELAY_CYCLES for mute in frame.mutes)]
            self.assertEqual(max(left), last_out)

    def test_map_written_and_used(self):
        entries = [cm.map_entry(0, 0, 0, 1, 1, 0)]
        writes = [(10, cm.ADDR_MAP_HDR, cm.map_header_data(0, 1, 2)), (11, cm.ADDR_MAP_ENTRY, entries[0]),
                  (12, cm.ADDR_MAP_COMMIT, 0)]
        result = cm.run_ingest(self.stream(100), writes, [], 2560)
        self.assertTrue(result.frames[0].mapped)
        self.assertEqual(result.counts, [])


class Estimates(unittest.TestCase):

    # Channel 0, one QPSK grant of two 16-subcarrier minislots on pattern 0,
    # so symbol 0 has pilots at bins 0 and 16. The FFT engine leaves empty
    # turns after bin 1, which delays bins 2 to 31.
    PILOTS = {0: (4000, -800), 16: (1200, 2400)}

    def frame(self, empty_turns):
        grant = cm.Grant(cm.map_entry(0, 0, 0, 2, 1, 0))
        frame = cm.Frame(0, 0, 0, True, [grant], 1, (0, 1, 2, 5, 16))
        for k in range(32):
            turn = k + (empty_turns if k > 1 else 0)
            y_i, y_q = self.PILOTS.get(k, (1000 + 10 * k, -500))
            frame.words.append((8 * turn, 0, k, 0, y_i, y_q))
        return frame

    def estimates(self, empty_turns):
        trace = []
        cm.run_frame(self.frame(empty_turns), trace=trace)
        return {k: h for _, _, k, h, _, _, _ in trace}

    def pilot(self, k):
        return cm.ls_estimate(cm.pilot_sign(0, k), *self.PILOTS[k])

    def test_next_pilot_within_the_delay_line(self):
        h = self.estimates(0)
        self.assertEqual(h[1], cm.interpolate(self.pilot(0), self.pilot(16), 1, 16))
        self.assertEqual(h[15], cm.interpolate(self.pilot(0), self.pilot(16), 15, 16))

    def test_next_pilot_16_turns_late_holds(self):
        h = self.estimates(1)
        self.assertEqual(h[1], self.pilot(0))
        self.assertEqual(h[2], cm.interpolate(self.pilot(0), self.pilot(16), 2, 16))
        h = self.estimates(7)
        self.assertEqual(h[1], self.pilot(0))
        self.assertEqual(h[17], self.pilot(16))

    def test_grant_past_symbol_end_holds(self):
        # The grant runs to bin 31 but the symbol ends at bin 19, so bins 17
        # to 19 hold pilot 16 although bin 0 of the next symbol, a pilot of
        # the same grant, arrives two turns after bin 19
        grant = cm.Grant(cm.map_entry(0, 0, 0, 2, 1, 0))
        frame = cm.Frame(0, 0, 0, True, [grant], 2, (0, 1, 2, 5, 16))
        for symbol in range(2):
            for k in range(20):
                y_i, y_q = self.PILOTS.get(k, (1000 + 10 * k, -500))
                frame.words.append((8 * (21 * symbol + k), 0, k, symbol, y_i, y_q))
        trace = []
        cm.run_frame(frame, trace=trace)
        h = {k: est for _, symbol, k, est, _, _, _ in trace if symbol == 0}
        self.assertEqual(h[17], self.pilot(16))
        self.assertEqual(h[19], self.pilot(16))
        self.assertEqual(h[15], cm.interpolate(self.pilot(0), self.pilot(16), 15, 16))

    def test_dense_pilots_after_a_frame_start(self):
        # Pattern 3 at Q = 8 puts pilots at bins 0, 4, 8 and 12, and bin 1
        # takes bins 0 and 4 whatever the frame before left
        grant = cm.Grant(cm.map_entry(0, 0, 0, 2, 1, 3))
        frame = cm.Frame(0, 0, 0, True, [grant], 1, (0, 0, 2, 5, 16))
        pilots = {0: (4000, -800), 4: (2400, 1600), 8: (1200, 2400), 12: (-800, 3000)}
        for k in range(16):
            y_i, y_q = pilots.get(k, (1000 + 10 * k, -500))
            frame.words.append((8 * k, 0, k, 0, y_i, y_q))
        trace = []
        cm.run_frame(frame, trace=trace)
        h = {k: est for _, _, k, est, _, _, _ in trace}
        at = {k: cm.ls_estimate(cm.pilot_sign(0, k), *pilots[k]) for k in pilots}
        self.assertEqual(h[1], cm.interpolate(at[0], at[4], 1, 4))
        self.assertEqual(h[13], at[12])

    def test_alignment_error_mutes_later_words(self):
        # Words that leave the delay line up to the error keep their
        # interpolation, later ones are lost, and the burst gives no report
        frame = self.frame(0)
        frame.mutes = [8 * 5 + cm.DELAY_CYCLES]
        frame.words = [word for word in frame.words if word[0] <= frame.mutes[0]]
        trace = []
        outputs, bursts = cm.run_frame(frame, trace=trace)
        h = {k: est for _, _, k, est, _, _, _ in trace}
        self.assertEqual(sorted(h), [1, 2, 3, 4, 5])
        self.assertEqual(h[5], cm.interpolate(self.pilot(0), self.pilot(16), 5, 16))
        self.assertIsNone(bursts[0].end)

    def test_arrival_rule_is_checked(self):
        # Without the arrival condition, bin 1 of the delayed symbol is interpolated
        original = cm.DELAY_CYCLES
        try:
            cm.DELAY_CYCLES = 1 << 30
            self.assertNotEqual(self.estimates(1)[1], self.pilot(0))
        finally:
            cm.DELAY_CYCLES = original


class Configuration(unittest.TestCase):

    def test_map_writes_during_bist_are_not_counted(self):
        entry = cm.map_entry(0, 0, 0, 1, 1, 0)
        writes = [(10, cm.ADDR_BIST_START, 1),
                  (300, cm.ADDR_MAP_COMMIT, 1),
                  (400, cm.ADDR_MAP_HDR, cm.map_header_data(2, 0, 3)), (401, cm.ADDR_MAP_COMMIT, 2),
                  (500, 0x1100, 0), (501, 0x11FF, 0),
                  (600, cm.ADDR_MAP_HDR, cm.map_header_data(2, 1, 3)), (601, cm.ADDR_MAP_ENTRY, entry),
                  (4000, cm.ADDR_MAP_COMMIT, 2),
                  (4100, 0x1100, 0)]
        result = cm.run_ingest([], writes, [], 2560)
        self.assertEqual(result.counts, [(4000, "map"), (4100, "map")])


class Reports(unittest.TestCase):

    @staticmethod
    def entered(reports, bursts=(), stops=(), fetch_wait=0):
        ingest = cm.IngestResult()
        ingest.reports = list(reports)
        timing = cm.ReportTiming(latency=0, fetch_wait=fetch_wait, top=False)
        return [(word, enter) for word, _, enter, _ in cm.run_reports(ingest, list(bursts), timing,
                                                                      credit_stops=list(stops))]

    @staticmethod
    def burst(index, start, end):
        event = cm.BurstEvent(index)
        event.start = start
        event.end = end
        event.word = cm.burst_word(index >> 4, index & 15, (1, 0, 0, 0, 0, 0))
        return event

    def test_run_report_is_not_merged_into_a_held_request(self):
        # Credits held back: four words sent, eight in the FIFO, then one request held
        requests = [(10 + i, 2, "status", 0) for i in range(20)]
        words = self.entered(requests + [(1000, 2, "bist_end", 1)], stops=[(0, 5000)])
        self.assertEqual([(word >> 16) & 1 for word, _ in words], [0] * 12 + [1, 1])
        self.assertTrue(all(enter >= 5000 for _, enter in words[12:]))

    def test_runs_join_a_held_run_report(self):
        requests = [(10 + i, 2, "status", 0) for i in range(12)]
        words = self.entered(requests + [(1000, 2, "bist_end", 1), (4000, 2, "bist_end", 1)], stops=[(0, 5000)])
        self.assertEqual([(word >> 16) & 1 for word, _ in words], [0] * 12 + [1])

    def test_fits_start_121_cycles_apart(self):
        bursts = [self.burst(index, None, 100 + n) for n, index in enumerate((3, 17, 35))]
        for wait in (0, 15):
            words = self.entered([], bursts, fetch_wait=wait)
            self.assertEqual([(word >> 53) & 0x7F for word, _ in words], [3, 17, 35])
            enters = [enter for _, enter in words]
            self.assertEqual([b - a for a, b in zip(enters, enters[1:])], [121, 121])

    def test_fits_follow_the_order_of_pending(self):
        bursts = [self.burst(35, None, 100), self.burst(3, None, 110), self.burst(17, None, 120)]
        words = self.entered([], bursts)
        self.assertEqual([(word >> 53) & 0x7F for word, _ in words], [35, 3, 17])

    def test_dropped_context_reached_while_its_burst_runs(self):
        # Context 40 is restarted at cycle 120 while it is the head and the
        # fit of context 5 runs, so its entry is skipped and its next report
        # joins the end of the order when that burst ends at 140
        restarted = self.burst(40, 120, 140)
        bursts = [self.burst(5, None, 50), self.burst(40, None, 60), self.burst(10, None, 70), restarted]
        words = self.entered([(1000, 2, "status", 0)], bursts)
        self.assertEqual([cm.describe(word) for word, _ in words], ["B0.5", "B0.10", "B2.8", "St(a0,m0,d1,b0)"])

    def test_dropped_context_reached_after_its_burst_ends(self):
        # Context 40 waits behind contexts 5 and 7, and its next burst ends
        # at 140, before the head reaches it near cycle 160, so the new
        # report is read in the old place, ahead of context 10
        restarted = self.burst(40, 120, 140)
        bursts = [self.burst(5, None, 50), self.burst(7, None, 55), self.burst(40, None, 60),
                  self.burst(10, None, 70), restarted]
        words = self.entered([(1000, 2, "status", 0)], bursts)
        self.assertEqual([cm.describe(word) for word, _ in words],
                         ["B0.5", "B0.7", "B2.8", "B0.10", "St(a0,m0,d1,b0)"])
        enters = [enter for _, enter in words]
        self.assertEqual(enters[2] - enters[1], 121)

    def test_skipped_entry_takes_one_cycle(self):
        # Contexts 20 to 27 are restarted while they wait behind the fit of
        # context 5, so the head passes their eight entries, one a cycle, and
        # context 10 is fetched right when the engine frees
        bursts = [self.burst(5, None, 50)] + [self.burst(index, None, 52 + index) for index in range(20, 28)]
        bursts += [self.burst(10, None, 90)] + [self.burst(index, 100 + index, 400 + index) for index in range(20, 28)]
        words = self.entered([(1000, 2, "status", 0)], bursts)
        self.assertEqual([cm.describe(word) for word in (w for w, _ in words)][:3], ["B0.5", "B0.10", "B1.4"])
        self.assertEqual(words[1][1] - words[0][1], 121)

    def test_bist_start_counts_every_lost_report(self):
        # Ten bursts pending: two reports out, one fit in progress, one fetched
        # and six pending when the run starts, so eight are counted
        bursts = [self.burst(index, None, 100 + 8 * index) for index in range(10)]
        reports = [(455, 0, "bist_start", None), (5000, 2, "status", 0)]
        words = self.entered(reports, bursts)
        kinds = [cm.describe(word) for word, _ in words]
        self.assertEqual(kinds, ["B0.0", "B0.1", "St(a0,m0,d8,b0)"])

    def test_bursts_that_end_during_a_bist_run(self):
        # At a fit latency of 167 cycles the run at 300 finds context 1's fit
        # in progress and context 2 pending. Context 3 reaches the fit engine
        # during the run and is counted, context 4 is still in the delay line
        # and is muted without a count.
        ingest = cm.IngestResult()
        ingest.reports = [(300, 0, "bist_start", None), (3000, 2, "bist_end", 1), (5000, 2, "status", 0)]
        bursts = [self.burst(1, None, 100), self.burst(2, None, 110), self.burst(3, None, 160),
                  self.burst(4, None, 200)]
        timing = cm.ReportTiming(latency=167, top=False)
        words = [cm.describe(word) for word, _, _, _ in cm.run_reports(ingest, bursts, timing)]
        self.assertEqual(words, ["St(a0,m0,d3,b1)", "St(a0,m0,d3,b1)"])

    def test_restart_drops_only_a_pending_burst(self):
        # Context 3 is fetched at once, context 17 waits and is restarted
        bursts = [self.burst(3, None, 100), self.burst(17, None, 100), self.burst(17, 150, None)]
        words = self.entered([(400, 2, "status", 0)], bursts)
        self.assertEqual([cm.describe(word) for word, _ in words], ["B0.3", "St(a0,m0,d1,b0)"])


class Packets(unittest.TestCase):

    def test_config_map_and_drops(self):
        beats = [cm.Beat(0, 0, 0xFF, 0x0103000200000000), cm.Beat(0, 0, 0xFF, 0x0000000000000020),
                 cm.Beat(0, 1, 0xFF, 0x0003000000000040),
                 cm.Beat(0, 0, 0xFF, 0x0201000500030002), cm.Beat(0, 0, 0xFF, 0x1111111122222222),
                 cm.Beat(0, 0, 0xFF, 0x3333333344444444), cm.Beat(0, 1, 0xFF, 0xC000000500000000),
                 cm.Beat(0, 0, 0x0F, 0x0101000100000000), cm.Beat(0, 1, 0xFF, 0x0000000000000000),
                 cm.Beat(0, 1, 0xFF, 0x0901000100000000)]
        times = list(range(0, 30, 3))
        writes, errors = cm.decode_beats(beats, times, [], [])
        self.assertEqual([(m, a, d) for _, m, a, d in writes], [
            (3, 0x0000, 0x20), (3, 0x0003, 0x40), (1, 0x0010, cm.map_header_data(5, 3, 2)),
            (1, 0x1000, 0x11111111), (1, 0x1001, 0x22222222), (1, 0x1002, 0x33333333), (1, 0x0011, 5)])
        self.assertEqual(len(errors), 2)


class Segments(unittest.TestCase):

    def test_stream_matching(self):
        # A new segment is entered only across a cut, even after a complete one
        lines = [1, 2, 3, "S", 7, 8, "X"]
        self.assertTrue(cm.accepts(lines, [(0, 1), (1, 2), (2, 3), (3, 7), (4, 8), (5, 0)], [3]))
        self.assertFalse(cm.accepts(lines, [(0, 1), (1, 2), (2, 3), (3, 7), (4, 8), (5, 0)], []))
        self.assertTrue(cm.accepts(lines, [(0, 1), (3, 7), (4, 8), (5, 9)], [2]))
        self.assertFalse(cm.accepts(lines, [(0, 1), (3, 7), (4, 8), (5, 9)], []))
        self.assertFalse(cm.accepts(lines, [(0, 1), (1, 2), (2, 4), (3, 7), (4, 8), (5, 9)], [2]))

    def test_merge(self):
        self.assertEqual(cm.merge_variants([[1, 2, 3], [1, 2, 3]]), [1, 2, 3])
        self.assertEqual(cm.merge_variants([[1, 2, 3, 9], [1, 2, 9]]), [1, 2, 3, "S", 9])
        with self.assertRaises(cm.ModelError):
            cm.merge_variants([[1, 2, 3], [1, 3, 2]])


if __name__ == "__main__":
    unittest.main()
