#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Test case files from the scenario descriptions
# =============================================================================

import json
import math
import multiprocessing
import os
import sys
import time
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ceq_model as cm  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCENARIOS = os.path.join(ROOT, "tests", "cases")
OUTPUT = os.path.join(ROOT, "build", "cases")

PERIOD_PS = 943
VALID_SHARE = Fraction(309, 400)

# In test_mode the reset pins bypass the two synchronizer stages and the hold
# stage, so the partitions follow the core pin three cycles sooner
TEST_MODE_BYPASS = 3

# Timings that the specification leaves free, each run through the report path
TIMINGS = [
    dict(latency=140, fetch_wait=0, drain_cycles=3, downstream=16, credit_delay=4),
    dict(latency=420, fetch_wait=15, drain_cycles=3, downstream=16, credit_delay=4),
    dict(latency=220, fetch_wait=10, drain_cycles=7, downstream=0, credit_delay=12),
    dict(latency=300, fetch_wait=5, drain_cycles=3, downstream=24, credit_delay=2),
]
BIST_CYCLES = (2560, 3400)


# =============================================================================
# Scenario
# =============================================================================

class Scenario:
    def __init__(self, name, data, offset=0, frame_base=None):
        self.name = name
        self.data = data
        self.seed = data["seed"]
        self.offset = offset
        self.frame_base = frame_base or [0] * cm.PARTS
        stream = data["stream"]
        self.bins = stream["bins"]
        self.frame_symbols = stream["symbols"]
        self.frames = stream["frames"]
        self.first_sof = stream["first_sof"]
        self.stagger = stream.get("stagger", 0)
        self.rate = stream.get("rate", "sustained")
        self.turns = stream.get("turns")
        self.tail = stream.get("tail", 1000)
        self.stop = offset + stream["stop"] if "stop" in stream else math.inf
        self.pauses = data.get("pauses", [])
        self.active = stream.get("partitions", list(range(cm.PARTS)))
        self.maps = data.get("maps", {})
        self.parts = [self.part_settings(p) for p in range(cm.PARTS)]
        self.events = data.get("events", [])
        self.shifts = data.get("shifts", [])
        self.part_bench = data.get("part_bench", 0)
        self.macro_fault = data.get("macro_fault", "")
        self.bist_fail = cm.macro_fail_mask(self.macro_fault)
        self.storms = data.get("storms", [])
        self.test_mode = data.get("test_mode", False)
        self.reset_to_logic = cm.RESET_TO_LOGIC - (TEST_MODE_BYPASS if self.test_mode else 0)
        self.reset_drop = self.reset_to_logic - cm.PIN_TO_INGEST
        self.reset_to_port = self.reset_to_logic - 1

    def part_settings(self, p):
        settings = dict(config={}, frame_config={}, map=None, maps={}, channel={}, start_frame=0)
        for key in ("all", str(p)):
            entry = self.data.get("partitions", {}).get(key, {})
            settings["start_frame"] = entry.get("start_frame", settings["start_frame"])
            settings["config"].update(entry.get("config", {}))
            for frame, fields in entry.get("frame_config", {}).items():
                settings["frame_config"].setdefault(int(frame), {}).update(fields)
            settings["channel"].update(entry.get("channel", {}))
            if "map" in entry:
                settings["map"] = entry["map"]
            settings["maps"].update({int(f): m for f, m in entry.get("frame_maps", {}).items()})
        base = dict(self.data.get("channel", {}))
        base.update(settings["channel"])
        settings["channel"] = base
        return settings

    def map_name(self, p, frame):
        if p not in self.active or frame < self.parts[p]["start_frame"]:
            return None
        return self.parts[p]["maps"].get(frame, self.parts[p]["map"])

    # Registers in force for a frame: the case's settings and every frame
    # setting up to that frame
    def config(self, p, frame=0):
        config = dict(sc_base=0, minislot16=1, kp=2, ki=5, noise_init=16)
        config.update(self.parts[p]["config"])
        for number in sorted(self.parts[p]["frame_config"]):
            if number <= frame:
                config.update(self.parts[p]["frame_config"][number])
        return config


def map_words(definition):
    """Map entries of a named map, with grant indices counted per channel."""
    words = []
    index = {}
    for grant in definition["grants"]:
        channel, first, count, modulation, pattern = grant[:5]
        number = grant[5] if len(grant) > 5 else index.get(channel, 0)
        index[channel] = number + 1
        words.append(cm.map_entry(channel, number & 15, first, count, modulation, pattern))
    return words + [0] * (definition.get("pad_to", 0) - len(words))


# =============================================================================
# Stream timing
# =============================================================================

