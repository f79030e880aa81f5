# =============================================================================
# ceq_model.py
# Bit-accurate model of the partition and the top
# =============================================================================

import collections
import heapq
import itertools
import math

COEF_W = 12
RPT_CREDITS = 4
REPORT_FIFO = 8
CHANNELS = 8
PARTS = 8

ADDR_SC_BASE = 0x0000
ADDR_MINISLOT = 0x0001
ADDR_LOOP_GAIN = 0x0002
ADDR_NOISE_INIT = 0x0003
ADDR_FRAME_SET = 0x0004
ADDR_STATUS_REQ = 0x0005
ADDR_BIST_START = 0x0006
ADDR_MAP_HDR = 0x0010
ADDR_MAP_COMMIT = 0x0011
ADDR_MAP_ENTRY = 0x1000

KIND_BURST = 1
KIND_STATUS = 2
KIND_FRAME = 3

# Cycles from a word at the FFT pin to the partition's ingest, and from the
# core reset pin to the partition's logic
PIN_TO_INGEST = 4
PIN_TO_PORT = 3
RESET_TO_LOGIC = 7
RESET_TO_PORT = 6

# A subcarrier leaves the delay line this many cycles (16 wheel turns) after
# it arrived
DELAY_CYCLES = 128


class ModelError(Exception):
    pass


