import subprocess
import sys

import numpy as np
import pytest

from conftest import ROOT
from pna import decim
from pna.decim_coefs import REFILL_WORDS

sys.path.insert(0, str(ROOT / "tests" / "unit" / "decim"))
from decim_vectors import residual_stream  # noqa: E402


def test_generated_tables_are_current():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gen_decim_coefs.py"), "--check"],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stderr


def test_refill_table_matches_model():
    assert tuple(decim.refill_words()) == REFILL_WORDS
    assert decim.refill_samples() == [0, 26, 27, 27]


def test_unwrap_against_scalar_reference():
    rng = np.random.default_rng(11)
    steps = rng.integers(-(1 << 30), 1 << 30, 3000)
    steps[1000:1700] = 1 << 30
    phase = np.cumsum(steps) + (1 << 31)
    residual = (phase % (1 << 32)) - (1 << 31)
    words, saturated = decim.unwrap(residual)
    value, sat, top = 0, False, (1 << 39) - 1
    for n in range(1, residual.size):
        inc = (int(residual[n]) - int(residual[n - 1]) + (1 << 31)) % (1 << 32) - (1 << 31)
        total = value + inc
        sat = sat or not -top - 1 <= total <= top
        value = min(max(total, -top - 1), top)
        assert words[n] == value
    assert saturated and sat


def test_cic_and_fir_against_python_integers():
    rng = np.random.default_rng(12)
    x = rng.integers(-(1 << 47), 1 << 47, 16 * 64)
    taps = [int(t) for t in decim.cic_taps()]
    assert sum(taps) == 1 << 24
    xs = [int(v) for v in x]
    cic = [sum(taps[k] * xs[16 * j + 15 - k] for k in range(len(taps)) if 16 * j + 15 - k >= 0) >> 24
           for j in range(64)]
    assert decim.cic(x).tolist() == cic
    fir, _ = decim.fir(np.array(cic, dtype=np.int64))
    coefs = [int(c) for c in decim.COEFS]
    for m in range(32):
        acc = sum(coefs[k] * cic[2 * m + 1 - k] for k in range(len(coefs)) if 2 * m + 1 - k >= 0)
        want = (acc + (1 << 16)) >> 17
        want = min(max(want, -(1 << 47)), (1 << 47) - 1)
        assert fir[m] == want


@pytest.mark.parametrize("band", [1, 2, 3])
def test_passband_and_aliasing(band):
    highest, lowest, alias = decim.filter_figures(band)
    assert highest < 0.01 and lowest > -0.01, (highest, lowest)
    assert alias < -70.0, alias


def test_offset_at_half_cycle_leaves_frames_unchanged():
    # the unwrapped sum starts from zero, so a static offset cannot reach the filters
    base = residual_stream(70000, offset=0.0, seed=21)
    reference, _ = decim.decimate(base, (10, 12, 14, 15))
    for offset in (0.499, 0.5):
        shifted = ((base + int(round(offset * 2 ** 32)) + 2 ** 31) % 2 ** 32) - 2 ** 31
        samples, flags = decim.decimate(shifted, (10, 12, 14, 15))
        assert not flags["unwrap"]
        for band in range(decim.BANDS):
            assert np.array_equal(samples[band], reference[band])
            length = min(decim.FRAME, samples[band].size)
            window = np.hanning(length)
            spectrum = np.abs(np.fft.rfft(samples[band][-length:] * window))
            expected = np.abs(np.fft.rfft(reference[band][-length:] * window))
            assert np.array_equal(spectrum, expected)
        wrapped = np.count_nonzero(np.abs(np.diff(shifted)) > 1 << 31)
        assert offset == 0.499 or wrapped > 1000


def test_band_saturation_marks_each_sample():
    residual = residual_stream(8000, seed=5)
    residual[1500:] = (residual[1500:] + (1 << 26) + 2 ** 31) % 2 ** 32 - 2 ** 31
    gains = (10, 10, 10, 10)
    samples, flags = decim.decimate(residual, gains)
    marks = decim.band_saturation(residual, gains)
    for band in range(decim.BANDS):
        assert marks[band].size == samples[band].size
        assert not marks[band].size or marks[band][-1] == flags["band"][band]
    # band 0 has no FIR stage, so its flag rises with the first sample at a 16-bit limit
    limit = (np.abs(samples[0] + 0.5) >= (1 << 15) - 0.5)
    assert np.argmax(limit) == 1500 and np.argmax(marks[0]) == 1500
    assert marks[0][1500:].all() and not marks[0][:1500].any()
    assert flags["band"][1] and not marks[1][0]


def test_processing_noise_below_frame_rounding():
    residual = residual_stream(1_100_000, offset=0.3, seed=2)
    figures = decim.processing_noise(residual, decim.GAIN_MAX)
    assert all(f < -40.0 for f in figures), figures
