import random

import pytest

from pna import sched


@pytest.fixture(scope="module")
def worst():
    return sched.sweep(step=512)


def slack_cycles(band):
    # the word that replaces a frame's first word is written SLACK + 1 words after completion,
    # and pass B reads that word one frame after pass A
    interval = sched.WORD_INTERVAL[band]
    return (sched.SLACK_WORDS[band] + 1) * interval - 2 * sched.JITTER - sched.RAM_READ_DELAY - sched.SAMPLES


def test_every_frame_contiguous_under_worst_schedule(worst):
    assert worst["bursts"] > 1000
    assert worst["failures"] == 0


def test_waits_within_slack(worst):
    for band in range(sched.BANDS):
        assert worst["wait"][band] < slack_cycles(band), (band, worst["wait"][band])
        if worst["margin"][band] is not None:
            assert worst["margin"][band] > 0
    # one lower slot per band 0 period, at most bands 2 and 1 ahead of band 3
    burst = sched.BURST_SAMPLES
    bounds = (burst + 2, 2 * sched.PERIOD + 1, sched.PERIOD + 1, 2 * sched.PERIOD + burst + 3)
    for band in range(sched.BANDS):
        assert worst["wait"][band] <= bounds[band], (band, worst["wait"][band])


def test_one_frame_ring_splices_band1(monkeypatch):
    # a band 1 ring of exactly one frame loses its first word during a band 0 burst
    monkeypatch.setattr(sched, "RING_WORDS", (1536, 1024, 1024, 1024))
    monkeypatch.setattr(sched, "SLACK_WORDS", (512, 0, 0, 0))
    words, _ = sched.lower_bands_schedule({1: 16}, 0, 1, after=4)
    bursts = sched.Scheduler().run(words)
    band1 = [(b, clean) for b, clean in zip(bursts, sched.ring_check(words, bursts)) if b.band == 1]
    assert band1 and not band1[0][1] and not band1[0][0].ok


def pass_b_splice_words():
    """Band 2 written at the band 0 rate until its frame completes, then one more word
    2,000 cycles later: after pass A has read the first word and before pass B reads it."""
    start = 100
    words = sched.band_words(2, sched.REFILL_WORDS[2] + sched.FRAME_WORDS, 64, start)
    done = words[-1][0]
    return words + [(done + 2000, 2, False)]


def test_pass_b_overwritten_between_the_passes():
    words = pass_b_splice_words()
    bursts = sched.Scheduler().run(words)
    assert len(bursts) == 1
    (clean_a, clean_b), = sched.ring_check_passes(words, bursts)
    assert clean_a and not clean_b
    assert bursts[0].ok_a and not bursts[0].ok_b and not bursts[0].ok


def test_ok_flag_never_covers_a_spliced_frame():
    rng = random.Random(5)
    seen_bad = 0
    for trial in range(30):
        offsets = {band: rng.randrange(0, sched.PERIOD) for band in (1, 2, 3)}
        words, _ = sched.lower_bands_schedule(offsets, 0, trial, after=0)
        # overload: after completion every lower band keeps writing at the band 0 rate
        taken = {c for c, _, _ in words}
        extra = []
        for band in (1, 2, 3):
            last = max(c for c, b, _ in words if b == band)
            cycle = last
            for _ in range(rng.randrange(1, 700)):
                cycle += rng.choice((24, 40, 64))
                while cycle in taken:
                    cycle += 1
                taken.add(cycle)
                extra.append((cycle, band, False))
        words = sorted(words + extra)
        bursts = sched.Scheduler().run(words)
        for burst, (clean_a, clean_b) in zip(bursts, sched.ring_check_passes(words, bursts)):
            assert clean_a or not burst.ok_a
            assert clean_b or not burst.ok_b
            seen_bad += not clean_b
    assert seen_bad > 0


def test_band1_at_its_own_rate_for_three_frames():
    rng = random.Random(9)
    words = sched.band_words(0, 52000, 64, 10)
    taken = {c for c, _, _ in words}
    cycle = 3000
    for i in range(sched.REFILL_WORDS[1] + 1024 + 2 * 512):
        cycle += 2048 + rng.randint(-sched.JITTER, sched.JITTER)
        while cycle in taken:
            cycle += 1
        words.append((cycle, 1, i == 0))
    words.sort()
    bursts = sched.Scheduler().run(words)
    assert [b.band for b in bursts].count(1) == 3
    assert all(b.ok for b in bursts)
    assert all(sched.ring_check(words, bursts))
