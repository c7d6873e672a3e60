import re

import numpy as np
import pytest

from conftest import BUILD, ROOT, rtl_files, run, run_tb, verilate
from pna import decim
from decim_vectors import residual_stream, write_vectors

HERE = ROOT / "tests" / "unit" / "decim"
AREA = BUILD / "decim" / "rx"


def sources():
    return rtl_files("rtl/decim/decim_*.v", "rtl/common/ecc_ram.v",
                     "rtl/common/secded_*.v") + [str(HERE / "tb_decim_rx.v")]


@pytest.fixture(scope="module")
def binary():
    return verilate("tb_decim_rx", sources(), AREA)


def run_case(binary, name, residual, restarts, gains, gap=3, pointers=(0, 0, 0, 0), spacing=0):
    directory = AREA / name
    write_vectors(directory, residual, restarts, gains, gap, pointers, spacing)
    return run_tb(binary, [f"+vectors={directory}"], timeout=600)


def test_two_averages_at_half_cycle_offset(binary):
    # the residual sits at exactly half a cycle, where it wraps on every other sample
    residual = residual_stream(80000, offset=0.5, seed=3)
    # ring pointers start near a wrap and, for band 2, near the boundary between its two RAMs
    run_case(binary, "half_cycle", residual, [9000], (6, 8, 10, 12), pointers=(1500, 1530, 505, 1015))


def test_restart_right_before_a_sample(binary):
    residual = residual_stream(40000, offset=0.499, seed=4)
    run_case(binary, "restart_gap0", residual, [5000, 17000], (15, 15, 15, 15), gap=0)


@pytest.mark.parametrize("spacing", [1, 3, 9, 14, 15])
def test_restart_inside_a_window(binary, spacing):
    # the strobe restarts with the average, so the first sample may follow the last one closely
    residual = residual_stream(40000, offset=0.499, seed=8)
    run_case(binary, f"restart_spacing{spacing}", residual, [4000, 9001, 15007, 30015], (12, 13, 14, 15),
             spacing=spacing)


def test_saturation_flags(binary):
    residual = residual_stream(6000, seed=5)
    # a drift of a quarter cycle per sample walks the unwrapped sum into its limit
    residual[3000:] = (residual[3000:] + ((1 << 30) * (1 + (residual[3000:] * 0))).cumsum()
                       + 2 ** 31) % 2 ** 32 - 2 ** 31
    run_case(binary, "saturation", residual, [], (15, 15, 15, 15))


def saturating_averages():
    residual = residual_stream(12000, seed=5)
    # the first average saturates bands 0 and 1 from a quarter-cycle drift
    residual[2000:4000] = (residual[2000:4000] + (np.arange(1, 2001) << 30) + 2 ** 31) % 2 ** 32 - 2 ** 31
    # the second starts clean, and a step 1,500 samples in saturates both bands inside their first frames
    residual[5500:] = (residual[5500:] + (1 << 26) + 2 ** 31) % 2 ** 32 - 2 ** 31
    return residual


def test_saturation_after_a_restart(binary):
    residual = saturating_averages()
    first = decim.band_saturation(residual[4000:], (10, 10, 10, 10))
    assert not first[0][1499] and first[0][1500:].all() and first[1].any() and not first[1][0]
    run_case(binary, "saturation_restart", residual, [4000], (10, 10, 10, 10))


def test_stale_band_flag_is_caught(tmp_path):
    # without the clear at the restart, band 1 keeps the first average's flag into the second
    source = (ROOT / "rtl" / "decim" / "decim_post.v").read_text()
    broken = source.replace("                if (rst || restart) begin\n                    waiting[g]",
                            "                if (rst) begin\n                    waiting[g]")
    assert broken != source
    mutant = tmp_path / "decim_post.v"
    mutant.write_text(broken)
    others = [path for path in sources() if not path.endswith("decim_post.v")]
    binary = verilate("tb_decim_rx", others + [str(mutant)], AREA / "stale_flag")
    directory = AREA / "stale_flag" / "vectors"
    write_vectors(directory, saturating_averages(), [4000], (10, 10, 10, 10))
    result = run([str(binary), "+verilator+rand+reset+2", f"+vectors={directory}"], timeout=600)
    assert "FAIL segment 1: band saturation flags 0010 at band 0's first word" in result.stdout


