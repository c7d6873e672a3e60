import sys
from pathlib import Path

import pytest

from conftest import BUILD, rtl_files, run_tb, verilate

sys.path.insert(0, str(Path(__file__).parent))
import accum_reference as reference  # noqa: E402
from accum_reference import Stimulus  # noqa: E402

OUT = BUILD / "independent" / "accum"
CLEAR_CYCLES = 4096


def start(stimulus):
    stimulus.settings(shift=[stimulus.random.randrange(8) for _ in range(4)], swap_band=0, swap_count=0)
    stimulus.reset()
    stimulus.op(reference.CLEAR_TIME, CLEAR_CYCLES, CLEAR_CYCLES + 16)
    stimulus.wait_standby()
    stimulus.check_state()


def swap_now(stimulus, **rules):
    stimulus.cycle(swap=1)
    stimulus.swap(**rules)


def main_sequence(seed=1):
    s = Stimulus(seed)
    start(s)

    # snapshot 1: plain frames of every band
    for band in (0, 1, 2, 3, 0):
        s.frame(band)
        s.idle(s.random.randint(3, 40))
    swap_now(s)

    # snapshot 2: frames during the readout and the restart sweep, two swap
    # requests deferred by the readout
    s.idle(20)
    s.frame(0, invalid=1)
    s.frame(1, ok_first=0, invalid=1, saturate=0.01)
    s.idle(100)
    s.cycle(swap=1)
    s.idle(50)
    s.cycle(swap=1)
    s.deferred = 2
    s.wait_standby()
    s.swap()
    s.check_state()

    # snapshot 3: saturation, a flag that falls inside a frame, a stray bin;
    # buffer 0 must not keep the sums of snapshot 1
    s.frame(2, saturate=0.02)
    s.idle(10)
    s.frame(3, ok_last=0)
    s.idle(10)
    s.stray_bin(1)
    s.idle(10)
    swap_now(s)
    s.wait_standby()
    s.check_state()

    # snapshot 4: a band 1 frame cut after 1,024 bins by a new first bin
    s.frame(1, length=1024)
    s.frame(1)
    s.idle(10)
    swap_now(s)
    s.wait_standby()

    # snapshot 5: a clear between frames and one inside a frame drop what came before
    s.frame(0)
    s.idle(20)
    s.cycle(clear=1)
    s.clear()
    s.idle(10)
    s.frame(2, commands={2000: (0, 1)})
    s.clear()
    s.wait_sweep()
    s.frame(1)
    s.idle(10)
    swap_now(s)
    s.wait_standby()

    # snapshot 6 and 7: a clear during the readout leaves the frozen buffer alone
    s.frame(3)
    s.idle(10)
    swap_now(s)
    s.idle(200)
    s.cycle(clear=1)
    s.clear()
    s.wait_sweep()
    s.frame(0)
    s.idle(10)
    s.cycle(swap=1)
    s.deferred = 1
    s.wait_standby()
    s.swap()
    s.wait_standby()

    # snapshots 8 to 10: swaps by frame count after back-to-back frames
    s.settings(swap_band=0, swap_count=2)
    for gap in (1, 2, 3):
        s.frame(0)
        s.idle(gap - 1)
        assert s.frame(0)
        s.idle(gap - 1)
        if gap < 3:
            s.frame(0)
            s.swap()
        else:
            s.swap()
            s.frame(0)
        s.idle(10)
        s.wait_standby()
    s.settings(swap_count=0)
    swap_now(s)
    s.wait_standby()
    s.check_state()

    # snapshot 12: 300 requests during one readout saturate the deferred count
    s.frame(3)
    s.idle(10)
    swap_now(s)
    for _ in range(300):
        s.idle(19)
        s.cycle(swap=1)
    s.deferred = 300
    s.wait_standby()
    s.swap()
    s.wait_standby()
    return s


def swap_meets_clear_sequence(seed=6):
    s = Stimulus(seed)
    start(s)

    # a swap asked for while a clear waits on a sweep satisfies the clear, so
    # the buffer that it activates is the one restarted for the clear and has flag 5
    s.frame(2)
    s.idle(10)
    s.cycle(clear=1)
    s.clear()
    s.idle(100)
    s.cycle(clear=1)
    s.cycle(swap=1)
    s.wait_standby()
    s.swap(clear_satisfied=True)
    s.frame(1)
    s.idle(10)
    swap_now(s)
    s.wait_standby()
    s.check_state()
    return s


def reset_sequence(seed=2):
    s = Stimulus(seed)
    start(s)
    s.frame(0)
    s.idle(10)
    swap_now(s)
    s.wait_standby()

    # reset in mid-readout and inside a frame, a swap in the first cycle
    # after it, a frame that starts during the initial clear
    s.frame(1)
    s.idle(10)
    swap_now(s)
    s.idle(3000)
    s.frame(2, length=1000)
    s.reset(in_readout=True)
    s.cycle(swap=1)
    s.idle(8)
    s.frame(3, summed=False)
    s.wait_standby()
    s.swap()
    s.check_state()
    s.frame(0)
    s.idle(10)
    swap_now(s)

    # the same with a clear in the first cycle after the reset
    s.idle(3000)
    s.frame(2, length=1000)
    s.reset(in_readout=True)
    s.cycle(clear=1)
    s.clear()
    s.wait_standby()
    s.frame(3)
    s.idle(10)
    swap_now(s)
    s.wait_standby()
    s.check_state()

    # a reset outside a readout leaves flag 0 clear
    s.frame(2)
    s.idle(10)
    s.reset()
    s.wait_standby()
    s.frame(1)
    s.idle(10)
    swap_now(s)
    s.wait_standby()
    s.check_state()
    return s


