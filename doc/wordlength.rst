=====================================================
Parisite-CEQ coefficient word length
=====================================================

1 Scope
=======

``COEF_W`` sets the width W of the channel estimate H and of the
reciprocal mantissa G, with W-3 fractional bits, so H covers -4 to 4. It
sets the width of the LS estimate, the interpolator, the state banks'
H fields, the reciprocal and the equalizer multipliers, and it is the
parameter that moves the partition's size most. The phase loop works on
the 14-bit equalized sample and does not depend on W.

The width was chosen by the method of "Hardware Software Co-Design of
Deep Learning Augmented Wireless Channel Estimation", section 4.1.2. The
fixed-point chain is first compared with floating point with the
fractional bits held high while the integer bits are reduced. The
integer bits found are then kept and the total width is reduced. The
chosen width is finally compared with one bit less.

2 Method
========

The study runs ``model/wordlength.py``. Its fixed-point chain is the
specification's LS estimate, state update, interpolation, reciprocal and
equalizer (sections 6.3 to 6.7) for a width W and F fractional bits, with
the shifts that follow from F. At W = 12 and F = 9 the script first checks
that this chain gives exactly the equalized samples of the bit-accurate
model (``model/ceq_model.py``), and stops otherwise. The floating-point
chain is the same algorithm without quantization of H, G or Z. Both
chains take the same 15-bit received words, since the FFT word is fixed.

Each trial is one burst of four symbols and 256 subcarriers, in two
grants of 16 minislots of 8 subcarriers, with 4096-QAM data. Pilot
patterns 0 (pilots in symbols 0 and 1, every 8 subcarriers) and 3 (every
symbol, every 4 subcarriers) are both run. Three channels are used: flat,
one echo at 150 ns and -12 dB, and the EPA delay profile of the reference
document's section 2.6, each with random complex tap gains. The channel
gain is drawn from 0.25 to 3.5 on a logarithmic scale, so both ends of
the range of H are exercised. The same channels and data are used at
every SNR.

The estimate error is the normalized mean square error (NMSE) of H
against the true channel at the data subcarriers. The equalizer quality
is the modulation error ratio (MER) of Z against the transmitted
symbols. Both are taken for each trial in dB and averaged over 384 trials
(64 for each channel and pattern) at each SNR.

3 Results
=========

The table below gives the results in dB at each SNR, with a word length
written as <W, I> for W bits of which I are integer bits. The first row
is the floating-point chain, the next four hold 12 fractional bits, and
the last five hold I = 3 as the specification does.

=========== ======= ======= ======= ======= ====== ====== ====== ======
<W, I>      NMSE    NMSE    NMSE    NMSE    MER    MER    MER    MER
\           20 dB   30 dB   40 dB   50 dB   20 dB  30 dB  40 dB  50 dB
=========== ======= ======= ======= ======= ====== ====== ====== ======
float       -21.86  -29.97  -36.46  -41.34  14.67  23.79  31.16  36.85
<13, 1>     -15.41  -19.76  -23.26  -25.99   9.23  14.53  18.61  21.78
<14, 2>     -19.98  -26.58  -31.93  -36.07  13.65  21.39  27.58  32.43
<15, 3>     -21.86  -29.97  -36.46  -41.33  14.73  23.79  31.18  36.83
<16, 4>     -21.86  -29.97  -36.46  -41.33  14.73  23.79  31.18  36.83
<14, 3>     -21.86  -29.97  -36.44  -41.20  14.73  23.79  31.16  36.73
<13, 3>     -21.86  -29.96  -36.35  -40.74  14.72  23.79  31.10  36.39
<12, 3>     -21.85  -29.90  -36.01  -39.66  14.72  23.75  30.88  35.53
<11, 3>     -21.83  -29.70  -35.10  -37.86  14.70  23.63  30.25  33.90
<10, 3>     -21.72  -29.05  -33.35  -35.17  14.65  23.21  28.83  31.35
=========== ======= ======= ======= ======= ====== ====== ====== ======

With 12 fractional bits, two integer bits lose 3.6 dB of MER at 40 dB
SNR and one loses 12.6 dB, because channel gains above 2 saturate. Three
integer bits match floating point to within 0.06 dB, and a fourth adds
nothing, so I = 3 is kept.

With I = 3, the loss against floating point at 40 dB SNR is 0.06 dB at
W = 13, 0.28 dB at W = 12, 0.91 dB at W = 11 and 2.33 dB at W = 10. At
50 dB SNR the losses are 0.46, 1.32, 2.95 and 5.50 dB. At 30 dB and below
every width from 11 up is within 0.2 dB.

4 Cell count
============

The partition was synthesized by the project flow (``flow/synth.tcl``,
943 ps, SS corner) at three widths, with nothing else changed. The table
below gives the counts.

========= ========= ========= ===========
COEF_W    Cells     Flops     SLVT share
========= ========= ========= ===========
10        51,341    9,138     12.7%
12        53,511    9,469     13.3%
14        57,177    9,809     12.9%
========= ========= ========= ===========

Each bit of W moves the partition by about 1,500 cells, 3% of its size.
At every width the partition is about twice the planned 26,000 cells,
so the word length cannot bring it to the plan. Of the 53,511 cells at
W = 12, 9,469 are flip-flops and about 7,400 are inverters, most of them
on the flip-flops' outputs. The flow maps every register to DFFHQNx1,
whose scan twin exists, and its only output is inverted. A multiplier maps to 850
to 1,000 cells without full-adder cells. The size is recorded as it is,
without padding or cutting function.

5 Choice
========

W = 12 keeps the equalizer within 0.3 dB of floating point up to 40 dB
SNR, the range in which the 4096-QAM bursts are decoded. One bit less
costs a further 0.6 dB at 40 dB and 1.6 dB at 50 dB, so W = 11 is
rejected. W = 13 would recover 0.9 dB at 50 dB SNR at the cost of one bit
in every coefficient path. W = 10 would save only 2,200 cells, 4% of the
partition, for 2.3 dB of MER at 40 dB SNR. ``COEF_W`` = 12 is kept.

6 What was run
==============

``python3 model/wordlength.py --trials 64`` was run once, and took 16 s.
The study covers the estimate and the equalizer only. The phase loop,
the reliability and the burst fit were not part of it. The cell counts
of section 4 come from one synthesis run at each width, on the RTL of
the first complete partition.