def symbol_starts(scenario, p):
    """Pin cycle of bin 0 of every symbol of partition p."""
    count = scenario.frames * scenario.frame_symbols
    if scenario.turns is not None:
        turns = [scenario.turns * i for i in range(count + 1)]
    elif scenario.rate == "full":
        turns = [scenario.bins * i for i in range(count + 1)]
    else:
        per_symbol = Fraction(scenario.bins) / VALID_SHARE
        turns = [math.floor(per_symbol * i) for i in range(count + 1)]
    starts = [scenario.offset + scenario.first_sof + p * scenario.stagger + 8 * t for t in turns]
    for shift in scenario.shifts:
        if shift.get("partition", 0) != p:
            continue
        first = shift["frame"] * scenario.frame_symbols + shift.get("symbol", 0)
        last = (shift["frame"] + 1) * scenario.frame_symbols
        for i in range(first, min(last, count)):
            starts[i] += shift["cycles"]
    return starts


def position(scenario, starts, at):
    if "cycle" in at:
        return scenario.offset + at["cycle"]
    p = at.get("partition", 0)
    index = at.get("frame", 0) * scenario.frame_symbols + at.get("symbol", 0)
    return starts[p][index] + 8 * at.get("bin", 0) + at.get("slot", 0) + at.get("offset", 0)


# =============================================================================
# Stimulus
# =============================================================================

def channel_response(rng, settings, bins):
    taps = settings.get("taps", 3)
    delay = settings.get("delay", 8)
    low, high = settings.get("gain", [0.6, 1.8])
    gain = rng.uniform(low, high)
    delays = np.sort(rng.uniform(0, delay, taps))
    delays[0] = 0.0
    powers = np.exp(-np.arange(taps) * 1.2)
    amplitudes = (rng.normal(size=taps) + 1j * rng.normal(size=taps)) * np.sqrt(powers / 2)
    amplitudes[0] = np.sqrt(powers[0]) * np.exp(1j * rng.uniform(-np.pi, np.pi))
    k = np.arange(bins)
    response = (amplitudes[None, :] * np.exp(-2j * np.pi * np.outer(k, delays) / 2048)).sum(axis=1)
    response *= gain / np.sqrt(np.mean(np.abs(response) ** 2))
    return response


def qam(rng, modulation, size):
    levels = 1 << modulation
    i = (2 * rng.integers(0, levels, size) - (levels - 1)) / levels
    q = (2 * rng.integers(0, levels, size) - (levels - 1)) / levels
    return i + 1j * q


