"""Bit-exact model of the band decimator: unwrap, three decimate-by-32 stages,
DC removal, gain shift, rounding to 16-bit frame samples and ring words."""

import numpy as np

from pna.decim_coefs import CIC_ORDER, CIC_RATIO, COEF_FRAC, FIR_COEFS

BANDS = 4
STAGE_RATIO = 32
UNWRAP_BITS = 40
WORD_BITS = 48
WORD_FRAC = 8
CIC_SHIFT = 24
DC_SHIFT = 10
DC_BITS = 60
SAMPLE_BITS = 16
GAIN_MAX = 15
FRAME = 4096
HOP = 2048
RING_SAMPLES = (6144, 6144, 4096, 4096)
SAMPLES_PER_WORD = 4

COEFS = np.array(FIR_COEFS, dtype=np.int64)
TAPS = len(COEFS)


def _wrap(x, bits):
    x = np.asarray(x, dtype=np.int64)
    half = np.int64(1) << (bits - 1)
    return ((x + half) & ((np.int64(1) << bits) - 1)) - half


def _clip_each(x, bits):
    top = (1 << (bits - 1)) - 1
    clipped = np.clip(x, -top - 1, top)
    return clipped, clipped != x


def _clip(x, bits):
    clipped, marks = _clip_each(x, bits)
    return clipped, bool(np.any(marks))


def unwrap(residual):
    """Sum of the 32-bit modular increments from the first sample, saturating at 40 bits.

    Returns the 40-bit words (first one is zero) and the sticky saturation flag.
    """
    r = np.asarray(residual, dtype=np.int64)
    increments = np.zeros_like(r)
    increments[1:] = _wrap(r[1:] - r[:-1], 32)
    total = np.cumsum(increments)
    top = (1 << (UNWRAP_BITS - 1)) - 1
    outside = np.flatnonzero((total > top) | (total < -top - 1))
    if outside.size == 0:
        return total, False

    # saturation is not a prefix sum any more, so finish with a scalar loop
    start = int(outside[0])
    value = int(total[start - 1]) if start else 0
    tail = []
    for inc in increments[start:].tolist():
        value = min(max(value + inc, -top - 1), top)
        tail.append(value)
    total[start:] = tail
    return total, True


def cic(words):
    """CIC decimator, ratio 16, order 6, output after every 16th input, divided by 2**24 (floor).

    The integrators wrap like the RTL's 72-bit registers. Splitting the input into a
    high and a low part keeps every NumPy sum inside int64 and the result exact.
    """
    x = np.asarray(words, dtype=np.int64)
    count = x.size // CIC_RATIO
    high = x >> CIC_SHIFT
    low = x - (high << CIC_SHIFT)

    def filtered(part):
        acc = part
        for _ in range(CIC_ORDER):
            acc = np.cumsum(acc)
        acc = acc[CIC_RATIO - 1:count * CIC_RATIO:CIC_RATIO]
        for _ in range(CIC_ORDER):
            acc = np.diff(acc, prepend=np.int64(0))
        return acc

    # the low part gives 48-bit sums, the high part exact integers in the top bits
    return filtered(high) + (filtered(low) >> CIC_SHIFT)


def fir(cic_out):
    """Compensating FIR, decimating by two: output m uses CIC outputs 2m+1 back to 2m+1-47.

    Rounds half up at 2**-17 and saturates to 48 bits; returns (words, saturated).
    """
    return _clip(_fir_rounded(cic_out), WORD_BITS)


def _fir_rounded(cic_out):
    c = np.asarray(cic_out, dtype=np.int64)
    count = c.size // 2
    padded = np.concatenate([np.zeros(TAPS, dtype=np.int64), c])
    high = padded >> COEF_FRAC
    low = padded - (high << COEF_FRAC)
    newest = TAPS + 2 * np.arange(count) + 1
    acc_high = np.zeros(count, dtype=np.int64)
    acc_low = np.zeros(count, dtype=np.int64)
    for k, coef in enumerate(COEFS):
        acc_high += coef * high[newest - k]
        acc_low += coef * low[newest - k]
    return acc_high + ((acc_low + (1 << (COEF_FRAC - 1))) >> COEF_FRAC)