def limit_sequence(seed=3):
    s = Stimulus(seed)
    start(s)
    assert (1, 0) not in s.mapping and (1, 2048) not in s.mapping
    s.op(reference.SHORT_FRAMES, 1, reference.COUNT_LIMIT)
    s.buffers[0].counts[1] = reference.COUNT_LIMIT
    s.idle(10)
    s.frame(1)
    s.idle(10)
    s.frame(2)
    s.idle(10)
    swap_now(s)
    s.wait_standby()
    return s


@pytest.fixture(scope="module")
def binary():
    sources = rtl_files("tests/independent/tb_accum.v", "rtl/accum/*.v", "rtl/common/tmr_reg.v",
                        "rtl/common/tmr_copy.v", "rtl/common/ecc_ram.v", "rtl/common/ecc_rom.v",
                        "rtl/common/secded_encode.v", "rtl/common/secded_decode.v",
                        "rtl/common/secded_matrix.v")
    return verilate("tb_accum", sources, OUT / "tb", includes=[str(reference.ROOT / "rtl/accum")])


def run_sequence(binary, stimulus, name, tamper=None, plusargs=()):
    ops, words, count = stimulus.write(OUT, name)
    if tamper:
        tamper(words)
    return run_tb(binary, [f"+ops={ops}", f"+words={words}", f"+count={count}", *plusargs],
                  cwd=reference.ROOT, timeout=600)


def test_table_document():
    rows, mapping = reference.read_table()
    assert len(rows) == 2042
    assert [r[0] for r in rows] == list(range(2042))
    for point, band, first, count in rows:
        assert first // 64 == (first + count - 1) // 64
        assert first + count <= 2048
    positions = {}
    for (band, bin_index), point in mapping.items():
        positions.setdefault((band, point), []).append(reference.bit_reverse(bin_index))
    for (band, point), found in positions.items():
        found.sort()
        gaps = [b - a for a, b in zip(found, found[1:])] + [found[0] + 4096 - found[-1]]
        assert min(gaps) >= 64, (band, point)


def test_table_document_fails_on_bad_row(tmp_path):
    text = (reference.ROOT / "doc" / "points.rst").read_text()
    bad = tmp_path / "points.rst"
    bad.write_text(text.replace("\n1     3    19         1", "\n1     3    18         1", 1))
    with pytest.raises(ValueError):
        reference.read_table(bad)


def test_rounding_rule():
    assert reference.round_operand(3, 1) == (2, False)
    assert reference.round_operand(-3, 1) == (-1, False)
    assert reference.round_operand(2 ** 23 - 1, 0) == (2 ** 17 - 1, True)
    assert reference.round_operand(-2 ** 23, 7) == (-2 ** 16, False)
    for shift in range(8):
        top = reference.largest_unsaturated(shift)
        assert reference.round_operand(top, shift) == (2 ** 17 - 1, False)
        assert reference.round_operand(top + 1, shift)[1]
    assert max(reference.terms(-2 ** 17, -2 ** 17, -2 ** 17, -2 ** 17)) == 2 ** 35


def test_accum_rtl(binary):
    out = run_sequence(binary, main_sequence(), "main")
    assert " 0 errors" in out


def test_accum_rtl_always_ready(binary):
    run_sequence(binary, main_sequence(), "main_ready", plusargs=["+always_ready"])


def test_accum_rtl_swap_meets_clear(binary):
    run_sequence(binary, swap_meets_clear_sequence(), "swap_meets_clear", plusargs=["+always_ready"])


def test_accum_rtl_resets(binary):
    run_sequence(binary, reset_sequence(), "resets")


def test_accum_rtl_count_limit(binary):
    run_sequence(binary, limit_sequence(), "limit", plusargs=["+always_ready"])


def test_accum_rtl_fails_on_wrong_word(binary):
    s = Stimulus(4)
    start(s)
    s.frame(0)
    s.idle(10)
    swap_now(s)
    s.wait_standby()

    def tamper(words):
        lines = words.read_text().splitlines()
        lines[4 + 4 * 1990] = f"{int(lines[4 + 4 * 1990], 16) ^ 1:016x}"
        words.write_text("\n".join(lines) + "\n")

    with pytest.raises(pytest.fail.Exception):
        run_sequence(binary, s, "wrong_word", tamper)


def test_accum_rtl_fails_on_missing_snapshot(binary):
    s = Stimulus(5)
    start(s)
    s.frame(0)
    s.idle(10)
    s.swap()
    s.wait_standby()
    with pytest.raises(pytest.fail.Exception):
        run_sequence(binary, s, "missing_snapshot")
