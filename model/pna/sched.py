"""Cycle-exact model of the frame scheduler and a ring check of every burst it starts.

Word writes and restarts are given as the cycles in which the receivers raise
word_wr and the restart input; the model steps only through cycles in which
something can change, so runs of many seconds stay short.
"""

import heapq
from dataclasses import dataclass, field

from pna.decim_coefs import REFILL_WORDS

BANDS = 4
RING_WORDS = (1536, 1536, 1024, 1024)
FRAME_WORDS = 1024
HALF_WORDS = 512
SLACK_WORDS = tuple(r - FRAME_WORDS for r in RING_WORDS)
SAMPLES = 4096
PASSES = 2
BURST_SAMPLES = PASSES * SAMPLES
CHECK_SAMPLE = 5
LOWER_PRIORITY = (2, 1, 3)
SINCE_MAX = 1023

# cycles from the take decision: first read request, first read at the RAM, first sample out
READ_LATENCY = 4
READ_REQUEST_DELAY = 2
RAM_READ_DELAY = 4
SAMPLE_DELAY = READ_REQUEST_DELAY + 3 + READ_LATENCY


@dataclass
class BandState:
    ptr: int = 0
    start: int = 0
    fill: int = 0
    phase: int = 0
    since: int = 0
    run: bool = False
    half: bool = False
    pending: bool = False
    done_cycle: int = -1
    done_words: int = 0


@dataclass
class Burst:
    """One burst: pass A streams receiver A's frame, pass B receiver B's from the same words."""
    take: int
    band: int
    start_word: int
    frame_words: int
    done_cycle: int
    ok_a: bool = True
    ok_b: bool = True

    @property
    def ok(self):
        return self.ok_a and self.ok_b

    def first_sample(self, pass_=0):
        return self.take + SAMPLE_DELAY + SAMPLES * pass_

    def read_cycle(self, word, pass_=PASSES - 1):
        return self.take + RAM_READ_DELAY + SAMPLES * pass_ + 4 * word


@dataclass
class Scheduler:
    bands: list = field(default_factory=lambda: [BandState() for _ in range(BANDS)])
    busy: bool = False
    band: int = 0
    count_zero: int = 0
    checked: int = 0
    lower_used: bool = False
    overrun: list = field(default_factory=lambda: [False] * BANDS)
    bursts: list = field(default_factory=list)
    words_written: list = field(default_factory=lambda: [0] * BANDS)

    def _pick(self):
        if self.busy:
            return None
        if self.bands[0].pending:
            return 0
        if self.lower_used:
            return None
        for band in LOWER_PRIORITY:
            if self.bands[band].pending:
                return band
        return None

    def _cycle(self, cycle, word, restart):
        pick = self._pick()

        # burst state
        if pick is not None:
            state = self.bands[pick]
            self.busy = True
            self.band = pick
            self.count_zero = cycle + 1
            self.checked = 0
            self.lower_used = pick != 0
            self.bursts.append(Burst(cycle, pick, state.start, state.done_words, state.done_cycle))
        elif self.busy:
            count = cycle - self.count_zero
            # each pass checks its own first read
            if count % SAMPLES == CHECK_SAMPLE:
                ok = self.bands[self.band].since <= SLACK_WORDS[self.band]
                if count < SAMPLES:
                    self.bursts[-1].ok_a = ok
                else:
                    self.bursts[-1].ok_b = ok
                self.checked += 1
            if count == BURST_SAMPLES - 1:
                self.busy = False

        # band states
        for b, state in enumerate(self.bands):
            taken = pick == b
            was_pending = state.pending
            if taken:
                state.pending = False
            if word is not None and word[0] == b:
                first = word[1]
                state.ptr = (state.ptr + 1) % RING_WORDS[b]
                self.words_written[b] += 1
                if first:
                    state.run, state.fill, state.phase, state.half = True, REFILL_WORDS[b], 0, False
                state.since = min(state.since + 1, SINCE_MAX)
                if state.run and state.fill:
                    state.fill -= 1
                elif state.run:
                    if state.phase == HALF_WORDS - 1:
                        if state.half:
                            if was_pending and not taken and not restart:
                                self.overrun[b] = True
                            state.pending = True
                            state.since = 0
                            state.start = (state.ptr - FRAME_WORDS) % RING_WORDS[b]
                            state.done_cycle = cycle - 1
                            state.done_words = self.words_written[b]
                        state.half = True
                    state.phase = (state.phase + 1) % HALF_WORDS
            if restart:
                state.run = False
                state.pending = False
        if restart:
            self.overrun = [False] * BANDS

    def run(self, words, restarts=()):
        """words: (cycle, band, first) in any order, at most one per cycle; restarts: cycles."""
        inputs = {}
        for cycle, band, first in words:
            if cycle + 1 in inputs and inputs[cycle + 1][0] is not None:
                raise ValueError(f"two word writes in cycle {cycle}")
            inputs.setdefault(cycle + 1, [None, False])[0] = (band, bool(first))
        for cycle in restarts:
            inputs.setdefault(cycle + 1, [None, False])[1] = True
        queue = sorted(inputs)
        heapq.heapify(queue)
        now = 0
        while True:
            candidates = []
            if queue:
                candidates.append(queue[0])
            if self.busy:
                step = (CHECK_SAMPLE, SAMPLES + CHECK_SAMPLE, BURST_SAMPLES - 1)[self.checked]
                candidates.append(self.count_zero + step)
            elif self._pick() is not None:
                candidates.append(now)
            if not candidates:
                break
            cycle = max(now, min(candidates))
            word, restart = None, False
            if queue and queue[0] == cycle:
                word, restart = inputs[heapq.heappop(queue)]
            self._cycle(cycle, word, restart)
            now = cycle + 1
        return self.bursts