def stage(words):
    """One decimate-by-32 stage: returns (words, saturated)."""
    return fir(cic(words))


def band_words(residual):
    """Band words (48 bits, LSB 2**-40 cycle) of all four bands from one average.

    Returns a list of four arrays and a dict of saturation flags.
    """
    unwrapped, unwrap_sat = unwrap(residual)
    words = [unwrapped << WORD_FRAC]
    saturated = [False]
    for _ in range(BANDS - 1):
        out, sat = stage(words[-1])
        words.append(out)
        saturated.append(sat)
    return words, {"unwrap": unwrap_sat, "stage": saturated}


def remove_dc(words):
    """First-order DC blocker: y = v - (d >> 10), then d += y, with d starting at zero.

    The floor inside the loop makes this recursion nonlinear, so it is the one
    scalar loop of the model.
    """
    state = 0
    out = []
    for v in np.asarray(words, dtype=np.int64).tolist():
        y = v - (state >> DC_SHIFT)
        state += y
        out.append(y)
    return np.array(out, dtype=np.int64)


def frame_samples(dc_free, gain):
    """Gain shift, round half up and saturate: sample LSB is 2**-(16+gain) cycle."""
    if not 0 <= gain <= GAIN_MAX:
        raise ValueError(f"gain shift {gain} outside 0..{GAIN_MAX}")
    samples, marks = _samples_each(dc_free, gain)
    return samples, bool(np.any(marks))


def _samples_each(dc_free, gain):
    y = np.asarray(dc_free, dtype=np.int64)
    t = y >> (CIC_SHIFT - 1 - gain)
    return _clip_each((t + 1) >> 1, SAMPLE_BITS)


def decimate(residual, gains=(0, 0, 0, 0)):
    """Frame samples of the four bands for one average, from its first residual on.

    Returns a list of four int64 arrays and a dict of sticky flags.
    """
    words, flags = band_words(residual)
    samples = []
    band_sat = []
    for band in range(BANDS):
        s, sat = frame_samples(remove_dc(words[band]), gains[band])
        samples.append(s)
        band_sat.append(sat or flags["stage"][band])
    return samples, {"unwrap": flags["unwrap"], "band": band_sat}


def band_saturation(residual, gains=(0, 0, 0, 0)):
    """The sticky band_saturated flag of each band after each of its frame samples.

    A sample marks its band when its band word saturated in the FIR or the sample
    saturated at the 16-bit rounding. The flags start clear at the restart, so the
    last entry of band b equals decimate()'s flags["band"][b].
    """
    unwrapped, _ = unwrap(residual)
    words = [unwrapped << WORD_FRAC]
    marks = [np.zeros(words[0].size, dtype=bool)]
    for _ in range(BANDS - 1):
        out, stage_marks = _clip_each(_fir_rounded(cic(words[-1])), WORD_BITS)
        words.append(out)
        marks.append(stage_marks)
    flags = []
    for band in range(BANDS):
        _, sample_marks = _samples_each(remove_dc(words[band]), gains[band])
        flags.append(np.logical_or.accumulate(sample_marks | marks[band]))
    return flags


def ring_words(samples):
    """Pack complete groups of four samples into 64-bit ring words, first sample lowest."""
    s = np.asarray(samples, dtype=np.int64)
    count = s.size // SAMPLES_PER_WORD
    lanes = (s[:count * SAMPLES_PER_WORD] & 0xFFFF).reshape(count, SAMPLES_PER_WORD)
    return [sum(int(lane) << (16 * i) for i, lane in enumerate(row)) for row in lanes.tolist()]


def refill_samples():
    """First sample of each band whose filter support lies entirely after the restart."""
    # support of one stage, counted in its input samples, from the newest input back
    cic_length = CIC_ORDER * (CIC_RATIO - 1) + 1
    back = (TAPS - 1) * CIC_RATIO + cic_length - 1
    ahead = 2 * CIC_RATIO - 1
    first = [0]
    for _ in range(BANDS - 1):
        # output m reads inputs 32m + ahead - back .. 32m + ahead
        m = 0
        while STAGE_RATIO * m + ahead - back < first[-1]:
            m += 1
        first.append(m)
    return first


