import random

import pytest

from conftest import BUILD, ROOT, rtl_files, run_tb, verilate
from pna import sched

HERE = ROOT / "tests" / "unit" / "decim"
AREA = BUILD / "decim" / "sched"
BAND0_INTERVAL = 64


def sources():
    return rtl_files("rtl/decim/frame_sched.v", "rtl/decim/decim_refill.v", "rtl/common/tmr_reg.v",
                     "rtl/common/tmr_copy.v") + [str(HERE / "tb_frame_sched.v")]


@pytest.fixture(scope="module")
def binary():
    return verilate("tb_frame_sched", sources(), AREA)


def run_case(binary, name, words, restarts=(), mismatches=(), tail=40000):
    model = sched.Scheduler()
    bursts = model.run(words, restarts)
    events = [(c, b, f) for c, b, f in words] + [(c, 4, 0) for c in restarts] + \
             [(c, 5, 0) for c in mismatches]
    events.sort()
    last = max(c for c, _, _ in events) + tail
    directory = AREA / name
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "events.hex").write_text(
        "".join(f"{c:08x}{(k << 4) | f:08x}\n" for c, k, f in events))
    passes = [(b.first_sample(p), b.start_word, b.band, p, (b.ok_a, b.ok_b)[p])
              for b in bursts for p in range(sched.PASSES)]
    (directory / "bursts.hex").write_text(
        "".join(f"{cycle:08x}{(word << 20) | (band << 2) | (p << 1) | int(ok):08x}\n"
                for cycle, word, band, p, ok in passes) or "0\n")
    pointers = sum(state.ptr << (11 * i) for i, state in enumerate(model.bands))
    sticky = sum(int(o) << i for i, o in enumerate(model.overrun)) | (int(bool(mismatches)) << 4)
    flags = [len(events), len(passes), last, pointers, sticky, 0, 0, 0]
    (directory / "flags.hex").write_text("".join(f"{v:016x}\n" for v in flags))
    out = run_tb(binary, [f"+vectors={directory}"], timeout=900)
    return model, bursts, out


def together_words():
    """Band 0 at its own rate; bands 1 to 3 written fast until their first frames complete
    16, 32 and 48 cycles after band 0's second frame, then at their own rates."""
    start = 100
    words = sched.band_words(0, 1535 + 3 * 512, BAND0_INTERVAL, start)
    target = start + BAND0_INTERVAL * 1535
    slow = {1: 2048, 2: 65536, 3: 1 << 21}
    for band in (1, 2, 3):
        offset = target + 16 * band - BAND0_INTERVAL * (sched.REFILL_WORDS[band] + 1023)
        words += sched.band_words(band, sched.REFILL_WORDS[band] + 1024, BAND0_INTERVAL, offset)
        last = words[-1][0]
        words += [(last + slow[band] * (i + 1), band, False) for i in range(48) if slow[band] * (i + 1) < 200000]
    return words


def test_bands_complete_together(binary):
    words = together_words()
    _, bursts, _ = run_case(binary, "together", words)
    order = [b.band for b in bursts]
    assert order == [0, 0, 2, 0, 1, 0, 3], order
    assert all(b.ok for b in bursts)
    assert all(sched.ring_check(words, bursts))


def test_spoiled_frame_and_overrun(binary):
    # band 2 keeps writing at the band 0 rate, so its frame is overwritten while band 0 runs
    words = together_words()
    words = [w for w in words if w[1] != 2]
    target = 100 + BAND0_INTERVAL * 1535
    offset = target + 32 - BAND0_INTERVAL * (sched.REFILL_WORDS[2] + 1023)
    words += sched.band_words(2, sched.REFILL_WORDS[2] + 1100, BAND0_INTERVAL, offset)
    # band 3 completes frames every 2,048 cycles, faster than bursts can run
    words = [w for w in words if w[1] != 3]
    taken = {c for c, _, _ in words}
    fast = [c for c in range(140000 + 2, 140000 + 2 + 8 * 3000, 8) if c not in taken][:2200]
    words += [(c, 3, i == 0) for i, c in enumerate(fast)]
    model, bursts, _ = run_case(binary, "spoiled", sorted(words))
    assert any(b.band == 2 and not b.ok for b in bursts)
    assert model.overrun[3]
    checks = sched.ring_check(words, bursts)
    assert all(clean for b, clean in zip(bursts, checks) if b.ok)


def test_pass_b_overwritten_between_the_passes(binary):
    # band 2 completes with the scheduler idle, and its next word replaces the frame's first
    # word after pass A has read it and before pass B does
    start = 100
    words = sched.band_words(2, sched.REFILL_WORDS[2] + 1024, BAND0_INTERVAL, start)
    words.append((words[-1][0] + 2000, 2, False))
    _, bursts, _ = run_case(binary, "pass_b", words)
    assert len(bursts) == 1 and bursts[0].ok_a and not bursts[0].ok_b
    assert sched.ring_check_passes(words, bursts) == [(True, False)]


def test_restart_and_lockstep(binary):
    words = sched.band_words(0, 3000, BAND0_INTERVAL, 50)
    restart = 50 + BAND0_INTERVAL * 1500 + 20
    words = [(c, b, f or c == 50 + BAND0_INTERVAL * 1502) for c, b, f in words]
    _, bursts, _ = run_case(binary, "restart", words, restarts=[restart], mismatches=[restart + 301])
    # frames restart their cadence at the first word of the new average
    assert [b.band for b in bursts] == [0] * len(bursts)
    assert bursts[1].done_cycle == 50 + BAND0_INTERVAL * (1502 + 1023)


def test_band1_at_its_own_rate(binary):
    rng = random.Random(7)
    words = sched.band_words(0, 36000, BAND0_INTERVAL, 10)
    taken = {c for c, _, _ in words}
    cycle = 2000
    for i in range(sched.REFILL_WORDS[1] + 1030):
        cycle += 2048 + rng.randint(-200, 200)
        while cycle in taken:
            cycle += 1
        words.append((cycle, 1, i == 0))
    words.sort()
    _, bursts, _ = run_case(binary, "band1", words)
    assert [b.band for b in bursts].count(1) == 1
    assert all(b.ok for b in bursts) and all(sched.ring_check(words, bursts))