@pytest.mark.slow
def test_all_bands(binary):
    residual = residual_stream(1_150_000, offset=0.25, seed=6)
    out = run_case(binary, "all_bands", residual, [20000], (4, 6, 8, 10))
    assert "band 3:" in out


# one history word flipped 2 ms into a 5.1 ms run, when every stage's history is in use
UPSET_AT = 2_000_000_000
HISTORY = re.compile(r"history corrected (\d+) uncorrectable (\d+), port events (\d+) (\d+), "
                     r"sweeps (\d+), longest (\d+) cycles")


@pytest.fixture(scope="module")
def upset_binary():
    return verilate("tb_decim_rx", sources(), AREA / "upset", defines=["UPSET_INJECTION"])


def upset_run(binary, name, plusargs, flip=True):
    directory = AREA / name
    write_vectors(directory, residual_stream(40000, offset=0.25, seed=9), [], (15, 15, 15, 15))
    upset = [f"+ram_upset_at={UPSET_AT}", "+ram_upset_name=fir.history"] if flip else []
    result = run([str(binary), "+verilator+rand+reset+2", f"+vectors={directory}"] + upset + plusargs,
                 timeout=600)
    out = result.stdout + result.stderr
    figures = HISTORY.search(out)
    assert result.returncode == 0 and figures, out[-4000:]
    return out, [int(v) for v in figures.groups()]


def test_history_upset_in_an_unused_word(upset_binary):
    # words 192 to 255 are never written or read, so only the scrubber sees the flip
    out, (corrected, uncorrectable, events, _, _, _) = upset_run(
        upset_binary, "upset_unused", ["+history_upset", "+ram_upset_addr=200", "+ram_upset_bit=17"])
    assert "PASS" in out and "FAIL" not in out, out[-4000:]
    assert (corrected, uncorrectable, events) == (1, 0, 1)
    assert re.search(r"ram upset \S+fir.history word 200 corrected by the scrubber", out)
    assert re.search(r"ram upset \S+fir.history word 200 rewritten by the scrubber", out)


@pytest.mark.parametrize("bit", [0, 47, 50])
def test_history_upset_in_the_newest_word(upset_binary, bit):
    # the newest word is read by the next job of its stage, whose outputs must stay exact
    out, (corrected, uncorrectable, events, _, _, _) = upset_run(
        upset_binary, f"upset_newest{bit}", ["+history_upset", "+ram_upset_recent", f"+ram_upset_bit={bit}"])
    assert "PASS" in out and "FAIL" not in out, out[-4000:]
    assert corrected >= 1 and uncorrectable == 0 and events == corrected
    assert re.search(r"ram upset \S+fir.history word \d+ corrected by", out)
    assert re.search(r"ram upset \S+fir.history word \d+ rewritten by", out)


def test_history_upset_is_noticed(upset_binary):
    # without +history_upset the testbench requires clean counters, so the same flip must fail it
    out, _ = upset_run(upset_binary, "upset_unexpected", ["+ram_upset_addr=200", "+ram_upset_bit=17"])
    assert "FAIL history ecc counters without an upset" in out


def test_history_scrub_sweep(upset_binary):
    # 256 words at one step of READ_LATENCY + 1 cycles, or six while a job reads every third cycle
    out, (_, _, _, _, sweeps, longest) = upset_run(upset_binary, "sweep", [], flip=False)
    assert "PASS" in out and "FAIL" not in out, out[-4000:]
    # 640,000 cycles of samples at 1,536 cycles a sweep
    assert sweeps >= 416 and 256 * 5 <= longest <= 256 * 6


def test_history_scrub_limit_is_checked(upset_binary):
    out, _ = upset_run(upset_binary, "sweep_short", ["+sweep_limit=1200"], flip=False)
    assert "FAIL history scrub" in out


def test_every_ring_word():
    sources = rtl_files("rtl/decim/decim_ring.v", "rtl/common/ecc_ram.v",
                        "rtl/common/secded_*.v") + [str(HERE / "tb_decim_ring.v")]
    ring = verilate("tb_decim_ring", sources, BUILD / "decim" / "ring")
    run_tb(ring, timeout=300)
