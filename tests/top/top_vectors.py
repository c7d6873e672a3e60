"""Stimulus, register settings and expected results for the top-level testbench."""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from pna import accum, align, cases, ddc, decim, generator, system  # noqa: E402

# values fixed inside pna_top and dsp_core, which the register map cannot reach
DITHER_SEEDS = (0x2545F491, 0x9E3779B9, 0x7F4A7C15, 0xD1B54A33)
ERROR_SHIFT = 4
INSTRUMENT_SHIFT = 4
OPERAND_SHIFTS = (0, 0, 0, 0)

# dsp_core restarts the down-converters in the strobe cycle, and out_valid comes in
# slot 7, so the newest input of output m is sample 16 m + 5
STROBE_FIRST = (ddc.OUT_SLOT - ddc.LATENCY) % ddc.DECIMATION

# the chain does not restart at reset, so the alignment units see no slot before
# the sequencer's restart and no sample is left in the down-converter and CORDIC
# pipelines when it comes. a block phase other than 0, or samples in flight, would
# mean an earlier run, and each block phase keeps its own expected stream for that.
BLOCK_PHASES = align.BLOCK
PREROLL = 0
STALE = 0


def settings_for(case):
    settings = system.settings_for(case)
    settings.error_shift = ERROR_SHIFT
    settings.instrument_shift = INSTRUMENT_SHIFT
    settings.shifts = OPERAND_SHIFTS
    settings.strobe_first = STROBE_FIRST
    return settings


def register_writes(case, settings, gains, frames):
    word = case.input_word
    seed = system.seed_setting(settings.seed_delay) & 0x3FFFF
    gain_word = gains[0] | gains[1] << 4 | gains[2] << 8 | gains[3] << 12
    writes = []
    for receiver in range(2):
        writes.append((0x0300 + 0x40 * receiver, case.ratio))
    for adc in range(2):
        writes.append((0x0200 + 8 * adc, word & 0xFFFFFFFF))
        writes.append((0x0204 + 8 * adc, word >> 32))
    for receiver in range(2):
        base = 0x0300 + 0x40 * receiver
        writes.append((base + 0x04, settings.delay))
        writes.append((base + 0x08, settings.mu_shift))
        writes.append((base + 0x0C, settings.threshold))
        writes.append((base + 0x10, gain_word))
        writes.append((base + 0x20, seed))
    writes.append((0x0400, frames))
    return writes


def expected_reads(case):
    """Computed registers: the output NCO words of ADC2 and ADC3."""
    word = case.output_word
    reads = []
    for adc in (2, 3):
        reads.append((0x0200 + 8 * adc, word & 0xFFFFFFFF))
        reads.append((0x0204 + 8 * adc, word >> 32))
    return reads


def aligned_with_preroll(phase, magnitude, settings, which, preroll, stale):
    """One receiver after `preroll` slots of zero phase, reseeded `stale` slots before the first real sample."""
    adc_in, adc_out, adc_inst = system.RECEIVERS[which]
    count = phase.shape[1]

    def padded(values, fill):
        return np.concatenate([np.full(preroll, fill, dtype=np.int64), np.asarray(values, dtype=np.int64)])

    marks = np.zeros(preroll + count, dtype=np.int64)
    marks[preroll - stale] = 1
    result = align.align(padded(phase[adc_in], 0), padded(phase[adc_out], 0), padded(phase[adc_inst], 0),
                         in_mag=padded(magnitude[adc_in], 0), out_mag=padded(magnitude[adc_out], 0),
                         inst_mag=padded(magnitude[adc_inst], 0), reseed=marks,
                         **settings.align_arguments())
    return {"residual": np.asarray(result["residual"])[preroll:],
            "invalid": np.asarray(result["invalid"])[preroll:]}


def snapshot_for(result_a, result_b, gains, shifts):
    bands_a = system.band_samples(system.valid_residual(result_a), gains)
    bands_b = system.band_samples(system.valid_residual(result_b), gains)
    start = decim.refill_samples()[0]
    frames_a = system.frames_from(bands_a[0], start)
    frames_b = system.frames_from(bands_b[0], start)
    # the chain restart clears the active buffer, which marks the snapshot as begun by a clear
    accumulator = accum.Accumulator(shifts=shifts)
    accumulator.clear()
    accumulator.sweep_done()
    accumulator = system.accumulate(frames_a, frames_b, 0, shifts, accumulator)
    accumulator.swap()
    return accumulator.snapshots[-1], len(frames_a)


def write_lines(path, values, digits):
    path.write_text("".join(f"{int(v) & ((1 << 4 * digits) - 1):0{digits}x}\n" for v in values))


def build(case_name, frames, out, stale=STALE):
    case = cases.load(case_name).with_changes(dither_seeds=DITHER_SEEDS)
    settings = settings_for(case)
    slots = align.REFILL + 16 + (frames + 1) * system.HOP + align.OUTPUT_LAG
    samples = generator.adc_streams(case, ddc.DECIMATION * slots)
    chain = system.run_chain(samples, case, settings)
    gains = chain["gains"]
    settings.gains = gains

    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for adc in range(4):
        write_lines(out / f"adc{adc}.hex", samples[adc], 4)

    phase, magnitude = chain["phase"], chain["magnitude"]
    for adc in range(4):
        write_lines(out / f"phase{adc}.hex", phase[adc], 8)
    residual_count = 0
    for block_phase in range(BLOCK_PHASES):
        preroll = PREROLL + block_phase
        results = [aligned_with_preroll(phase, magnitude, settings, which, preroll, stale) for which in range(2)]
        for which, name in enumerate("ab"):
            words = (results[which]["invalid"].astype(np.int64) << 32) | \
                (results[which]["residual"].astype(np.int64) & system.MASK32)
            write_lines(out / f"residual_{name}_{block_phase}.hex", words, 9)
            residual_count = len(words)
        snapshot, counted = snapshot_for(results[0], results[1], gains, settings.shifts)
        write_lines(out / f"snapshot_{block_phase}.hex", snapshot, 16)

    writes = register_writes(case, settings, gains, frames)
    write_lines(out / "registers.hex", [a << 32 | d for a, d in writes], 12)
    reads = expected_reads(case)
    write_lines(out / "computed.hex", [a << 32 | d for a, d in reads], 12)
    sizes = [len(samples[0]), residual_count, len(snapshot), len(writes), len(reads), counted, stale]
    write_lines(out / "sizes.hex", sizes, 8)
    print(f"{case.name}: {len(samples[0])} ADC samples, {residual_count} residuals, "
          f"{counted} band 0 frames, gains {gains}, seed {system.seed_setting(settings.seed_delay)}")
    return out


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the top-level testbench vectors for a case")
    parser.add_argument("--case", default="short_frames")
    parser.add_argument("--frames", type=int, default=1)
    parser.add_argument("--stale", type=int, default=STALE, help="samples in flight at a restart")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    build(args.case, args.frames, args.out, args.stale)
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
