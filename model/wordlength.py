#!/usr/bin/env python3
# =============================================================================
# wordlength.py
# Coefficient word-length study against floating point
# =============================================================================

import argparse
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ceq_model as cm  # noqa: E402

BINS = 256
SYMBOLS = 4
MINISLOT = 8
GRANT = 128
SAMPLE_NS = 1000.0 / 102.4
FFT_SIZE = 2048

# Power delay profiles: (delay ns, power dB). EPA from the reference document's
# channel models, section 2.6; the echo is a single cable micro-reflection.
PROFILES = {
    "flat": [(0.0, 0.0)],
    "echo": [(0.0, 0.0), (150.0, -12.0)],
    "epa": [(0.0, 0.0), (30.0, -1.0), (70.0, -2.0), (90.0, -3.0), (110.0, -8.0), (190.0, -17.2), (410.0, -20.8)],
}

PILOT_SIGN = np.array([[cm.pilot_sign(s, k) for k in range(BINS)] for s in range(SYMBOLS)])


# =============================================================================
# Stimulus
# =============================================================================

def make_trial(rng, profile, snr_db, pattern, noise=None):
    """True channel, transmitted symbols and the 15-bit received words."""
    noise = rng if noise is None else noise
    delays = np.array([d for d, _ in PROFILES[profile]]) / SAMPLE_NS
    powers = 10 ** (np.array([p for _, p in PROFILES[profile]]) / 10)
    taps = (rng.normal(size=len(delays)) + 1j * rng.normal(size=len(delays))) * np.sqrt(powers / 2)
    k = np.arange(BINS)
    h = (taps[None, :] * np.exp(-2j * np.pi * np.outer(k, delays) / FFT_SIZE)).sum(axis=1)
    gain = math.exp(rng.uniform(math.log(0.25), math.log(3.5)))
    h *= gain / np.sqrt(np.mean(np.abs(h) ** 2))
    h = np.clip(h.real, -3.9, 3.9) + 1j * np.clip(h.imag, -3.9, 3.9)
    h = np.broadcast_to(h, (SYMBOLS, BINS))

    levels = 64
    x = ((2 * rng.integers(0, levels, (SYMBOLS, BINS)) - levels + 1)
         + 1j * (2 * rng.integers(0, levels, (SYMBOLS, BINS)) - levels + 1)) / levels
    pilot = pilot_mask(pattern)
    x = np.where(pilot, PILOT_SIGN, x)
    sigma = np.sqrt(np.mean(np.abs(h) ** 2) / 2 / 10 ** (snr_db / 10))
    y = h * x + sigma * (noise.normal(size=(SYMBOLS, BINS)) + 1j * noise.normal(size=(SYMBOLS, BINS)))
    y_i = np.clip(np.floor(y.real * 4096 + 0.5), -16384, 16383).astype(np.int64)
    y_q = np.clip(np.floor(y.imag * 4096 + 0.5), -16384, 16383).astype(np.int64)
    return h, x, y_i, y_q


