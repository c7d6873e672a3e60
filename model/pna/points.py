"""Bin-to-point table of the spectrum accumulators.

Every FFT bin of every band maps to one of POINTS report points or is
dropped. Points follow one logarithmic grid from 1 Hz to 1 MHz. A point
holds the bins of one band whose centre frequencies fall in the same grid
cell and the same aligned block of RUN_MAX bins, so that bins sharing a
point leave the bit-reversed FFT at least RUN_MAX cycles apart.

Run as ``python3 -m pna.points`` from model/ (or with model/ on the path) to
rewrite the ROM image and the table document.
"""

import argparse
import math
from pathlib import Path

SAMPLE_RATE = 120e6 / 16
DECIMATION = 32
BANDS = 4
FFT_SIZE = 4096
HALF = FFT_SIZE // 2
POINTS = 2048
RUN_MAX = 64
POINT_BITS = 11
ENTRY_BITS = POINT_BITS + 1
VALID = 1 << POINT_BITS
GRID_START = 1.0


def band_rate(band):
    return SAMPLE_RATE / DECIMATION ** band


def bin_width(band):
    return band_rate(band) / FFT_SIZE


def band_limits(band):
    """Reported offsets of a band in Hz, both ends included."""
    lower = band_rate(band) / 80.0
    upper = 1e6 if band == 0 else band_rate(band - 1) / 80.0
    if band == BANDS - 1:
        lower = GRID_START
    return lower, upper


def band_bins(band):
    lower, upper = band_limits(band)
    width = bin_width(band)
    first = math.ceil(lower / width)
    last = math.floor(upper / width)
    if last * width >= upper and band > 0:
        last -= 1
    return first, last


def _groups(ratio):
    """Points in frequency order as (band, first bin, bin count)."""
    groups = []
    step = math.log(ratio)
    for band in reversed(range(BANDS)):
        first, last = band_bins(band)
        width = bin_width(band)
        key = None
        for k in range(first, last + 1):
            cell = math.floor(math.log(k * width / GRID_START) / step)
            if (cell, k // RUN_MAX) == key:
                groups[-1][2] += 1
            else:
                key = (cell, k // RUN_MAX)
                groups.append([band, k, 1])
    return [tuple(g) for g in groups]


def grid_ratio():
    """Finest ratio, in steps of 1e-6, that needs no more than POINTS points."""
    low, high = 1, 100000
    while high - low > 1:
        middle = (low + high) // 2
        if len(_groups(1 + middle * 1e-6)) > POINTS:
            low = middle
        else:
            high = middle
    return 1 + high * 1e-6


def build():
    """Return (ratio, points, table).

    points is a list of (band, first bin, bin count); table is a list of
    BANDS * HALF entries, each VALID | point or 0 for a dropped bin.
    """
    ratio = grid_ratio()
    points = _groups(ratio)
    table = [0] * (BANDS * HALF)
    for index, (band, first, count) in enumerate(points):
        for k in range(first, first + count):
            table[band * HALF + k] = VALID | index
    return ratio, points, table


def centre(point):
    band, first, count = point
    return (first + (count - 1) / 2.0) * bin_width(band)


def lookup(table, band, bin_index):
    """Point of a natural bin index (0..FFT_SIZE-1), or None if dropped."""
    if bin_index >= HALF:
        return None
    entry = table[band * HALF + bin_index]
    return entry & (VALID - 1) if entry & VALID else None


def bit_reverse(value, bits=12):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def check_table(table, spacing=RUN_MAX):
    """Raise ValueError unless the table meets the accumulator's rules.

    Bins that share a point must belong to one band and leave the FFT at least
    ``spacing`` cycles apart, also across two back-to-back frames of the band.
    """
    if len(table) != BANDS * HALF:
        raise ValueError("table has %d entries" % len(table))
    times = {}
    bands = {}
    for index, entry in enumerate(table):
        if entry & ~((1 << ENTRY_BITS) - 1):
            raise ValueError("entry %d out of range" % index)
        if not entry & VALID:
            if entry:
                raise ValueError("dropped entry %d is not zero" % index)
            continue
        point = entry & (VALID - 1)
        band, k = divmod(index, HALF)
        if bands.setdefault(point, band) != band:
            raise ValueError("point %d spans bands" % point)
        times.setdefault(point, []).append(bit_reverse(k))
    for point, slots in times.items():
        slots.sort()
        gaps = [b - a for a, b in zip(slots, slots[1:])]
        gaps.append(FFT_SIZE - slots[-1] + slots[0])
        if min(gaps) < spacing:
            raise ValueError("point %d has bins %d cycles apart" % (point, min(gaps)))
    return len(times)


def rom_words(table):
    """Table entries as SECDED code words of the team's encoder."""
    from pna import secded
    return [secded.encode(entry, ENTRY_BITS) for entry in table]


def rom_rows(table):
    """ROM rows as the RTL stores them, one bank per band."""
    from pna import secded
    return secded.bank_rows(rom_words(table), secded.code_width(ENTRY_BITS), BANDS)


def rom_entries(rows):
    """Code words in table order, from the ROM rows."""
    from pna import secded
    width = secded.code_width(ENTRY_BITS)
    mask = (1 << width) - 1
    return [(rows[k] >> (band * width)) & mask for band in range(BANDS) for k in range(HALF)]


def write_rom(path, table):
    from pna import secded
    digits = (BANDS * secded.code_width(ENTRY_BITS) + 3) // 4
    lines = ["// generated by model/pna/points.py"]
    lines += ["%0*x" % (digits, row) for row in rom_rows(table)]
    Path(path).write_text("\n".join(lines) + "\n")


def format_frequency(hz):
    if hz >= 1e3:
        return "%.3f kHz" % (hz / 1e3)
    return "%.4f Hz" % hz


def write_doc(path, ratio, points):
    lines = [
        ".. generated by model/pna/points.py",
        "",
        "Bin-to-point table",
        "==================",
        "",
        "The accumulators sum every FFT bin into one of %d report points. Points"
        % POINTS,
        "follow a logarithmic grid with a ratio of %.9f between cell edges," % ratio,
        "starting at %g Hz. A point holds the bins of one band that fall in one grid" % GRID_START,
        "cell and in one aligned block of %d bins. Bins outside a band's reported" % RUN_MAX,
        "offsets and bins from %d up are dropped. The centre is the mean of the" % HALF,
        "point's bin frequencies.",
        "",
        "The table uses %d of the %d points. Points above that number never receive"
        % (len(points), POINTS),
        "a bin and read out as zero.",
        "",
        "===== ==== ========== ===== ===============",
        "Point Band First bin  Bins  Centre offset",
        "===== ==== ========== ===== ===============",
    ]
    for index, point in enumerate(points):
        band, first, count = point
        lines.append("%-5d %-4d %-10d %-5d %s" % (index, band, first, count,
                                                  format_frequency(centre(point))))
    lines.append("===== ==== ========== ===== ===============")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    root = Path(__file__).resolve().parents[2]
    parser = argparse.ArgumentParser(description="write the bin-to-point ROM image and table")
    parser.add_argument("--rom", default=str(root / "rtl" / "accum" / "accum_points.hex"))
    parser.add_argument("--doc", default=str(root / "doc" / "points.rst"))
    args = parser.parse_args()
    ratio, points, table = build()
    check_table(table)
    write_rom(args.rom, table)
    write_doc(args.doc, ratio, points)


if __name__ == "__main__":
    main()
