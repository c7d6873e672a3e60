import random
from collections import defaultdict

BURST_CYCLES = 8192
BURST_SPACING = BURST_CYCLES + 1
PASS_B = 4096
FIRST_BIN = 8245
BUSY_AFTER_LAST_START = 8244
TAKE_DELAY = 10


class Timeline:
    """Sparse stimulus of frame_flags: levels that hold and one-cycle pulses."""

    def __init__(self):
        self.saturated = {}
        self.busy = {}
        self.reset = {}
        self.done = defaultdict(int)
        self.burst = {}
        self.bins = set()

    def write(self, path, expected):
        cycles = sorted(set(self.saturated) | set(self.busy) | set(self.reset) | set(self.done)
                        | set(self.burst) | self.bins)
        levels = dict(saturated=0, busy=0, reset=1)
        lines = []
        for cycle in cycles:
            levels["saturated"] = self.saturated.get(cycle, levels["saturated"])
            levels["busy"] = self.busy.get(cycle, levels["busy"])
            levels["reset"] = self.reset.get(cycle, levels["reset"])
            kind, band = self.burst.get(cycle, (0, 0))
            lines.append(f"{cycle} {levels['saturated']:02x} {self.done.get(cycle, 0):x} {kind} {band} "
                         f"{levels['busy']} {levels['reset']} {int(cycle in self.bins)} "
                         f"{expected.get(cycle, -1)}")
        path.write_text("\n".join(lines) + "\n")


def expected_flags(timeline, busy_late=False):
    """Flag due with every first bin, or -1 where the section leaves it open.

    The latched flag of a band is its two receivers' flags in the cycle of
    frame_done, a burst start queues its band's latched flag, the first bin
    takes the oldest queued flag, and the queue empties when busy is low or
    in reset. After a burst without a pass B the queue holds a frame that
    never leaves, which the section accepts until the transform is idle.
    """
    cycles = sorted(set(timeline.saturated) | set(timeline.busy) | set(timeline.reset)
                    | set(timeline.done) | set(timeline.burst) | timeline.bins)
    saturated, busy, reset = 0, 0, 1
    latched = [None] * 4
    queue = []
    unknown = False
    expected = {}
    for cycle in cycles:
        saturated = timeline.saturated.get(cycle, saturated)
        busy = timeline.busy.get(cycle, busy)
        reset = timeline.reset.get(cycle, reset)
        if reset:
            queue, unknown = [], False
            continue
        for band in range(4):
            if timeline.done.get(cycle, 0) >> band & 1:
                latched[band] = (saturated >> band | saturated >> (band + 4)) & 1
        kind, band = timeline.burst.get(cycle, (0, 0))
        if kind:
            queue.append(latched[band])
            unknown = unknown or kind == 2
        if cycle in timeline.bins:
            flag = queue.pop(0)
            expected[cycle] = -1 if unknown or flag is None else flag
        if not busy and not kind:
            queue, unknown = [], False
    return expected