def symbol_samples(rng, scenario, p, frame, channel, symbol, response, grant_effects, snr_db):
    bins = scenario.bins
    name = scenario.map_name(p, frame)
    config = scenario.config(p, frame)
    settings = scenario.parts[p]["channel"]
    # A faded channel keeps its SNR, so its noise fades with it
    response = response * settings.get("fades", {}).get(str(channel), 1.0)
    q = 16 if config["minislot16"] else 8
    base = config["sc_base"]
    x = qam(rng, 1, bins)
    effect = np.ones(bins, dtype=complex)
    if name is not None:
        definition = scenario.maps[name]
        symbols = definition.get("symbols", scenario.frame_symbols)
        for word in map_words(definition):
            g = cm.Grant(word)
            if g.channel != channel or symbol >= symbols or not 1 <= g.modulation <= 6:
                continue
            low = base + g.first * q
            high = min(bins, base + (g.first + g.count) * q)
            if low >= high:
                continue
            k = np.arange(low, high)
            x[low:high] = qam(rng, g.modulation, high - low)
            if g.pattern in (2, 3) or symbol < 2:
                offsets = (0,) if g.pattern in (0, 2) else (0, q // 2)
                for kk in k:
                    if (kk - base) % q in offsets:
                        x[kk] = cm.pilot_sign(symbol, kk)
            # Each grant is another modem, with its own phase, phase drift and timing slope
            # The draws are made at every symbol and kept from the first, so
            # that each scenario's random stream stays as it was
            drawn = [rng.uniform(-np.pi, np.pi), np.radians(rng.uniform(-1, 1) * settings.get("drift_deg", 0.5)),
                     rng.uniform(-1, 1) * settings.get("slope", 0.5), 0.0]
            if "slope_drift" in settings:
                drawn[3] = rng.uniform(-1, 1) * settings["slope_drift"]
            phase, drift, slope, slope_drift = grant_effects.setdefault((frame, channel, g.grant), drawn)
            slope = slope + slope_drift * symbol
            effect[low:high] = np.exp(1j * (phase + drift * symbol + 2 * np.pi * k * slope / 2048))
    h = response * effect
    signal = h * x
    sigma = np.sqrt(np.mean(np.abs(response) ** 2) / 2 / 10 ** (snr_db / 10))
    y = signal + sigma * (rng.normal(size=bins) + 1j * rng.normal(size=bins))

    # Impulse noise at full scale on a few bins of each symbol
    impulses = settings.get("impulses")
    if impulses and channel in impulses["channels"]:
        hits = rng.choice(bins, size=impulses["per_symbol"], replace=False)
        y[hits] = impulses["level"] * np.exp(1j * rng.uniform(-np.pi, np.pi, size=hits.size))

    # A silent channel gives exact zeros, so its estimate is zero
    if channel in settings.get("silent", []):
        y = np.zeros(bins, dtype=complex)
    y_i = np.clip(np.floor(y.real * 4096 + 0.5), -16384, 16383).astype(np.int64)
    y_q = np.clip(np.floor(y.imag * 4096 + 0.5), -16384, 16383).astype(np.int64)
    return y_i, y_q


def pause_turns(scenario, p, index, channel):
    """Empty turns that the FFT engine leaves before each bin of one symbol.

    A pause follows the turn that carries its bin and holds every slot of the
    channels that it names empty, so the rest of the symbol arrives later.
    """
    extra = np.zeros(scenario.bins, dtype=np.int64)
    frame, symbol = divmod(index, scenario.frame_symbols)
    for pause in scenario.pauses:
        if pause.get("frame", frame) != frame or pause.get("symbol", symbol) != symbol:
            continue
        if p not in pause.get("partitions", range(cm.PARTS)):
            continue
        if channel not in pause.get("channels", range(cm.CHANNELS)):
            continue
        after = pause["after_bin"]
        for bin_index in after if isinstance(after, list) else [after]:
            extra[bin_index + 1:] += pause["turns"]
    return extra


# A frame-start turn in which one channel's word has sos without sof is an
# alignment error that the partition takes after the sof of slot 0
def lacks_sof(scenario, p, frame, channel):
    for item in scenario.data.get("lacking_sof", []):
        if item["frame"] == frame and item["channel"] == channel and p in item.get("partitions", range(cm.PARTS)):
            return True
    return False


def build_stream(scenario, starts, total, valid=None, data=None):
    """Valid flags and words at the FFT pins, one row for each partition."""
    if valid is None:
        valid = np.zeros((cm.PARTS, total), dtype=np.uint8)
        data = np.zeros((cm.PARTS, total), dtype=np.uint64)
    for p in scenario.active:
        rng = np.random.default_rng([scenario.seed, p])
        settings = scenario.parts[p]["channel"]
        responses = [channel_response(rng, settings, scenario.bins) for _ in range(cm.CHANNELS)]
        low, high = settings.get("snr_db", [35, 45])
        snrs = [rng.uniform(low, high) for _ in range(cm.CHANNELS)]
        effects = {}
        for index in range(scenario.frames * scenario.frame_symbols):
            frame, symbol = divmod(index, scenario.frame_symbols)
            if frame < scenario.parts[p]["start_frame"]:
                continue
            start = starts[p][index]
            for channel in range(cm.CHANNELS):
                y_i, y_q = symbol_samples(rng, scenario, p, frame, channel, symbol, responses[channel], effects,
                                          snrs[channel])
                cycles = start + 8 * (np.arange(scenario.bins) + pause_turns(scenario, p, index, channel)) + channel
                if cycles[-1] >= starts[p][index + 1]:
                    raise cm.ModelError("%s: pauses in symbol %d of partition %d run into the next symbol"
                                        % (scenario.name, index, p))
                words = ((y_i & 0x7FFF).astype(np.uint64) << np.uint64(15)) | (y_q & 0x7FFF).astype(np.uint64)
                words[0] |= np.uint64(1 << 30)
                if symbol == 0 and not lacks_sof(scenario, p, frame, channel):
                    words[0] |= np.uint64(1 << 31)
                inside = cycles < min(total, scenario.stop)
                valid[p, cycles[inside]] = 1
                data[p, cycles[inside]] = words[inside]
    add_storms(scenario, valid, data)
    return valid, data


def add_storms(scenario, valid, data):
    """Alignment errors in a row, each a sof that the partition aligns to and
    a word without sof in the next slot. Every sof needs eight quiet cycles
    before it, so the steps are at least 11 cycles apart."""
    for storm in scenario.storms:
        p = storm.get("partition", 0)
        spacing = storm.get("spacing", 16)
        if spacing < 11:
            raise cm.ModelError("storm steps closer than 11 cycles")
        for step in range(storm["count"]):
            cycle = storm["from"] + step * spacing
            if cycle + 1 >= valid.shape[1] or valid[p, cycle] or valid[p, cycle + 1]:
                raise cm.ModelError("storm step %d meets the stream" % step)
            valid[p, cycle] = 1
            data[p, cycle] = cm.fft_word(1, 1, 100 + step, -100 - step)
            valid[p, cycle + 1] = 1
            data[p, cycle + 1] = cm.fft_word(0, 0, -100 - step, 100 + step)


# =============================================================================
# MAC traffic
# =============================================================================

class Mac:
    def __init__(self):
        self.packets = []

    def add(self, cycle, beats):
        self.packets.append((cycle, len(self.packets), beats))

    def config(self, cycle, mask, writes, **corrupt):
        beats = [[(0x01 << 56) | (mask << 48) | (len(writes) << 32), 0, 0xFF]]
        for addr, data in writes:
            beats.append([(addr << 48) | (data & 0xFFFFFFFF), 0, 0xFF])
        beats[-1][1] = 1
        self.add(cycle, corrupt_packet(beats, corrupt))

    def map(self, cycle, mask, frame, words, symbols, length=None, **corrupt):
        length = len(words) if length is None else length
        beats = [[(0x02 << 56) | (mask << 48) | (frame << 32) | ((length & 0x1FF) << 16) | symbols, 0, 0xFF]]
        padded = list(words) + [0] * (len(words) % 2)
        for i in range(0, len(padded), 2):
            beats.append([(padded[i] << 32) | padded[i + 1], 0, 0xFF])
        beats.append([(0xC000 << 48) | (frame << 32), 1, 0xFF])
        self.add(cycle, corrupt_packet(beats, corrupt))

    def beats(self):
        result = []
        for cycle, _, beats in sorted(self.packets):
            for data, last, keep, *delay in beats:
                result.append(cm.Beat(cycle + sum(delay), last, keep, data))
        return result


def corrupt_packet(beats, corrupt):
    beats = [list(b) for b in beats]
    if "keep" in corrupt:
        beats[corrupt["keep"]][2] = 0x0F
    if "early_last" in corrupt:
        index = corrupt["early_last"]
        beats = beats[:index + 1]
        beats[-1][1] = 1
    if "late_last" in corrupt:
        beats[-1][1] = 0
        beats.append([0x0123456789ABCDEF, 1, 0xFF])
    if "commit" in corrupt:
        beats[-1][0] = int(corrupt["commit"], 16)
    if "split" in corrupt:
        index, delay = corrupt["split"]
        for beat in beats[index:]:
            beat.append(delay)
    return beats


def config_writes(config):
    return [(cm.ADDR_SC_BASE, config["sc_base"]), (cm.ADDR_MINISLOT, config["minislot16"]),
            (cm.ADDR_LOOP_GAIN, config["kp"] | (config["ki"] << 4)), (cm.ADDR_NOISE_INIT, config["noise_init"])]


def group_masks(items):
    groups = {}
    for p, key in items:
        groups.setdefault(key, 0)
        groups[key] |= 1 << p
    return groups


def plan_mac(scenario, starts, mac=None):
    mac = mac or Mac()
    ctrl = []
    part_ctrl = []
    stall_cuts = []
    period = starts[0][1] - starts[0][0]

    def send_configs(cycle, parts):
        groups = group_masks([(p, tuple(config_writes(scenario.config(p)))) for p in parts])
        for writes, mask in sorted(groups.items(), key=lambda g: g[1]):
            mac.config(cycle, mask, list(writes))
            cycle += 4 * (len(writes) + 1)
        return cycle

    def send_maps(cycle, frame, number, parts, **corrupt):
        items = []
        for p in parts:
            name = scenario.map_name(p, frame)
            if name is not None:
                # A partition whose stream starts late numbers its frames from its own first sof
                own = number if number is not None else (scenario.frame_base[p] + frame
                                                         - scenario.parts[p]["start_frame"])
                items.append((p, (name, own)))
        for (name, own), mask in sorted(group_masks(items).items(), key=lambda g: g[1]):
            definition = scenario.maps[name]
            words = map_words(definition)
            mac.map(cycle, mask, own, words, definition.get("symbols", scenario.frame_symbols),
                    length=definition.get("length"), **corrupt)
            cycle += 3 * (len(words) // 2 + 2)
        return cycle

    # Register changes for a frame go out just before its map
    def send_frame_configs(cycle, frame, parts):
        items = []
        for p in parts:
            before = config_writes(scenario.config(p, frame - 1))
            changed = [w for w in config_writes(scenario.config(p, frame)) if w not in before]
            if changed:
                items.append((p, tuple(changed)))
        for writes, mask in sorted(group_masks(items).items(), key=lambda g: g[1]):
            mac.config(cycle, mask, list(writes))
            cycle += 4 * (len(writes) + 1)
        return cycle

    # The map for a frame follows the sof of the frame before by one symbol,
    # or by map_after cycles
    plan = scenario.data.get("mac", {})
    cycle = send_configs(scenario.offset + plan.get("config_at", 60), scenario.active)
    skip = set(tuple(pair) for pair in plan.get("skip_maps", []))
    for frame in range(scenario.frames):
        if frame == 0:
            at = cycle + 40
        else:
            at = max(starts[p][(frame - 1) * scenario.frame_symbols] for p in scenario.active)
            at += plan.get("map_after", period)
            at = send_frame_configs(at, frame, scenario.active)
        parts = [p for p in scenario.active if (frame, p) not in skip]
        send_maps(at, frame, None, parts)

    for event in scenario.events:
        at = position(scenario, starts, event["at"])
        kind = event["kind"]
        mask = event.get("mask", 0xFF)
        parts = [p for p in scenario.active if mask >> p & 1]
        if kind == "core_reset":
            ctrl.append((at, 1, 0))
            ctrl.append((at + event["cycles"], 2, 0))
        elif kind == "fabric_reset":
            ctrl.append((at, 3, 0))
            ctrl.append((at + event["cycles"], 4, 0))
        elif kind == "stall":
            if event.get("cut"):
                stall_cuts.append(at)
            ctrl.append((at, 5, 0))
            ctrl.append((at + event["cycles"], 6, 0))
            part_ctrl.append((at + cm.PIN_TO_PORT, 8, 0))
            part_ctrl.append((at + event["cycles"] + cm.PIN_TO_PORT, 9, 0))
        elif kind == "credit_stop":
            # The partition bench alone holds its credits back
            part_ctrl.append((at + cm.PIN_TO_PORT, 8, 0))
            part_ctrl.append((at + event["cycles"] + cm.PIN_TO_PORT, 9, 0))
        elif kind == "config":
            mac.config(at, mask, [(int(a, 16) if isinstance(a, str) else a, d) for a, d in event["writes"]],
                       **event.get("corrupt", {}))
        elif kind == "status":
            mac.config(at, mask, [(cm.ADDR_STATUS_REQ, 1)] * event.get("count", 1))
        elif kind == "bist":
            mac.config(at, mask, [(cm.ADDR_BIST_START, 1)])
        elif kind == "frame_set":
            mac.config(at, mask, [(cm.ADDR_FRAME_SET, event["value"])])
        elif kind == "resend_config":
            send_configs(at, parts)
        elif kind == "map":
            frame = event["frame"]
            number = event.get("number")
            if "map" in event:
                number = frame if number is None else number
                definition = scenario.maps[event["map"]]
                mac.map(at, mask, number, map_words(definition), definition.get("symbols", scenario.frame_symbols),
                        length=definition.get("length"), **event.get("corrupt", {}))
            else:
                send_maps(at, frame, number, parts, **event.get("corrupt", {}))
        elif kind == "raw":
            beats = [[int(b[0], 16), b[1], int(b[2], 16)] for b in event["beats"]]
            mac.add(at, beats)
        elif kind == "power":
            pass
        else:
            raise cm.ModelError("unknown event kind " + kind)
    return mac, sorted(ctrl), sorted(part_ctrl), stall_cuts


# =============================================================================
# Model run
# =============================================================================

def partition_inputs(beats, times, core_resets, fabric_resets, late):
    writes, errors = cm.decode_beats(beats, times, core_resets, fabric_resets)
    delay = cm.ARRIVAL_LATE if late else cm.ARRIVAL_EARLY
    per_part = [[] for _ in range(cm.PARTS)]
    for time, mask, addr, data in writes:
        for p in range(cm.PARTS):
            if mask >> p & 1:
                per_part[p].append((int(math.ceil(time)) + delay, addr, data))
    return per_part, errors


def compare_ingest(a, b, where):
    # Words may differ only between the earliest and latest start of a BIST run
    bist = sorted(t for t, kind in a.cuts + b.cuts if kind == "bist")

    def key(frame):
        later = [t for t in bist if t >= frame.cycle]
        cutoff = later[0] if later else float("inf")
        plain = frame.key()
        return plain[:-2] + (tuple(w for w in frame.words if w[0] < cutoff), plain[-1])

    keys_a = [key(f) for f in a.frames]
    keys_b = [key(f) for f in b.frames]
    if keys_a != keys_b:
        raise cm.ModelError(where + ": frames depend on configuration timing")
    if sorted(k for _, k in a.counts) != sorted(k for _, k in b.counts):
        raise cm.ModelError(where + ": error counts depend on configuration timing")


def expected_reports(variants, cut_times, bench_cuts, joins=()):
    """Expected report lines from the runs of several timings.

    Words are grouped by the cut before which they entered the report FIFO,
    each group closed by an S. A join splits the words the same way but adds
    no S, since nothing is lost there. Every run is then replayed through the
    benches' matching rule and must pass.
    """
    bounds = sorted(set(cut_times) | set(joins))
    groups = []
    for v in variants:
        pieces = [[] for _ in range(len(bounds) + 1)]
        for word, _, enter, _ in v:
            pieces[sum(1 for b in bounds if enter >= b)].append(word)
        groups.append(pieces)
    lines = []
    for e in range(len(bounds) + 1):
        # Status counts are left free only where the words cannot be merged
        # exactly, so that a run of status words of any length still ends at
        # the first word that differs
        try:
            merged = cm.merge_variants([pieces[e] for pieces in groups])
        except cm.ModelError:
            merged = cm.merge_variants([pieces[e] for pieces in groups], allow_free=True)
        if e > 0 and bounds[e - 1] in cut_times and (lines and lines[-1] != "S"):
            lines.append("S")
        lines.extend(merged)
    while lines and lines[-1] == "S":
        lines.pop()
    for number, v in enumerate(variants):
        delivered = [(at, word) for word, ok, _, at in v if ok]
        if not cm.accepts(lines, delivered, bench_cuts):
            raise cm.ModelError("timing %d: delivered reports do not pass the expected stream" % number)
    return lines


def ldpc_lines(outputs, cut_times):
    lines = []
    cuts = sorted(cut_times)
    index = 0
    seen = False
    for cycle, word in outputs:
        while index < len(cuts) and cuts[index] <= cycle:
            if seen:
                lines.append("S")
                seen = False
            index += 1
        lines.append(word)
        seen = True
    return lines


def run_partition(scenario, p, words, inputs, resets, fabric_resets, stalls, credit_stops, top, stall_cuts=()):
    """Model one partition under the timing extremes; LDPC and report lines."""
    runs = []
    for late in (False, True):
        ingest = cm.run_ingest(words, inputs[late], resets, BIST_CYCLES[late], scenario.bist_fail)
        runs.append(ingest)
    compare_ingest(runs[0], runs[1], "%s partition %d" % (scenario.name, p))
    ingest = runs[1]

    outputs = []
    bursts = []
    for frame in ingest.frames:
        frame_outputs, frame_bursts = cm.run_frame(frame)
        outputs.extend(frame_outputs)
        bursts.extend(frame_bursts)
    outputs.sort()
    cut_times = [t for t, kind in ingest.cuts if kind in ("reset", "bist")]
    ldpc = ldpc_lines(outputs, cut_times)

    # A case whose report order or drop count turns on the cycle in which a
    # burst becomes pending narrows the fit path's latency to the range given
    timings = TIMINGS
    if "fit_latency" in scenario.data:
        timings = [dict(t, latency=latency) for t in TIMINGS for latency in scenario.data["fit_latency"]]

    variants = []
    for run in runs:
        for timing in timings:
            settings = cm.ReportTiming(top=top, **timing)
            if not top:
                settings.credit_delay = 4
            variants.append(cm.run_reports(run, bursts, settings, stalls=stalls, fabric_resets=fabric_resets,
                                           credit_stops=credit_stops))
    cuts = [start for start, _ in resets] + [start for start, _ in fabric_resets]
    bench_cuts = cuts + [t for t, kind in ingest.cuts if kind == "bist"] + list(stall_cuts)
    try:
        reports = expected_reports(variants, cuts, bench_cuts, stall_cuts)
    except cm.ModelError as error:
        raise cm.ModelError("%s partition %d (%s): %s" % (scenario.name, p, "top" if top else "part", error))
    return ldpc, reports, outputs


# =============================================================================
# Files
# =============================================================================

def write_lines(path, lines, width):
    with open(path, "w") as handle:
        for line in lines:
            if isinstance(line, str):
                handle.write(line + "\n")
            else:
                handle.write("%0*x\n" % (width, line))


def write_fft(path, valid, data, shift=0, only=None):
    rows = valid.shape[1]
    words = (valid.astype(np.uint64) << np.uint64(32)) | data
    if shift:
        words = np.concatenate([np.zeros((words.shape[0], shift), dtype=np.uint64), words[:, :rows - shift]], axis=1)
    with open(path, "w") as handle:
        if only is not None:
            column = words[only]
            handle.write("\n".join("%09x" % w for w in column.tolist()))
            handle.write("\n")
        else:
            table = words.T.tolist()
            handle.write("\n".join(" ".join("%09x" % w for w in row) for row in table))
            handle.write("\n")


def windows(events, begin, end):
    """(start, end) of each window of one kind, which may overlap other kinds."""
    starts = sorted(cycle for cycle, code, _ in events if code == begin)
    ends = sorted(cycle for cycle, code, _ in events if code == end)
    return list(zip(starts, ends))


def following_scenario(first, case, end, then):
    """A scenario that a case runs after the one before it ends.

    Its first sof falls in slot 0 of the wheel that the first scenario
    aligned. Its frames take the numbers that follow, or start again from 0
    when it opens with a core reset.
    """
    data = dict(seed=case["seed"])
    data.update(then)
    if data["stream"].get("stagger", 0) != first.stagger or first.shifts:
        raise cm.ModelError("%s: the following scenario must keep the wheel of the first" % first.name)
    resets = [event for event in data.get("events", []) if event["kind"] == "core_reset"]
    if any("cycle" not in event["at"] or event["at"]["cycle"] >= data["stream"]["first_sof"] for event in resets):
        raise cm.ModelError("%s: a core reset of the following scenario must come before its first sof" % first.name)
    if not resets and any(event["kind"] == "frame_set" for event in first.events):
        raise cm.ModelError("%s: the following scenario cannot number its frames after FRAME_SET" % first.name)
    offset = end + (first.offset + first.first_sof - data["stream"]["first_sof"] - end) % 8
    if resets:
        base = [0] * cm.PARTS
    else:
        base = [first.frame_base[p] + first.frames - first.parts[p]["start_frame"] if p in first.active else 0
                for p in range(cm.PARTS)]
    return Scenario(first.name, data, offset, base)


# A stream may stop inside a frame, and the run goes on for its tail
def stream_end(scenario, starts):
    cycles = scenario.data["stream"].get("cycles")
    if cycles is not None:
        return scenario.offset + cycles
    return min(max(max(s) for s in starts), scenario.stop) + scenario.tail


def build_case(name):
    began = time.time()
    with open(os.path.join(SCENARIOS, name + ".json")) as handle:
        case = json.load(handle)
    scenario = Scenario(name, case)
    starts = [symbol_starts(scenario, p) for p in range(cm.PARTS)]
    total = stream_end(scenario, starts)
    valid, data = build_stream(scenario, starts, total)
    mac, ctrl, part_ctrl, stall_cuts = plan_mac(scenario, starts)
    scenarios = [(scenario, starts)]

    # A case may run one further scenario or a list of them. Scenarios that
    # leave the top bench (top false) come last, and the top's files end
    # where the first of them begins.
    thens = case.get("then", [])
    previous = scenario
    top_end = None
    for then in thens if isinstance(thens, list) else [thens]:
        if then.get("top", True) and top_end is not None:
            raise cm.ModelError("%s: a scenario of the top bench follows one of the partition bench alone" % name)
        if not then.get("top", True) and top_end is None:
            top_end = total
        following = following_scenario(previous, case, total, then)
        previous = following
        later = [symbol_starts(following, p) for p in range(cm.PARTS)]
        scenarios.append((following, later))
        total = stream_end(following, later)
        grow = ((0, 0), (0, total - valid.shape[1]))
        valid, data = np.pad(valid, grow), np.pad(data, grow)
        build_stream(following, later, total, valid, data)
        _, more_ctrl, more_part_ctrl, more_cuts = plan_mac(following, later, mac)
        ctrl = sorted(ctrl + more_ctrl)
        part_ctrl = sorted(part_ctrl + more_part_ctrl)
        stall_cuts += more_cuts

    beats = mac.beats()
    core_resets = windows(ctrl, 1, 2)
    fabric_resets = windows(ctrl, 3, 4)
    stalls = windows(ctrl, 5, 6)
    credit_stops = windows(part_ctrl, 8, 9)

    inputs = {}
    errors = {}
    times = {}
    for late in (False, True):
        times[late] = cm.beat_times(beats, core_resets, fabric_resets, late)
        inputs[late], errors[late] = partition_inputs(beats, times[late], core_resets, fabric_resets, late)
    for p in range(cm.PARTS):
        early = [(a, d) for _, a, d in inputs[False][p]]
        late = [(a, d) for _, a, d in inputs[True][p]]
        if early != late:
            raise cm.ModelError("%s: writes to partition %d depend on MAC timing" % (name, p))
    if len(errors[False]) != len(errors[True]):
        raise cm.ModelError("%s: dropped packets depend on MAC timing" % name)
    for late in (False, True):
        for t in [t for t in times[late] if t is not None]:
            for a, r in core_resets + fabric_resets:
                if a - 60 <= t < a:
                    raise cm.ModelError("%s: a beat is taken within 60 cycles of a reset" % name)

    # The top's share of the case
    top_end = total if top_end is None else top_end
    top_ctrl = [event for event in ctrl if event[0] < top_end]
    top_core_resets = [w for w in core_resets if w[0] < top_end]
    top_fabric_resets = [w for w in fabric_resets if w[0] < top_end]
    top_stalls = [w for w in stalls if w[0] < top_end]
    top_stall_cuts = [t for t in stall_cuts if t < top_end]

    # pkt_err counts from the last reset of either domain
    last_reset = max([a for a, _ in top_core_resets + top_fabric_resets], default=-1)
    pkt_err = min(255, sum(1 for t in errors[False] if last_reset < t < top_end))

    drop = scenario.reset_drop
    resets = [(a + drop, r + drop) for a, r in top_core_resets]
    folder = os.path.join(OUTPUT, name)
    os.makedirs(folder, exist_ok=True)
    summary = {}
    for p in range(cm.PARTS):
        words = [(c, int(data[p, c])) for c in np.flatnonzero(valid[p]).tolist()]
        per_inputs = {late: inputs[late][p] for late in (False, True)}
        top_words = [w for w in words if w[0] < top_end]
        top_inputs = {late: [w for w in inputs[late][p] if w[0] < top_end] for late in (False, True)}
        ldpc, reports, outputs = run_partition(scenario, p, top_words, top_inputs, resets, top_fabric_resets,
                                               top_stalls, [], True, top_stall_cuts)
        write_lines(os.path.join(folder, "ldpc_%d.hex" % p), ldpc, 10)
        write_lines(os.path.join(folder, "rpt_%d.hex" % p), reports, 16)
        summary[p] = (len(outputs), len([r for r in reports if not isinstance(r, str)]))
        if p == scenario.part_bench:
            part_shift = cm.PIN_TO_PORT
            part_resets = [(a + drop, r + drop) for a, r in core_resets]
            stops = [(a - cm.PIN_TO_PORT, r - cm.PIN_TO_PORT) for a, r in credit_stops]
            ldpc_part, reports_part, _ = run_partition(scenario, p, words, per_inputs, part_resets, [], [],
                                                          stops, False)
            write_lines(os.path.join(folder, "part_ldpc.hex"), ldpc_part, 10)
            write_lines(os.path.join(folder, "part_rpt.hex"), reports_part, 16)
            cfg = []
            previous = -1
            for (t0, addr, value), (t1, _, _) in zip(inputs[False][p], inputs[True][p]):
                cycle = max((t0 + t1) // 2 + part_shift, previous + 1)
                cfg.append("%08x %04x %08x" % (cycle, addr, value))
                previous = cycle
            with open(os.path.join(folder, "part_cfg.hex"), "w") as handle:
                handle.write("".join(line + "\n" for line in cfg))
            events = [(a + scenario.reset_to_port, code) for a, code, _ in ctrl if code in (1, 2)]
            events += [(a, code) for a, code, _ in part_ctrl]
            events.append((total + part_shift, 7))
            with open(os.path.join(folder, "part_ctrl.hex"), "w") as handle:
                for cycle, code in sorted(events):
                    handle.write("%08x %x 0\n" % (cycle, code))
            write_fft(os.path.join(folder, "part_fft.hex"), valid, data, shift=part_shift, only=p)

    write_fft(os.path.join(folder, "fft.hex"), valid[:, :top_end], data[:, :top_end])
    with open(os.path.join(folder, "mac_in.hex"), "w") as handle:
        for beat in beats:
            if beat.cycle < top_end:
                handle.write("%08x %x %02x %016x\n" % (beat.cycle, beat.last, beat.keep, beat.data))
    with open(os.path.join(folder, "ctrl.hex"), "w") as handle:
        for cycle, code, arg in top_ctrl + [(top_end, 7, 0)]:
            handle.write("%08x %x %x\n" % (cycle, code, arg))

    meta = [("period_ps", PERIOD_PS), ("cycles", top_end), ("expect_pkt_err", pkt_err)]
    if top_stall_cuts:
        # The bench counts each mac_out_tready stall as a cut of the report streams
        meta.append(("stall_cut", 1))
    if scenario.test_mode:
        meta.append(("test_mode", 1))
    checks = scenario.data.get("bench", {})
    if "aborts" in checks:
        meta.append(("expect_aborts", checks["aborts"]))
    if "merge_packets" in checks:
        meta.append(("merge_packets", checks["merge_packets"]))
    window = scenario.data.get("window")
    if window:
        first = window["from"] * scenario.frame_symbols
        last = window["to"] * scenario.frame_symbols
        window_start = starts[0][first]
        window_end = starts[0][last]
        meta += [("window_start", window_start), ("window_end", window_end),
                 ("window_subcarriers", (last - first) * scenario.bins)]
    # Burst reports of fits that follow each other, timed by the partition bench
    for part, part_starts in scenarios:
        fits = part.data.get("bench", {}).get("fit_window")
        if fits:
            edges = [position(part, part_starts, dict(fits[key], partition=scenario.part_bench)) + cm.PIN_TO_PORT
                     for key in ("from", "to")]
            meta += [("fit_window_start", edges[0]), ("fit_window_end", edges[1])]
    power = [e for e in scenario.events if e["kind"] == "power"]
    if power:
        meta += [("power_start", position(scenario, starts, power[0]["at"])),
                 ("power_end", position(scenario, starts, power[0]["at"]) + power[0]["cycles"])]
    with open(os.path.join(folder, "meta.txt"), "w") as handle:
        for key, value in meta:
            handle.write("%s %d\n" % (key, value))
        if scenario.macro_fault:
            # The bench must run with this +macro_fault, which the macro models read
            handle.write("macro_fault %s\n" % scenario.macro_fault)
    return name, total, summary, pkt_err, time.time() - began


def main():
    names = sys.argv[1:] or sorted(f[:-5] for f in os.listdir(SCENARIOS) if f.endswith(".json"))
    began = time.time()
    with multiprocessing.Pool(min(len(names), os.cpu_count() or 1, 8)) as pool:
        results = pool.map(build_case, names)
    for name, total, summary, pkt_err, seconds in results:
        words = sum(s[0] for s in summary.values())
        reports = sum(s[1] for s in summary.values())
        print("%-12s %6d cycles %7d LDPC words %5d report words pkt_err %d  %.1f s"
              % (name, total, words, reports, pkt_err, seconds))
    print("%d cases in %.1f s" % (len(results), time.time() - began))


if __name__ == "__main__":
    main()