def pilot_mask(pattern):
    offsets = (0,) if pattern in (0, 2) else (0, MINISLOT // 2)
    mask = np.zeros((SYMBOLS, BINS), dtype=bool)
    for s in range(SYMBOLS):
        if pattern in (2, 3) or s < 2:
            for o in offsets:
                mask[s, o::MINISLOT] = True
    return mask


# =============================================================================
# Estimate and equalizer, fixed point <width, width - fraction> and float
# =============================================================================

def sat(values, width):
    return np.clip(values, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def chain_fixed(y_i, y_q, pattern, width, fraction):
    pilot = pilot_mask(pattern)
    shift = 12 - fraction
    sign = PILOT_SIGN
    ls_i = sat((sign * y_i) >> shift if shift >= 0 else (sign * y_i) << -shift, width)
    ls_q = sat((sign * y_q) >> shift if shift >= 0 else (sign * y_q) << -shift, width)

    h_i = np.zeros((SYMBOLS, BINS), dtype=np.int64)
    h_q = np.zeros((SYMBOLS, BINS), dtype=np.int64)
    st_i = np.zeros(BINS // MINISLOT, dtype=np.int64)
    st_q = np.zeros(BINS // MINISLOT, dtype=np.int64)
    spacing = MINISLOT if pattern in (0, 2) else MINISLOT // 2
    log_d = spacing.bit_length() - 1
    k = np.arange(BINS)
    for s in range(SYMBOLS):
        if pilot[s].any():
            first_i = ls_i[s, ::MINISLOT]
            first_q = ls_q[s, ::MINISLOT]
            if s == 0:
                st_i, st_q = first_i.copy(), first_q.copy()
            else:
                st_i = st_i + ((first_i - st_i) >> 1)
                st_q = st_q + ((first_q - st_q) >> 1)
            prev = (k // spacing) * spacing
            nxt = prev + spacing
            j = k - prev
            has_next = nxt // GRANT == k // GRANT
            nxt_c = np.minimum(nxt, BINS - 1)
            for comp, ls, out in ((0, ls_i, h_i), (1, ls_q, h_q)):
                hp = ls[s, prev]
                hn = ls[s, nxt_c]
                out[s] = np.where(has_next, hp + (((hn - hp) * j) >> log_d), hp)
        else:
            h_i[s] = np.repeat(st_i, MINISLOT)
            h_q[s] = np.repeat(st_q, MINISLOT)

    power = h_i * h_i + h_q * h_q
    _, bits = np.frexp(power.astype(np.float64))
    bits = np.where(power == 0, 0, bits).astype(np.int64)
    exponent = np.where(power == 0, 0, 2 * width - bits)
    normalized = np.where(power == 0, 1, (power << exponent) >> width)
    recip = (1 << (2 * width - 1)) // normalized
    g_i = np.where(power == 0, 0, sat((h_i * recip) >> width, width))
    g_q = np.where(power == 0, 0, sat((-h_q * recip) >> width, width))
    z_i = y_i * g_i - y_q * g_q
    z_q = y_i * g_q + y_q * g_i
    shift = exponent + fraction - 2 * width
    left = np.maximum(shift, 0)
    right = np.maximum(-shift, 0)
    z_i = sat(np.where(shift >= 0, z_i << left, z_i >> right), 14)
    z_q = sat(np.where(shift >= 0, z_q << left, z_q >> right), 14)
    h = (h_i + 1j * h_q) / 2.0 ** fraction
    return h, (z_i + 1j * z_q) / 2048.0, pilot


def chain_float(y_i, y_q, pattern):
    pilot = pilot_mask(pattern)
    y = (y_i + 1j * y_q) / 4096.0
    ls = y * PILOT_SIGN
    h = np.zeros((SYMBOLS, BINS), dtype=complex)
    st = np.zeros(BINS // MINISLOT, dtype=complex)
    spacing = MINISLOT if pattern in (0, 2) else MINISLOT // 2
    k = np.arange(BINS)
    for s in range(SYMBOLS):
        if pilot[s].any():
            first = ls[s, ::MINISLOT]
            st = first.copy() if s == 0 else st + (first - st) / 2
            prev = (k // spacing) * spacing
            nxt = prev + spacing
            j = k - prev
            nxt_c = np.minimum(nxt, BINS - 1)
            h[s] = np.where(nxt // GRANT == k // GRANT, ls[s, prev] + (ls[s, nxt_c] - ls[s, prev]) * j / spacing,
                            ls[s, prev])
        else:
            h[s] = np.repeat(st, MINISLOT)
    return h, y / h, pilot


# =============================================================================
# Bit-exact check against the reference model
# =============================================================================

def check_against_model(rng):
    """The fixed-point chain at W = 12 must give the model's equalizer output."""
    for pattern in (0, 3):
        _, _, y_i, y_q = make_trial(rng, "epa", 35.0, pattern)
        _, z, pilot = chain_fixed(y_i, y_q, pattern, cm.COEF_W, cm.COEF_W - 3)
        grant = cm.map_entry(0, 0, 0, 16, 6, pattern)
        frame = cm.Frame(0, 0, 0, True, [cm.Grant(grant)], SYMBOLS, (0, 0, 2, 5, 16))
        frame.grants = [cm.Grant(cm.map_entry(0, 0, 0, 16, 6, pattern)),
                        cm.Grant(cm.map_entry(0, 1, 16, 16, 6, pattern))]
        cycle = 0
        for s in range(SYMBOLS):
            for k in range(BINS):
                frame.words.append((cycle, 0, k, s, int(y_i[s, k]), int(y_q[s, k])))
                cycle += 8
        trace = []
        cm.run_frame(frame, trace=trace)
        for _, s, k, _, (m_i, m_q), _, _ in trace:
            if complex(m_i, m_q) / 2048.0 != z[s, k]:
                raise SystemExit("fixed-point chain differs from the model at symbol %d bin %d" % (s, k))
        if len(trace) != int((~pilot).sum()):
            raise SystemExit("fixed-point chain and model disagree on the data subcarriers")


# =============================================================================
# Study
# =============================================================================

def measure(widths, snrs, trials, seed):
    """Mean over trials of the estimate's NMSE and the equalizer's MER, in dB."""
    labels = ["float"] + [w[0] for w in widths]
    rows = {label: {} for label in labels}
    for snr in snrs:
        sums = {label: [0.0, 0.0, 0] for label in labels}
        for number, profile in enumerate(PROFILES):
            for pattern in (0, 3):
                # The same channels and data at every SNR
                rng = np.random.default_rng([seed, number, pattern])
                noise = np.random.default_rng([seed, number, pattern, int(snr)])
                for _ in range(trials):
                    h, x, y_i, y_q = make_trial(rng, profile, snr, pattern, noise)
                    data = ~pilot_mask(pattern)
                    results = {"float": chain_float(y_i, y_q, pattern)}
                    for label, width, fraction in widths:
                        results[label] = chain_fixed(y_i, y_q, pattern, width, fraction)
                    for label, (h_est, z, _) in results.items():
                        acc = sums[label]
                        acc[0] += 10 * math.log10(np.sum(np.abs(h_est[data] - h[data]) ** 2)
                                                  / np.sum(np.abs(h[data]) ** 2))
                        acc[1] += 10 * math.log10(np.sum(np.abs(x[data]) ** 2) / np.sum(np.abs(z[data] - x[data]) ** 2))
                        acc[2] += 1
        for label, acc in sums.items():
            rows[label][snr] = (acc[0] / acc[2], acc[1] / acc[2])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Coefficient word-length study")
    parser.add_argument("--trials", type=int, default=24)
    parser.add_argument("--seed", type=int, default=4102)
    args = parser.parse_args()
    began = time.time()

    check_against_model(np.random.default_rng(args.seed))
    print("fixed-point chain matches the model at W = %d" % cm.COEF_W)

    snrs = (20.0, 30.0, 40.0, 50.0)
    widths = [("<%d,%d>" % (12 + i, i), 12 + i, 12) for i in (1, 2, 3, 4)]
    widths += [("<%d,3>" % w, w, w - 3) for w in (14, 13, 12, 11, 10)]
    rows = measure(widths, snrs, args.trials, args.seed)

    lines = ["%-10s" % "WL" + "".join("  NMSE@%-2d" % s for s in snrs) + "".join("   MER@%-2d" % s for s in snrs)]
    for label in ["float"] + [w[0] for w in widths]:
        lines.append("%-10s" % label + "".join("%9.2f" % rows[label][s][0] for s in snrs)
                     + "".join("%9.2f" % rows[label][s][1] for s in snrs))
    lines.append("%d trials per SNR, profile and pattern; %.0f s" % (args.trials, time.time() - began))
    print("\n".join(lines))

    folder = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "build", "model")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "wordlength.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