# =============================================================================
# Integer helpers
# =============================================================================

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def div_trunc(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# =============================================================================
# Datapath formulas
# =============================================================================

def pilot_sign(symbol, bin_index):
    # X = -1 when the masked parity is 1
    word = ((symbol & 0x3F) << 12) | (bin_index & 0xFFF)
    return -1 if bin(word & 0x2DA5B).count("1") & 1 else 1


def ls_estimate(sign, y_i, y_q, width=COEF_W):
    shift = 15 - width
    return sat((sign * y_i) >> shift, width), sat((sign * y_q) >> shift, width)


def state_update(h_st, noise, h_ls, width=COEF_W):
    d_i = h_ls[0] - h_st[0]
    d_q = h_ls[1] - h_st[1]
    power = min(65535, (d_i * d_i + d_q * d_q) >> (2 * width - 14))
    h_new = (h_st[0] + (d_i >> 1), h_st[1] + (d_q >> 1))
    noise_new = noise + ((power - noise) >> 3)
    return h_new, noise_new


def interpolate(h_prev, h_next, offset, spacing):
    shift = spacing.bit_length() - 1
    return (h_prev[0] + (((h_next[0] - h_prev[0]) * offset) >> shift),
            h_prev[1] + (((h_next[1] - h_prev[1]) * offset) >> shift))


def reciprocal(h_i, h_q, width=COEF_W):
    power = h_i * h_i + h_q * h_q
    if power == 0:
        return 0, 0, 0
    exponent = 2 * width - power.bit_length()
    normalized = (power << exponent) >> width
    recip = (1 << (2 * width - 1)) // normalized
    g_i = sat((h_i * recip) >> width, width)
    g_q = sat((-h_q * recip) >> width, width)
    return g_i, g_q, exponent


def equalize(y_i, y_q, g_i, g_q, exponent, width=COEF_W):
    z_i = y_i * g_i - y_q * g_q
    z_q = y_i * g_q + y_q * g_i
    shift = exponent - width - 3
    if shift >= 0:
        return sat(z_i << shift, 14), sat(z_q << shift, 14)
    return sat(z_i >> -shift, 14), sat(z_q >> -shift, 14)


ROT_COS = [math.floor(2047 * math.cos(2 * math.pi * n / 1024) + 0.5) for n in range(1024)]
ROT_SIN = [math.floor(2047 * math.sin(2 * math.pi * n / 1024) + 0.5) for n in range(1024)]


def rotate(z_i, z_q, theta):
    n = (theta >> 2) & 0x3FF
    c = ROT_COS[n]
    s = ROT_SIN[n]
    return sat((z_i * c + z_q * s) >> 11, 14), sat((z_q * c - z_i * s) >> 11, 14)


def slice_axis(value, modulation):
    step = 1 << (12 - modulation)
    edge = ((1 << modulation) - 1) * step // 2
    return clamp((value >> (12 - modulation)) * step + step // 2, -edge, edge)


def phase_detect(zr_i, zr_q, d_i, d_q):
    return clamp((zr_q * d_i - zr_i * d_q) >> 13, -128, 127)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def loop_update(theta, omega, error, kp, ki):
    omega = sat(omega + round_shift(error, ki), 8)
    theta = (theta + round_shift(error, kp) + omega) & 0xFFF
    return theta, omega


def log_code(value):
    if value <= 0:
        return 0
    top = value.bit_length() - 1
    if top >= 3:
        fraction = (value >> (top - 3)) & 7
    else:
        fraction = (value << (3 - top)) & 7
    return 8 * top + fraction


def reliability(h_i, h_q, noise, width=COEF_W):
    power = (h_i * h_i + h_q * h_q) >> (2 * width - 14)
    return clamp(log_code(power) - log_code(noise) + 64, 0, 255)


def error_power(zr_i, zr_q, d_i, d_q):
    return min(1023, ((zr_i - d_i) ** 2 + (zr_q - d_q) ** 2) >> 6)


def burst_fit(sums):
    count, s1, s2, se, sje, serr = sums
    dv = count * s2 - s1 * s1
    nb = count * sje - s1 * se
    slope = 0 if dv == 0 else clamp(div_trunc(nb * 256, dv), -1024, 1023)
    phase = clamp(div_trunc(se * 16, count), -2048, 2047)
    mer = min(65535, (serr * 16) // count)
    return slope, phase, mer


# =============================================================================
# Words
# =============================================================================

def fft_word(sof, sos, y_i, y_q):
    return (sof << 31) | (sos << 30) | (to_unsigned(y_i, 15) << 15) | to_unsigned(y_q, 15)


def ldpc_word(last, channel, rel, z_i, z_q):
    return (last << 39) | (channel << 36) | (rel << 28) | (to_unsigned(z_i, 14) << 14) | to_unsigned(z_q, 14)


def burst_word(channel, grant, sums):
    slope, phase, mer = burst_fit(sums)
    return ((KIND_BURST << 60) | (channel << 57) | (grant << 53) | (sums[0] << 39) | (mer << 23)
            | (to_unsigned(phase, 12) << 11) | to_unsigned(slope, 11))


# Fail bits of each macro kind in a status report
MACRO_FAIL_BITS = {
    "fakeram_256x64": 0x00FF,
    "fakeram7_256x32": 0x0300,
    "fakeregfile_64x64": 0x1000,
    "fakeregfile_128x64": 0x0C00,
}


def macro_fail_mask(faults):
    """Fail bits of a BIST run with stuck bits in the named macro kinds.

    faults: the testbench's macro fault selector, NAME:BIT:VALUE items joined
    by commas. Every instance of a named kind has the stuck bit, and a March
    C- test reads both values at every bit, so every one of them fails.
    """
    mask = 0
    for item in filter(None, faults.split(",")):
        name = item.split(":")[0]
        if name not in MACRO_FAIL_BITS:
            raise ModelError("unknown macro in fault " + item)
        mask |= MACRO_FAIL_BITS[name]
    return mask


def status_word(align_err, map_err, drop_cnt, bist_done, bist_fail=0):
    return ((KIND_STATUS << 60) | (align_err << 52) | (map_err << 44) | (drop_cnt << 36)
            | (bist_done << 16) | bist_fail)


def frame_word(number, mapped):
    return (KIND_FRAME << 60) | (number << 32) | int(mapped)


def map_entry(channel, grant, first, count, modulation, pattern):
    if not (0 <= channel < 8 and 0 <= grant < 16 and 0 <= first < 256 and 1 <= count <= 16 and 0 <= modulation < 8
            and 0 <= pattern < 4):
        raise ModelError("map entry field out of range")
    return (channel << 29) | (grant << 25) | (first << 17) | ((count - 1) << 13) | (modulation << 10) | (pattern << 8)


def map_header_data(frame, length, symbols):
    return (symbols << 25) | (length << 16) | frame


class Grant:
    __slots__ = ("channel", "grant", "first", "count", "modulation", "pattern")

    def __init__(self, word):
        self.channel = (word >> 29) & 7
        self.grant = (word >> 25) & 15
        self.first = (word >> 17) & 0xFF
        self.count = ((word >> 13) & 15) + 1
        self.modulation = (word >> 10) & 7
        self.pattern = (word >> 8) & 3


def map_check(words):
    grants = [Grant(w) for w in words]
    previous = None
    for g in grants:
        if not 1 <= g.modulation <= 6 or g.first + g.count > 256:
            return False
        if previous is None or g.channel != previous.channel:
            if previous is not None and g.channel < previous.channel:
                return False
            if g.grant != 0:
                return False
        else:
            if g.grant != previous.grant + 1:
                return False
            if g.first < previous.first + previous.count:
                return False
        previous = g
    return True


# =============================================================================
# Partition ingest: wheel, counters, frames, configuration
# =============================================================================

class MapBuffer:
    def __init__(self):
        self.committed = False
        self.frame = 0
        self.length = 0
        self.symbols = 0
        self.entries = [0] * 256
        self.written = set()


class Frame:
    """One frame as the partition takes it, with the settings latched at sof."""

    def __init__(self, index, cycle, number, mapped, grants, symbols, settings):
        self.index = index
        self.cycle = cycle
        self.number = number
        self.mapped = mapped
        self.grants = grants
        self.symbols = symbols
        self.sc_base, self.q16, self.kp, self.ki, self.noise_init = settings
        self.words = []
        self.mutes = []

    def key(self):
        return (self.cycle, self.number, self.mapped, tuple((g.channel, g.grant, g.first, g.count,
                g.modulation, g.pattern) for g in self.grants), self.symbols, self.sc_base, self.q16,
                self.kp, self.ki, self.noise_init, tuple(self.words), tuple(self.mutes))


class IngestResult:
    def __init__(self):
        self.frames = []
        self.counts = []          # (time, kind) for align_err and map_err steps
        self.reports = []         # (time, order, kind, payload)
        self.cuts = []            # (time, kind) where words in flight may be lost
        self.bist_fail = 0        # fail bits of every BIST run


def run_ingest(words, writes, resets, bist_cycles, bist_fail=0):
    """Run the wheel and the configuration side of one partition.

    words: list of (cycle, word) of valid FFT words in top pin cycles.
    writes: list of (time, addr, data) at the partition, in top pin cycles.
    resets: list of (start, end) pin cycles during which the ingest drops.
    bist_fail: fail bits that every BIST run reports.
    """
    result = IngestResult()
    result.bist_fail = bist_fail
    timeline = []
    serial = itertools.count()
    for start, end in resets:
        heapq.heappush(timeline, (start, 0, next(serial), "reset_on", None))
        heapq.heappush(timeline, (end, 1, next(serial), "reset_off", None))
    for time, addr, data in writes:
        heapq.heappush(timeline, (time, 2, next(serial), "write", (addr, data)))

    state = {}

    def reset_state():
        state.update(aligned=False, watch_from=None, last_sof=None, slot0=0, turn=None, turn_flags=None,
                     bins=[0] * CHANNELS, symbols=[0] * CHANNELS, number=0xFFFF, frame_set=None,
                     sc_base=0, q16=1, kp=2, ki=5, noise_init=0x10, idle=MapBuffer(), in_use=MapBuffer(),
                     frame=None, bist_until=None, bist_done=0, header=False)

    reset_state()
    state["watch_from"] = 0
    in_reset = False

    def count(time, kind):
        result.counts.append((time, kind))

    def write(time, addr, data):
        bist = state["bist_until"] is not None
        if addr == ADDR_SC_BASE:
            state["sc_base"] = data & 0xFFF
        elif addr == ADDR_MINISLOT:
            state["q16"] = data & 1
        elif addr == ADDR_LOOP_GAIN:
            state["kp"] = data & 7
            state["ki"] = (data >> 4) & 7
        elif addr == ADDR_NOISE_INIT:
            state["noise_init"] = data & 0xFFFF
        elif addr == ADDR_FRAME_SET:
            state["frame_set"] = data & 0xFFFF
        elif addr == ADDR_STATUS_REQ:
            result.reports.append((time, 2, "status", state["bist_done"]))
        elif addr == ADDR_BIST_START:
            if not bist:
                state["bist_until"] = time + bist_cycles
                state["idle"].committed = False
                state["in_use"].committed = False
                state["header"] = False
                state["aligned"] = False
                state["frame"] = None
                result.cuts.append((time, "bist"))
                result.reports.append((time, 0, "bist_start", None))
                heapq.heappush(timeline, (time + bist_cycles, 1, next(serial), "bist_end", None))
        elif bist and (addr in (ADDR_MAP_HDR, ADDR_MAP_COMMIT) or 0x1000 <= addr <= 0x11FF):
            # Map writes during a BIST run are lost without a count
            pass
        elif addr == ADDR_MAP_HDR:
            idle = state["idle"]
            idle.committed = False
            state["header"] = True
            idle.frame = data & 0xFFFF
            idle.length = (data >> 16) & 0x1FF
            idle.symbols = (data >> 25) & 0x3F
            idle.written = set()
        elif addr == ADDR_MAP_COMMIT:
            idle = state["idle"]
            good = (state["header"] and (data & 0xFFFF) == idle.frame
                    and 1 <= idle.length <= 256 and 1 <= idle.symbols <= 63
                    and all(i in idle.written for i in range(idle.length))
                    and map_check(idle.entries[:idle.length]))
            if good:
                idle.committed = True
            else:
                count(time, "map")
        elif 0x1000 <= addr <= 0x10FF:
            state["idle"].entries[addr - 0x1000] = data
            state["idle"].written.add(addr - 0x1000)
        elif 0x1100 <= addr <= 0x11FF:
            count(time, "map")

    def start_frame(cycle):
        if state["frame_set"] is not None:
            number = state["frame_set"]
            state["frame_set"] = None
        else:
            number = (state["number"] + 1) & 0xFFFF
        state["number"] = number
        idle = state["idle"]
        if idle.committed and idle.frame == number:
            state["idle"], state["in_use"] = state["in_use"], idle
            state["idle"].committed = False
            state["header"] = False
            mapped = True
            grants = [Grant(w) for w in idle.entries[:idle.length]]
            symbols = idle.symbols
        else:
            mapped = False
            grants = []
            symbols = 0
            count(cycle, "map")
        settings = (state["sc_base"], state["q16"], state["kp"], state["ki"], state["noise_init"])
        frame = Frame(len(result.frames), cycle, number, mapped, grants, symbols, settings)
        result.frames.append(frame)
        state["frame"] = frame
        result.reports.append((cycle, 1, "frame", frame_word(number, mapped)))

    # An alignment error mutes the delay line. Words that leave it up to the
    # error's slot come out, and after an error in slot 7 also the word of
    # slot 0 in the next turn. Later words of any frame are lost.
    def align_error(cycle, slot):
        count(cycle, "align")
        for frame in result.frames:
            frame.mutes.append(cycle + 1 if slot == 7 else cycle)
        state["aligned"] = False
        state["frame"] = None
        state["watch_from"] = cycle
        result.cuts.append((cycle, "align"))

    word_index = 0
    total_words = len(words)
    while timeline or word_index < total_words:
        if timeline and (word_index >= total_words or timeline[0][0] <= words[word_index][0]):
            time, _, _, kind, payload = heapq.heappop(timeline)
            if kind == "reset_on":
                in_reset = True
                reset_state()
                timeline[:] = [e for e in timeline if e[3] != "bist_end"]
                heapq.heapify(timeline)
                result.cuts.append((time, "reset"))
                result.reports.append((time, -1, "reset", None))
            elif kind == "reset_off":
                in_reset = False
                state["watch_from"] = time
            elif kind == "write":
                if not in_reset:
                    write(time, payload[0], payload[1])
            elif kind == "bist_end":
                state["bist_until"] = None
                state["bist_done"] = 1
                state["watch_from"] = time
                state["aligned"] = False
                result.reports.append((time, 2, "bist_end", 1))
            continue

        cycle, word = words[word_index]
        word_index += 1
        if in_reset or state["bist_until"] is not None:
            continue
        sof = (word >> 31) & 1
        sos = (word >> 30) & 1
        if not state["aligned"]:
            clean = (state["watch_from"] is not None and cycle - 8 >= state["watch_from"]
                     and (state["last_sof"] is None or state["last_sof"] < cycle - 8))
            if sof:
                state["last_sof"] = cycle
            if not (sof and clean):
                continue
            state["aligned"] = True
            state["slot0"] = cycle
            state["turn"] = None
        elif sof:
            state["last_sof"] = cycle
        slot = (cycle - state["slot0"]) % 8
        turn = (cycle - state["slot0"]) // 8
        # Every channel's bin 0 carries sof, so only the turn's first sof word must be slot 0
        if sof and slot != 0 and (turn != state["turn"] or not state["turn_flags"][1]):
            align_error(cycle, slot)
            continue
        if turn != state["turn"]:
            state["turn"] = turn
            state["turn_flags"] = (sos, sof)
        elif state["turn_flags"] != (sos, sof):
            align_error(cycle, slot)
            continue
        channel = slot
        if sof:
            if slot == 0:
                start_frame(cycle)
            state["symbols"][channel] = 0
            state["bins"][channel] = 0
        elif sos:
            state["symbols"][channel] += 1
            state["bins"][channel] = 0
        else:
            state["bins"][channel] += 1
        frame = state["frame"]
        if frame is not None:
            y_i = to_signed(word >> 15, 15)
            y_q = to_signed(word, 15)
            frame.words.append((cycle, channel, state["bins"][channel], state["symbols"][channel], y_i, y_q))
    return result


# =============================================================================
# Partition datapath
# =============================================================================

class BurstEvent:
    __slots__ = ("start", "end", "index", "word")

    def __init__(self, index):
        self.index = index
        self.start = None
        self.end = None
        self.word = None


def run_frame(frame, width=COEF_W, trace=None):
    """Return the LDPC words (cycle, word) and burst events of one frame."""
    outputs = []
    bursts = []
    if not frame.mapped:
        return outputs, bursts
    q = 16 if frame.q16 else 8
    base = frame.sc_base
    symbols = frame.symbols

    by_channel = {}
    for cycle, channel, bin_index, symbol, y_i, y_q in frame.words:
        if symbol < symbols:
            by_channel.setdefault(channel, {}).setdefault(symbol, {})[bin_index] = (cycle, y_i, y_q)

    for grant in frame.grants:
        channel_words = by_channel.get(grant.channel, {})
        low = base + grant.first * q
        high = base + (grant.first + grant.count) * q
        pilots_each = (0,) if grant.pattern in (0, 2) else (0, q // 2)
        event = BurstEvent(grant.channel * 16 + grant.grant)
        bursts.append(event)
        sums = [0, 0, 0, 0, 0, 0]
        state = {}
        saved = (0, 0)
        ended = True
        for symbol in range(symbols):
            present = channel_words.get(symbol, {})
            pilot_symbol = grant.pattern in (2, 3) or symbol < 2
            h_ls = {}
            if pilot_symbol:
                for k in range(low, high):
                    offset = (k - base) % q
                    if offset in pilots_each and k in present:
                        _, y_i, y_q = present[k]
                        h_ls[k] = ls_estimate(pilot_sign(symbol, k), y_i, y_q, width)
                        if offset == 0:
                            minislot = (k - base) // q
                            if symbol == 0:
                                state[minislot] = (h_ls[k], frame.noise_init)
                            elif minislot in state:
                                h_st, noise = state[minislot]
                                state[minislot] = state_update(h_st, noise, h_ls[k], width)
            pilot_bins = sorted(h_ls)
            theta, omega = (0, 0) if pilot_symbol else saved
            first_data = True
            for k in range(low, high):
                offset = (k - base) % q
                if pilot_symbol and offset in pilots_each:
                    continue
                if k not in present:
                    ended = False
                    continue
                cycle, y_i, y_q = present[k]
                minislot = (k - base) // q
                if minislot not in state or any(cycle <= mute < cycle + DELAY_CYCLES for mute in frame.mutes):
                    ended = False
                    continue
                h_st, noise = state[minislot]
                if pilot_symbol:
                    before = [p for p in pilot_bins if p < k]
                    after = [p for p in pilot_bins if p > k]
                    k_prev = before[-1] if before else None
                    k_next = after[0] if after else None
                    if k_prev is None:
                        h = h_st
                    elif k_next is None or k_next - k > 16 or present[k_next][0] - cycle >= DELAY_CYCLES:
                        h = h_ls[k_prev]
                    else:
                        h = interpolate(h_ls[k_prev], h_ls[k_next], k - k_prev, k_next - k_prev)
                else:
                    h = h_st
                g_i, g_q, exponent = reciprocal(h[0], h[1], width)
                z_i, z_q = equalize(y_i, y_q, g_i, g_q, exponent, width)
                zr_i, zr_q = rotate(z_i, z_q, theta)
                d_i = slice_axis(zr_i, grant.modulation)
                d_q = slice_axis(zr_q, grant.modulation)
                error = phase_detect(zr_i, zr_q, d_i, d_q)
                theta, omega = loop_update(theta, omega, error, frame.kp, frame.ki)
                rel = reliability(h[0], h[1], noise, width)
                j = minislot - grant.first
                if symbol == 0 and first_data:
                    event.start = cycle
                    sums = [0, 0, 0, 0, 0, 0]
                first_data = False
                sums[0] += 1
                sums[1] += j
                sums[2] += j * j
                sums[3] += error
                sums[4] += j * error
                sums[5] += error_power(zr_i, zr_q, d_i, d_q)
                last = int(symbol == symbols - 1 and k == high - 1)
                outputs.append((cycle, ldpc_word(last, grant.channel, rel, zr_i, zr_q)))
                if trace is not None:
                    trace.append((grant, symbol, k, h, (z_i, z_q), (zr_i, zr_q), (d_i, d_q)))
                if last and ended and event.start is not None:
                    event.end = cycle
                    event.word = burst_word(grant.channel, grant.grant, sums)
            saved = (theta, omega)
    return outputs, bursts


# =============================================================================
# Report FIFO, fit engine and credits
# =============================================================================

# Fit engine, in cycles: from taking up a context to pushing its report, from
# that push to taking up the next context, from taking up a context to the
# first cycle in which the next one may be fetched, and from a fetch to the
# fetched context being ready. A fetch waits at most FIT_FETCH_WAIT cycles for
# the context read port.
FIT_CYCLES = 119
FIT_AFTER_PUSH = 2
FIT_FREE = 102
FIT_FETCH = 4
FIT_FETCH_WAIT = 58


class ReportTiming:
    """Timing that the specification leaves to the implementation."""

    def __init__(self, latency=160, fetch_wait=0, frame_delay=4, status_delay=3, credit_delay=4,
                 drain_cycles=3, downstream=16, top=True):
        if not 0 <= fetch_wait <= FIT_FETCH_WAIT:
            raise ModelError("fit fetch wait outside 0 to %d cycles" % FIT_FETCH_WAIT)
        self.latency = latency
        self.fetch_wait = fetch_wait
        self.frame_delay = frame_delay
        self.status_delay = status_delay
        self.credit_delay = credit_delay
        self.drain_cycles = drain_cycles
        self.downstream = downstream
        self.top = top


def _after_windows(time, windows):
    moved = True
    while moved:
        moved = False
        for start, end in windows:
            if start <= time < end:
                time = end
                moved = True
    return time


class ReportPath:
    """Departure of report words from the partition FIFO and their delivery."""

    def __init__(self, timing, stalls, fabric_resets, credit_stops):
        self.timing = timing
        self.stalls = list(stalls) + [(start, end + 90) for start, end in fabric_resets]
        self.fabric_resets = fabric_resets
        self.credit_stops = credit_stops
        self.restart(0)

    def restart(self, time):
        self.sends = []
        self.leaves = []
        self.macs = []
        self.credit_back = []
        self.floor = time

    def send_time(self, enter):
        t = self.timing
        i = len(self.sends)
        time = max(enter, self.floor, self.sends[-1] + 1 if self.sends else enter)
        if i >= RPT_CREDITS:
            time = max(time, self.credit_back[i - RPT_CREDITS])
        self.sends.append(time)
        if t.top and t.downstream == 0:
            # Nothing waits past the top's buffer, so a word leaves it as the MAC takes it
            mac = max(time + 3, self.macs[-1] + t.drain_cycles if self.macs else time + 3)
            mac = _after_windows(mac, self.stalls)
            leave = mac - 1
            self.leaves.append(leave)
            self.macs.append(mac)
            self.credit_back.append(leave + t.credit_delay)
        elif t.top:
            leave = time + 2
            if i >= t.downstream:
                leave = max(leave, self.macs[i - t.downstream])
            mac = max(leave + 1, self.macs[-1] + t.drain_cycles if self.macs else leave + 1)
            mac = _after_windows(mac, self.stalls)
            self.leaves.append(leave)
            self.macs.append(mac)
            self.credit_back.append(leave + t.credit_delay)
        else:
            back = time + t.credit_delay
            if self.credit_back:
                back = max(back, self.credit_back[-1] + 1)
            back = _after_windows(back, self.credit_stops)
            self.leaves.append(time)
            self.macs.append(time)
            self.credit_back.append(back)
        return time

    def lost_in_fabric_reset(self, i):
        for start, end in self.fabric_resets:
            if self.leaves[i] <= start + 8 and self.macs[i] >= start - 4:
                return True
        return False


def run_reports(ingest, bursts, timing, stalls=(), fabric_resets=(), credit_stops=()):
    """Report words in the order that they enter the partition's FIFO.

    Returns a list of (word, delivered, enter time).
    """
    events = []
    for time, order, kind, payload in ingest.reports:
        if kind == "frame":
            events.append((time + timing.frame_delay, 1, kind, payload))
        elif kind in ("status", "bist_end"):
            events.append((time + timing.status_delay, 2, kind, payload))
        else:
            events.append((time, order, kind, payload))
    for time, kind in ingest.counts:
        events.append((time, 0, "count_" + kind, None))
    for burst in bursts:
        if burst.start is not None:
            events.append((burst.start + timing.latency, 3, "burst_start", burst))
        if burst.end is not None:
            events.append((burst.end + timing.latency + 1, 4, "burst_end", burst))
    events.sort(key=lambda e: (e[0], e[1]))

    path = ReportPath(timing, stalls, fabric_resets, credit_stops)
    counters = {"align": 0, "map": 0, "drop": 0}
    entries = []           # [word, enter, send, delivered, path index]
    pending = {}
    order = collections.deque()      # context indices in the order of service
    head = {"from": 0}               # first cycle in which the head entry is looked at
    flush = {"since": None}          # start of the BIST run in progress
    engine = {}
    held = {}
    status = {"bist_done": 0}

    def clear_engine():
        engine.update(current=None, ready=None, free=None, next=None, next_at=None, eligible=None,
                      pushed=None)

    def clear_held():
        held.update(request=False, run=False)

    clear_engine()
    clear_held()

    def occupancy(time):
        return sum(1 for e in entries if e[1] <= time < e[2])

    def next_send(time):
        later = [e[2] for e in entries if e[2] > time]
        return min(later) if later else None

    def enter(time, word):
        index = len(path.sends)
        send = path.send_time(time)
        entries.append([word, time, send, True, index, path])

    # Fields of a status report are taken when it enters the FIFO
    def status_now():
        bist_done = status["bist_done"]
        return status_word(min(counters["align"], 255), min(counters["map"], 255),
                           min(counters["drop"], 255), bist_done, ingest.bist_fail if bist_done else 0)

    # Held request first, then the report that ends a BIST run
    def serve_status(time):
        for kind in ("request", "run"):
            if held[kind] and occupancy(time) < REPORT_FIFO:
                enter(time, status_now())
                held[kind] = False

    # A dropped context keeps its entry. The head entry is skipped in one
    # cycle when its context is not pending, and the next entry is looked at
    # in the cycle after a skip or a fetch.
    def skip_heads(time):
        while order and head["from"] <= time and order[0] not in pending:
            order.popleft()
            head["from"] = time + 1

    # The engine fetches the head once the current fit has reached its mer
    # division, or at once when it has none
    def serve_engine(time):
        if engine["current"] is not None and engine["ready"] <= time and occupancy(time) < REPORT_FIFO:
            enter(time, engine["current"])
            engine["current"] = None
            engine["pushed"] = time
        skip_heads(time)
        free = engine["current"] is None or time >= engine["free"]
        ready = bool(order) and head["from"] <= time and order[0] in pending
        if engine["next"] is None and ready and free:
            if engine["eligible"] is None:
                engine["eligible"] = time
            if time >= engine["eligible"] + timing.fetch_wait:
                first = order.popleft()
                head["from"] = time + 1
                engine["next"] = pending.pop(first).word
                engine["next_at"] = time + FIT_FETCH
                engine["eligible"] = None
        else:
            engine["eligible"] = None
        if engine["current"] is None and engine["next"] is not None:
            load = max(engine["next_at"], engine["pushed"] + FIT_AFTER_PUSH if engine["pushed"] is not None else 0)
            if time >= load:
                engine["current"] = engine["next"]
                engine["ready"] = time + FIT_CYCLES
                engine["free"] = time + FIT_FREE
                engine["next"] = None

    def serve(time):
        serve_status(time)
        serve_engine(time)

    def engine_times(time):
        times = []
        if engine["current"] is not None:
            times += [t for t in (engine["ready"], engine["free"]) if t > time]
        if engine["eligible"] is not None:
            times.append(max(time + 1, engine["eligible"] + timing.fetch_wait))
        if engine["current"] is None and engine["next"] is not None:
            load = max(engine["next_at"], engine["pushed"] + FIT_AFTER_PUSH if engine["pushed"] is not None else 0)
            times.append(max(time + 1, load))
        if order and (order[0] not in pending or head["from"] > time):
            times.append(max(time + 1, head["from"]))
        return times

    index = 0
    time = 0
    while True:
        candidates = engine_times(time)
        if index < len(events):
            candidates.append(events[index][0])
        waiting = (held["request"] or held["run"]
                   or (engine["current"] is not None and engine["ready"] <= time))
        if waiting:
            departure = next_send(time)
            if departure is not None:
                candidates.append(departure)
        if not candidates:
            break
        time = max(time, min(candidates))
        while index < len(events) and events[index][0] <= time:
            _, _, kind, payload = events[index]
            index += 1
            if kind == "reset":
                for e in entries:
                    delivered_at = e[5].macs[e[4]]
                    if delivered_at >= time:
                        e[3] = False
                    e[2] = min(e[2], time)
                path = ReportPath(timing, stalls, fabric_resets, credit_stops)
                path.restart(time)
                counters = {"align": 0, "map": 0, "drop": 0}
                pending.clear()
                order.clear()
                flush["since"] = None
                clear_engine()
                clear_held()
                status["bist_done"] = 0
            elif kind.startswith("count_"):
                counters[kind[6:]] += 1
            elif kind == "frame":
                if occupancy(time) < REPORT_FIFO:
                    enter(time, payload)
                else:
                    counters["drop"] += 1
            elif kind == "status":
                held["request"] = True
                serve(time)
            elif kind == "bist_end":
                status["bist_done"] = 1
                held["run"] = True
                flush["since"] = None
                serve(time)
            elif kind == "bist_start":
                # Every report that the flush loses is counted: pending
                # contexts, the fetched one and a fit whose report has not
                # entered the FIFO
                counters["drop"] += len(pending)
                counters["drop"] += int(engine["next"] is not None) + int(engine["current"] is not None)
                pending.clear()
                order.clear()
                clear_engine()
                flush["since"] = time
            elif flush["since"] is not None:
                # During the run a burst that had left the delay line before
                # it started is counted, and one still in the line is muted
                if kind == "burst_end" and payload.end + DELAY_CYCLES < flush["since"]:
                    counters["drop"] += 1
            elif kind == "burst_start":
                if payload.index in pending:
                    del pending[payload.index]
                    counters["drop"] += 1
            elif kind == "burst_end":
                pending[payload.index] = payload
                if payload.index not in order:
                    if not order:
                        head["from"] = max(head["from"], time + 1)
                    order.append(payload.index)
        serve(time)

    for e in entries:
        if e[5].timing.top and e[3] and e[5].lost_in_fabric_reset(e[4]):
            e[3] = False
    return [(e[0], e[3], e[1], e[5].macs[e[4]]) for e in entries]


# =============================================================================
# Expected streams from several timings
# =============================================================================

# Status words stand for each other when their counts alone differ, but
# never across bist_done, which tells a run's report from earlier requests
def _same(a, b, free):
    if a == b:
        return True
    return (free and isinstance(a, int) and isinstance(b, int) and a >> 60 == KIND_STATUS and b >> 60 == KIND_STATUS
            and (a >> 16) & 1 == (b >> 16) & 1)


def _merge_words(a, b):
    return a if a == b else "X"


def merge_variants(variants, allow_free=False):
    """Merge delivered word lists of several timings into one expected list.

    The result holds words, 'X' for a status word whose counts depend on the
    timing, and at most one 'S' where the lists part. Raises ModelError when
    the lists cannot be expressed that way.
    """
    first = variants[0]
    if all(v == first for v in variants):
        return list(first)
    shortest = min(len(v) for v in variants)

    prefix = 0
    while prefix < shortest and all(_same(v[prefix], first[prefix], allow_free) for v in variants):
        prefix += 1
    for suffix in range(shortest - prefix, -1, -1):
        if not all(_same(v[len(v) - 1 - i], first[len(first) - 1 - i], allow_free)
                   for v in variants for i in range(suffix)):
            continue
        middles = [v[prefix:len(v) - suffix] for v in variants]
        longest = max(middles, key=len)
        if all(all(_same(m[i], longest[i], allow_free) for i in range(len(m))) for m in middles):
            head = [first[i] for i in range(prefix)]
            for v in variants:
                head = [_merge_words(h, v[i]) for i, h in enumerate(head)]
            tail = [first[len(first) - suffix + i] for i in range(suffix)]
            for v in variants:
                tail = [_merge_words(t, v[len(v) - suffix + i]) for i, t in enumerate(tail)]
            middle = list(longest)
            for m in middles:
                middle = [_merge_words(x, m[i]) if i < len(m) else x for i, x in enumerate(middle)]
            if not middle:
                return head + tail
            return head + middle + ["S"] + tail
    at = prefix
    shown = ["  " + " ".join(describe(w) for w in v[max(0, at - 3):at + 12]) for v in variants]
    raise ModelError("report order depends on timing from word %d:\n%s" % (at, "\n".join(sorted(set(shown)))))


def describe(word):
    if isinstance(word, str):
        return word
    kind = word >> 60
    if kind == KIND_BURST:
        return "B%d.%d" % ((word >> 57) & 7, (word >> 53) & 15)
    if kind == KIND_FRAME:
        return "F%d%s" % ((word >> 32) & 0xFFFF, "" if word & 1 else "u")
    return "St(a%d,m%d,d%d,b%d)" % ((word >> 52) & 0xFF, (word >> 44) & 0xFF, (word >> 36) & 0xFF, (word >> 16) & 1)


# =============================================================================
# Top: inbound beats, their timing and their decode
# =============================================================================

class Beat:
    __slots__ = ("cycle", "last", "keep", "data", "taken", "skipped")

    def __init__(self, cycle, last, keep, data):
        self.cycle = cycle
        self.last = last
        self.keep = keep
        self.data = data
        self.taken = None
        self.skipped = False


# Fabric beat period in core cycles, and the slack allowed around it
BEAT_CYCLES = 2.0 / 0.943
RESTART_EARLY = 8
RESTART_LATE = 90
ARRIVAL_EARLY = 4
ARRIVAL_LATE = 48


def beat_times(beats, core_resets, fabric_resets, late):
    """Core cycle at which the MAC side takes each beat, None if skipped."""
    resets = [(a, r + (RESTART_LATE if late else RESTART_EARLY)) for a, r in core_resets + fabric_resets]
    times = []
    previous = None
    open_packet = False
    skipping = False
    for beat in beats:
        if skipping:
            times.append(None)
            skipping = not beat.last
            continue
        time = beat.cycle + (3 if late else 1)
        if previous is not None:
            time = max(time, previous + BEAT_CYCLES * (1.1 if late else 1.0))
        time = _after_windows(time, resets)

        # The bench drops the packet cut by a fabric reset and packets due before it
        crossed = [a for a, _ in fabric_resets if previous is not None and previous < a <= time]
        if crossed and (open_packet or beat.cycle < crossed[0]):
            times.append(None)
            skipping = not beat.last
            open_packet = False
            continue
        times.append(time)
        previous = time
        open_packet = not beat.last
    return times


def decode_beats(beats, times, core_resets, fabric_resets):
    """Writes (time, mask, addr, data) and the times of dropped packets."""
    writes = []
    errors = []
    mode = "idle"
    remaining = 0
    entry = 0
    length = 0
    frame = 0
    mask = 0
    resets = sorted([a for a, _ in core_resets] + [a for a, _ in fabric_resets])
    next_reset = 0
    discard_cut = False
    for beat, time in zip(beats, times):
        if time is None:
            continue
        while next_reset < len(resets) and resets[next_reset] <= time:
            # A reset drops the packet in progress and any rest of it
            if mode != "idle":
                discard_cut = any(a == resets[next_reset] for a, _ in core_resets)
                mode = "idle"
            next_reset += 1
        if discard_cut:
            if beat.last:
                discard_cut = False
            continue
        if beat.keep != 0xFF and mode != "discard":
            errors.append(time)
            mode = "idle" if beat.last else "discard"
            continue
        if mode == "discard":
            if beat.last:
                mode = "idle"
            continue
        data = beat.data
        if mode == "idle":
            kind = data >> 56
            mask = (data >> 48) & 0xFF
            value = (data >> 32) & 0xFFFF
            if kind == 0x01 and 1 <= value <= 64 and not beat.last:
                mode = "config"
                remaining = value
            elif kind == 0x02 and not beat.last:
                frame = value
                length = (data >> 16) & 0x1FF
                symbols = data & 0x3F
                writes.append((time, mask, ADDR_MAP_HDR, map_header_data(frame, length, symbols)))
                remaining = (length + 1) // 2
                entry = 0
                mode = "entries" if remaining else "commit"
            else:
                errors.append(time)
                mode = "idle" if beat.last else "discard"
        elif mode == "config":
            if beat.last != (remaining == 1):
                errors.append(time)
                mode = "idle" if beat.last else "discard"
                continue
            writes.append((time, mask, (data >> 48) & 0xFFFF, data & 0xFFFFFFFF))
            remaining -= 1
            if remaining == 0:
                mode = "idle"
        elif mode == "entries":
            if beat.last:
                errors.append(time)
                mode = "idle"
                continue
            for half in range(2):
                if entry < length:
                    word = (data >> 32) if half == 0 else data
                    writes.append((time + half, mask, ADDR_MAP_ENTRY + entry, word & 0xFFFFFFFF))
                entry += 1
            remaining -= 1
            if remaining == 0:
                mode = "commit"
        elif mode == "commit":
            if beat.last and (data >> 48) == 0xC000 and ((data >> 32) & 0xFFFF) == frame:
                writes.append((time, mask, ADDR_MAP_COMMIT, frame))
                mode = "idle"
            else:
                errors.append(time)
                mode = "idle" if beat.last else "discard"
    return writes, errors


# =============================================================================
# Segment matching, as the testbenches apply it
# =============================================================================

class ExpectStream:
    """Expected words with S segments and X wildcards, matched like the benches."""

    def __init__(self, lines):
        self.words = []
        self.starts = [0]
        for line in lines:
            if line == "S":
                self.starts.append(len(self.words))
            else:
                self.words.append(line)
        self.position = 0
        self.segment = 0
        self.cuts = 0

    def segment_end(self, index):
        return self.starts[index + 1] if index + 1 < len(self.starts) else len(self.words)

    def agrees(self, index, word):
        return self.words[index] == "X" or self.words[index] == word

    def cut(self):
        self.cuts += 1

    def check(self, word):
        last = self.segment_end(self.segment)
        if self.position < last and self.agrees(self.position, word):
            self.position += 1
            return True
        nxt = self.segment + 1
        while nxt < len(self.starts) and nxt - self.segment <= self.cuts:
            if self.starts[nxt] < self.segment_end(nxt) and self.agrees(self.starts[nxt], word):
                self.cuts -= nxt - self.segment
                self.segment = nxt
                self.position = self.starts[nxt] + 1
                return True
            nxt += 1
        return False

    def complete(self):
        for later in range(self.segment + 1, len(self.starts)):
            if self.segment_end(later) > self.starts[later]:
                return False
        if self.position == self.segment_end(self.segment):
            return True
        return self.segment + 1 < len(self.starts) and self.cuts > 0


def accepts(lines, words, cut_times):
    """True when a stream of (time, word) passes against the expected lines."""
    stream = ExpectStream(lines)
    cuts = sorted(cut_times)
    index = 0
    for time, word in sorted(words, key=lambda w: w[0]):
        while index < len(cuts) and cuts[index] <= time:
            stream.cut()
            index += 1
        if not stream.check(word):
            return False
    while index < len(cuts):
        stream.cut()
        index += 1
    return stream.complete()
