import numpy as np

from pna import decim


def residual_stream(count, offset=0.0, seed=1, walk=3000.0, noise=20000.0):
    """Wrapped 32-bit residual: a static offset (cycles), a random walk and white noise."""
    rng = np.random.default_rng(seed)
    phase = np.cumsum(rng.normal(0.0, walk, count)) + rng.normal(0.0, noise, count)
    phase += offset * 2.0 ** 32
    value = np.round(phase).astype(np.int64)
    return ((value + 2 ** 31) % 2 ** 32) - 2 ** 31


def write_vectors(directory, residual, restarts, gains, gap=3, pointers=(0, 0, 0, 0), spacing=0):
    """Vector files for tb_decim_rx: one average per segment between restarts."""
    directory.mkdir(parents=True, exist_ok=True)
    bounds = [0] + list(restarts) + [len(residual)]
    expected = []
    saturated = []
    layout = [0] * 64
    unwrap_sat = False
    band_sat = [False] * decim.BANDS
    minimum = [0] * decim.BANDS
    for seg in range(len(bounds) - 1):
        samples, flags = decim.decimate(residual[bounds[seg]:bounds[seg + 1]], gains)
        marks = decim.band_saturation(residual[bounds[seg]:bounds[seg + 1]], gains)
        for band in range(decim.BANDS):
            words = decim.ring_words(samples[band])
            layout[(seg * 4 + band) * 2] = len(expected)
            layout[(seg * 4 + band) * 2 + 1] = len(words)
            expected.extend(words)
            # the band's flag as it stands when the word's last sample has been packed
            last = np.arange(len(words)) * decim.SAMPLES_PER_WORD + decim.SAMPLES_PER_WORD - 1
            saturated.extend(int(v) for v in marks[band][last])
            if seg == len(bounds) - 2:
                # the last lower-band sample of a stage may wait for an input that never comes
                usable = len(samples[band]) - (1 if band >= 2 else 0)
                minimum[band] = max(usable, 0) // decim.SAMPLES_PER_WORD
        unwrap_sat = flags["unwrap"]
        band_sat = flags["band"]

    signal = np.asarray(residual, dtype=np.int64) & 0xFFFFFFFF
    (directory / "residual.hex").write_text("".join(f"{int(v):08x}\n" for v in signal))
    marks = np.zeros(len(residual), dtype=np.int64)
    marks[list(restarts)] = 1
    (directory / "restart.bin").write_text("".join(f"{int(v)}\n" for v in marks))
    (directory / "expected.hex").write_text("".join(f"{w:016x}\n" for w in expected) or "0\n")
    (directory / "saturated.bin").write_text("".join(f"{v}\n" for v in saturated) or "0\n")
    (directory / "layout.hex").write_text("".join(f"{v:08x}\n" for v in layout))
    gain_word = sum(g << (4 * band) for band, g in enumerate(gains))
    sat_word = sum(int(s) << band for band, s in enumerate(band_sat))
    flags_list = [len(residual), gain_word, gap, int(unwrap_sat), sat_word, spacing, 0, 0] + minimum + list(pointers)
    (directory / "flags.hex").write_text("".join(f"{v:08x}\n" for v in flags_list))
    return minimum
