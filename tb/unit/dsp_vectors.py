#!/usr/bin/env python3
# =============================================================================
# dsp_vectors.py
# Reference vectors for the datapath unit benches
# =============================================================================
"""Write the vector files of the datapath unit benches.

dsp_vectors.py WIDTH FOLDER writes FOLDER/recip.hex and FOLDER/fit.hex, with
the expected values taken from the reference model's formulas at COEF_W =
WIDTH.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import ceq_model as cm  # noqa: E402


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def recip_vectors(width, rng):
    top = (1 << (width - 1)) - 1
    bottom = -(1 << (width - 1))
    corners = [(0, 0), (1, 0), (0, 1), (-1, 0), (top, top), (bottom, bottom), (bottom, 0),
               (0, bottom), (top, bottom), (1, 1), (3, -2), (bottom, top)]
    pairs = list(corners)
    for _ in range(600):
        scale = rng.choice([3, 6, 9, width - 1])
        pairs.append((rng.randint(-(1 << scale), (1 << scale) - 1),
                      rng.randint(-(1 << scale), (1 << scale) - 1)))
    pairs = [(max(bottom, min(top, i)), max(bottom, min(top, q))) for i, q in pairs]
    samples = [(16383, -16384), (-16384, 16383), (0, 0), (1, -1)]
    lines = []
    for n, (h_i, h_q) in enumerate(pairs):
        if n < len(samples):
            y_i, y_q = samples[n]
        else:
            y_i, y_q = rng.randint(-16384, 16383), rng.randint(-16384, 16383)
        g_i, g_q, exponent = cm.reciprocal(h_i, h_q, width)
        z_i, z_q = cm.equalize(y_i, y_q, g_i, g_q, exponent, width)
        power = (h_i * h_i + h_q * h_q) >> (2 * width - 14)
        level = cm.log_code(power)
        lines.append("%04x %04x %04x %04x %04x %04x %02x %04x %04x %02x" % (
            unsigned(h_i, width), unsigned(h_q, width), unsigned(y_i, 15), unsigned(y_q, 15),
            unsigned(g_i, width), unsigned(g_q, width), exponent,
            unsigned(z_i, 14), unsigned(z_q, 14), level))
    return lines


def fit_bursts(rng):
    bursts = []
    # Random bursts, one for each channel and a few grants
    for channel in range(8):
        for grant in (0, 5, 15):
            count = rng.randint(1, 60)
            bursts.append((channel, grant, [(rng.randint(0, 15), rng.randint(-128, 127), rng.randint(0, 1023))
                                            for _ in range(count)]))
    # Slope clamped high and low, Dv of zero, a single subcarrier, full-scale sums
    bursts.append((1, 1, [(0, -128, 0), (15, 127, 0)]))
    bursts.append((1, 2, [(0, 127, 0), (15, -128, 0)]))
    bursts.append((2, 1, [(7, 100, 5)] * 9))
    bursts.append((2, 2, [(3, -77, 1023)]))
    bursts.append((3, 1, [(15, -128, 1023)] * 700))
    bursts.append((3, 2, [(j % 16, 127 if j % 16 > 7 else -128, 1023) for j in range(400)]))
    return bursts


def fit_vectors(rng):
    lines = []
    for channel, grant, samples in fit_bursts(rng):
        sums = [0, 0, 0, 0, 0, 0]
        for j, error, power in samples:
            sums[0] += 1
            sums[1] += j
            sums[2] += j * j
            sums[3] += error
            sums[4] += j * error
            sums[5] += power
        word = cm.burst_word(channel, grant, sums)
        lines.append("B %x %x %x %016x" % (channel, grant, len(samples), word))
        for j, error, power in samples:
            lines.append("S %x %02x %03x" % (j, unsigned(error, 8), power))
    return lines


def main():
    width = int(sys.argv[1])
    folder = sys.argv[2]
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(1000 + width)
    with open(os.path.join(folder, "recip.hex"), "w") as handle:
        handle.write("\n".join(recip_vectors(width, rng)) + "\n")
    with open(os.path.join(folder, "fit.hex"), "w") as handle:
        handle.write("\n".join(fit_vectors(rng)) + "\n")


if __name__ == "__main__":
    main()