def random_timeline(seed, length=3_000_000, busy_late=False, orphans=True):
    generator = random.Random(seed)
    timeline = Timeline()
    timeline.reset[0] = 1
    timeline.saturated[0] = 0
    timeline.reset[20] = 0

    saturated = 0
    pending = {}
    next_done = {}
    bin_due = {}
    last_start = -BURST_SPACING
    busy_until = 0
    lower_since_band0 = False
    next_restart = generator.randint(100_000, 300_000)
    next_reset = generator.randint(600_000, 1_200_000)
    flag_times = []

    def schedule_average(now):
        for band in range(4):
            if generator.random() < 0.08:
                next_done[band] = now
            else:
                next_done[band] = now + generator.randint(2_000, 60_000 * (band + 1))
        flag_times.clear()
        for bit in range(8):
            if generator.random() < 0.45:
                flag_times.append((now + generator.randint(5, 250_000), bit))
        flag_times.sort()

    def set_busy(start, end):
        nonlocal busy_until
        first = start + (1 if busy_late else 0)
        if busy_until <= first:
            timeline.busy[first] = 1
        else:
            timeline.busy.pop(busy_until, None)
        timeline.busy[end] = 0
        busy_until = end

    schedule_average(40)
    cycle = 40
    while cycle < length:
        if cycle in bin_due:
            timeline.bins.add(cycle)
            del bin_due[cycle]

        # reset of the whole datapath, the transform and its frames included
        if cycle >= next_reset:
            hold = generator.randint(2, 12)
            timeline.reset[cycle] = 1
            timeline.reset[cycle + hold] = 0
            timeline.saturated[cycle] = saturated = 0
            timeline.busy = {c: v for c, v in timeline.busy.items() if c < cycle}
            timeline.busy[cycle] = 0
            busy_until = 0
            for due in [c for c in bin_due if c >= cycle]:
                del bin_due[due]
            pending.clear()
            last_start = cycle + hold - BURST_SPACING
            cycle += hold
            next_reset = cycle + generator.randint(600_000, 1_200_000)
            next_restart = cycle + generator.randint(100_000, 300_000)
            schedule_average(cycle)
            continue

        # restart: pending frames dropped, flags cleared a cycle later, and a
        # frame_done may come in the restart cycle itself
        if cycle >= next_restart:
            if generator.random() < 0.3:
                timeline.done[cycle] |= 1 << generator.randrange(4)
            pending.clear()
            timeline.saturated[cycle + 1] = saturated = 0
            next_restart = cycle + generator.randint(100_000, 300_000)
            schedule_average(cycle + 1)
            cycle += 1
            continue

        # saturation, kept three cycles away from its band's frame_done
        while flag_times and flag_times[0][0] <= cycle:
            _, bit = flag_times.pop(0)
            band = bit % 4
            near = any(timeline.done.get(c, 0) >> band & 1 for c in range(cycle - 2, cycle + 3))
            if near or abs(next_done[band] - cycle) <= 2:
                flag_times.append((cycle + 5, bit))
                flag_times.sort()
                continue
            saturated |= 1 << bit
            timeline.saturated[cycle] = saturated

        for band in range(4):
            if next_done[band] <= cycle:
                timeline.done[cycle] |= 1 << band
                pending[band] = cycle
                if generator.random() < 0.15:
                    flag_times.append((cycle + generator.randint(3, 9_000), band + 4 * generator.randrange(2)))
                    flag_times.sort()
                next_done[band] = cycle + generator.randint(9_000, 40_000 * (band + 1))

        # one burst at a time, band 0 first, one lower band after each band 0 burst
        if cycle >= last_start + BURST_SPACING and pending:
            ready = [b for b, done in pending.items() if cycle >= done + TAKE_DELAY
                     and not timeline.done.get(cycle, 0) >> b & 1]
            choice = None
            if 0 in ready:
                choice = 0
            elif not lower_since_band0:
                choice = next((b for b in (2, 1, 3) if b in ready), None)
            if choice is not None and generator.random() < 0.7:
                del pending[choice]
                lower_since_band0 = choice != 0
                orphan = orphans and generator.random() < 0.04
                timeline.burst[cycle] = (2 if orphan else 1, choice)
                if orphan:
                    set_busy(cycle, cycle + BUSY_AFTER_LAST_START)
                else:
                    bin_due[cycle + FIRST_BIN] = True
                    set_busy(cycle, cycle + PASS_B + BUSY_AFTER_LAST_START)
                last_start = cycle
        upcoming = [next_reset, next_restart, last_start + BURST_SPACING] + list(next_done.values())
        upcoming += [c for c in bin_due] + [t for t, _ in flag_times[:1]]
        if pending:
            upcoming += [done + TAKE_DELAY for done in pending.values()]
        later = [c for c in upcoming if c > cycle]
        step = min(later) - cycle if later else 1
        if pending and cycle >= last_start + BURST_SPACING:
            step = min(step, generator.randint(1, 400))
        cycle += max(1, step)

    timeline.reset[length + 20_000] = 0
    return timeline


def edge_timeline(offset):
    """A flag of receiver B rising offset cycles after a band 1 frame_done."""
    timeline = Timeline()
    timeline.reset[0] = 1
    timeline.saturated[0] = 0
    timeline.reset[10] = 0
    timeline.done[1000] = 2
    timeline.saturated[1000 + offset] = 0x20
    timeline.burst[1100] = (1, 1)
    timeline.busy[1100] = 1
    timeline.bins.add(1100 + FIRST_BIN)
    timeline.busy[1100 + PASS_B + BUSY_AFTER_LAST_START] = 0
    timeline.reset[20_000] = 0
    return timeline