def ring_check_passes(words, bursts):
    """Contiguity of both passes of every burst from the write times alone.

    A word of a frame is lost when the ring word that held it is written again in
    or before the cycle of its read. Returns one (pass A, pass B) pair of flags per burst.
    """
    times = [[] for _ in range(BANDS)]
    for cycle, band, _ in sorted(words):
        times[band].append(cycle)
    result = []
    for burst in bursts:
        written = times[burst.band]
        first = burst.frame_words - FRAME_WORDS
        flags = []
        for pass_ in range(PASSES):
            clean = True
            for word in range(FRAME_WORDS):
                overwrite = first + word + RING_WORDS[burst.band]
                if overwrite < len(written) and written[overwrite] <= burst.read_cycle(word, pass_):
                    clean = False
                    break
            flags.append(clean)
        result.append(tuple(flags))
    return result


def ring_check(words, bursts):
    """One flag per burst: both passes contiguous."""
    return [all(flags) for flags in ring_check_passes(words, bursts)]


def band_words(band, count, interval, offset, first=True):
    """Word writes of one band at a fixed interval, the first one flagged as an average's first."""
    return [(offset + i * interval, band, first and i == 0) for i in range(count)]


def completion_cycle(band, interval, offset):
    """Cycle of the word that completes the first frame of a band written by band_words."""
    return offset + (REFILL_WORDS[band] + FRAME_WORDS - 1) * interval


WORD_INTERVAL = (64, 2048, 65536, 1 << 21)
JITTER = 200
PERIOD = HALF_WORDS * WORD_INTERVAL[0]


def lower_bands_schedule(offsets, jitter, seed, after=8):
    """Band 0 at its own rate; each lower band written fast until its first frame completes
    at the given offset after band 0's second frame, then at its own rate with jitter.

    Returns the word writes and the completion cycle of each lower band.
    """
    import random
    rng = random.Random(seed)
    start = 100
    band0_done = start + WORD_INTERVAL[0] * (FRAME_WORDS + HALF_WORDS - 1)
    horizon = band0_done + 5 * PERIOD
    words = band_words(0, (horizon - start) // WORD_INTERVAL[0], WORD_INTERVAL[0], start)
    taken = {c for c, _, _ in words}
    done = {}
    for band, offset in offsets.items():
        complete = band0_done + offset
        fast = REFILL_WORDS[band] + FRAME_WORDS
        cycles = []
        cycle = complete
        for _ in range(fast):
            while cycle in taken:
                cycle -= 1
            cycles.append(cycle)
            taken.add(cycle)
            cycle -= 16
        cycles.reverse()
        done[band] = cycles[-1]
        cycle = cycles[-1]
        for _ in range(after):
            cycle += WORD_INTERVAL[band] + rng.randint(-jitter, jitter)
            while cycle in taken:
                cycle += 1
            if cycle > horizon:
                break
            cycles.append(cycle)
            taken.add(cycle)
        words += [(c, band, i == 0) for i, c in enumerate(cycles)]
    words.sort()
    return words, done


def sweep(step=512, jitter=JITTER):
    """Every lower-band completion pattern of a grid over one band 0 period.

    Returns per band the worst wait from completion to the take decision and the least
    margin between the read of a frame's first word and the write that would replace it,
    both in cycles, and the count of bursts that were not contiguous or not ok.
    """
    worst_wait = [0] * BANDS
    least_margin = [None] * BANDS
    failures = 0
    bursts_seen = 0
    patterns = []
    for phase in range(0, PERIOD, step):
        patterns.append({1: phase, 2: phase + 16, 3: phase + 32})
        patterns.append({3: phase, 2: phase + 300, 1: phase + 316})
        patterns.append({3: phase, 1: phase + 16, 2: phase + 5000})
        patterns.append({1: phase, 3: phase + 16, 2: phase + 9000})
    for seed, offsets in enumerate(patterns):
        words, _ = lower_bands_schedule(offsets, jitter, seed)
        bursts = Scheduler().run(words)
        clean = ring_check(words, bursts)
        times = [[c for c, b, _ in words if b == band] for band in range(BANDS)]
        for burst, contiguous in zip(bursts, clean):
            bursts_seen += 1
            if not (burst.ok and contiguous):
                failures += 1
            wait = burst.take - burst.done_cycle
            worst_wait[burst.band] = max(worst_wait[burst.band], wait)
            replace = burst.frame_words - FRAME_WORDS + RING_WORDS[burst.band]
            if replace < len(times[burst.band]):
                margin = times[burst.band][replace] - burst.read_cycle(0, PASSES - 1)
                if least_margin[burst.band] is None or margin < least_margin[burst.band]:
                    least_margin[burst.band] = margin
    return {"wait": worst_wait, "margin": least_margin, "failures": failures, "bursts": bursts_seen}