def refill_words():
    return [-(-n // SAMPLES_PER_WORD) for n in refill_samples()]


def stage_response(f):
    """Magnitude of one stage (CIC and FIR) at f, in units of the stage's output rate."""
    x = np.asarray(f, dtype=float) / (STAGE_RATIO // CIC_RATIO)
    num = np.sin(np.pi * x)
    den = CIC_RATIO * np.sin(np.pi * x / CIC_RATIO)
    safe = np.where(np.abs(den) > 1e-15, den, 1.0)
    ratio = np.where(np.abs(den) > 1e-15, num / safe, 1.0)
    z = np.exp(-2j * np.pi * x)
    h = np.zeros_like(z)
    for coef in COEFS[::-1]:
        h = h * z + coef / 2.0 ** COEF_FRAC
    return np.abs(ratio) ** CIC_ORDER * np.abs(h)


def cascade_response(stages, f):
    """Magnitude of the last `stages` stages before a band, f in units of the band's rate."""
    f = np.asarray(f, dtype=float)
    total = np.ones_like(f)
    for s in range(stages):
        total = total * stage_response(f / STAGE_RATIO ** s)
    return total


def filter_figures(band, upper=0.4, points=801):
    """Passband deviation over 0..upper of the band's rate (dB, highest and lowest) and
    the worst alias into it (dB), for bands 1..3.

    Images are taken through the band's own stage and the one before it; earlier
    stages see the band as a region near DC, where their rejection only adds.
    """
    f = np.linspace(0.0, upper, points)
    passband = cascade_response(band, f)
    stages = min(band, 2)
    inner = cascade_response(stages, f)
    images = np.arange(1, STAGE_RATIO ** stages // 2 + 1, dtype=float)[:, None]
    worst = -np.inf
    for image in (images - f, images + f):
        ratio = cascade_response(stages, image) / inner
        ratio[image > STAGE_RATIO ** stages / 2] = 0.0
        worst = max(worst, 20 * np.log10(ratio.max()))
    db = 20 * np.log10(passband)
    return float(db.max()), float(db.min()), float(worst)


def cic_taps():
    """Integer impulse response of the CIC, summing to 2**24."""
    taps = np.ones(1, dtype=np.int64)
    for _ in range(CIC_ORDER):
        taps = np.convolve(taps, np.ones(CIC_RATIO, dtype=np.int64))
    return taps


def reference_values(residual):
    """Band values after DC removal in word LSBs (2**-40 cycle), computed in floating
    point with the same coefficients and no rounding, for the processing-noise figure."""
    unwrapped, _ = unwrap(residual)
    x = unwrapped.astype(float) * 2.0 ** WORD_FRAC
    cic_kernel = cic_taps() / 2.0 ** CIC_SHIFT
    fir_kernel = COEFS / 2.0 ** COEF_FRAC
    bands = [x]
    for _ in range(BANDS - 1):
        c = np.convolve(bands[-1], cic_kernel)[CIC_RATIO - 1:bands[-1].size:CIC_RATIO]
        y = np.convolve(c, fir_kernel)[1:c.size:2]
        bands.append(y[:c.size // 2])
    out = []
    for v in bands:
        state = 0.0
        y = np.empty_like(v)
        for i, value in enumerate(v.tolist()):
            y[i] = value - state / 2.0 ** DC_SHIFT
            state += y[i]
        out.append(y)
    return out


def processing_noise(residual, gain):
    """Power of the decimators' own rounding, relative to the rounding noise of a 16-bit
    frame sample (LSB squared over 12) at the given gain shift, in dB, per band.

    Samples before each band's refill point are left out."""
    words, _ = band_words(residual)
    reference = reference_values(residual)
    lsb = 2.0 ** (CIC_SHIFT - gain)
    figures = []
    for band in range(BANDS):
        exact = remove_dc(words[band]).astype(float)
        skip = refill_samples()[band]
        error = exact[skip:] - reference[band][skip:exact.size]
        figures.append(float(10 * np.log10(np.mean(error ** 2) / (lsb ** 2 / 12))))
    return figures
