import random
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FFT_SIZE = 4096
POINTS = 2048
SNAPSHOT_WORDS = 4 + 4 * POINTS
COUNT_LIMIT = 2 ** 22 - 1
MASK64 = 2 ** 64 - 1

# stimulus operations understood by tb_accum.v
CYCLE, IDLE, WAIT_STANDBY, WAIT_SWEEP, SETTINGS, CHECK_STATE, CUT, SHORT_FRAMES, CLEAR_TIME, END = range(10)


def bit_reverse(value, bits=12):
    return int(f"{value:0{bits}b}"[::-1], 2)


def read_table(path=ROOT / "doc" / "points.rst"):
    rows = []
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\d+)\s+([0-3])\s+(\d+)\s+(\d+)\s+[\d.]+ k?Hz", line.strip())
        if match:
            rows.append(tuple(int(match.group(n)) for n in range(1, 5)))
    if not rows:
        raise ValueError(f"no table rows in {path}")
    mapping = {}
    for point, band, first, count in rows:
        for bin_index in range(first, first + count):
            if (band, bin_index) in mapping:
                raise ValueError(f"bin {bin_index} of band {band} in two points")
            mapping[(band, bin_index)] = point
    return rows, mapping


def round_operand(value, shift):
    offset = 2 ** (shift - 1) if shift else 0
    rounded = (value + offset) >> shift
    saturated = rounded > 2 ** 17 - 1 or rounded < -2 ** 17
    return max(-2 ** 17, min(2 ** 17 - 1, rounded)), saturated


def terms(re_a, im_a, re_b, im_b):
    return (re_a * re_a + im_a * im_a,
            re_b * re_b + im_b * im_b,
            re_a * re_b + im_a * im_b,
            im_a * re_b - re_a * im_b)


def largest_unsaturated(shift):
    return 2 ** (17 + shift) - (2 ** (shift - 1) if shift else 0) - 1


class Buffer:
    def __init__(self):
        self.sums = [[0] * 4 for _ in range(POINTS)]
        self.counts = [0] * 4
        self.flags = 0

    def restart(self, flags=0):
        self.__init__()
        self.flags = flags


class Stimulus:
    """Writes the operation list for tb_accum.v and the words it must read out.

    Every action is placed so that its outcome follows from the rules alone:
    swaps are asked for when the unit is idle or while a readout surely runs,
    and frames never straddle the end of a readout."""

    def __init__(self, seed, table=None):
        self.random = random.Random(seed)
        self.rows, self.mapping = table or read_table()
        self.ops = []
        self.expected = []
        self.shift = [0, 0, 0, 0]
        self.swap_band = 0
        self.swap_count = 0
        self.reset_state(cut=False)

    def reset_state(self, cut):
        self.buffers = [Buffer(), Buffer()]
        self.cut = cut
        self.active = 0
        self.snapshot = 0
        self.deferred = 0

    # operations
    def op(self, code, *fields):
        fields = list(fields) + [0] * (14 - len(fields))
        self.ops.append(f"{code:x} " + " ".join(f"{f:x}" for f in fields))

    def cycle(self, valid=0, first=0, last=0, ok=0, invalid=0, band=0, bin_index=0,
              values=(0, 0, 0, 0), swap=0, clear=0, rst=0):
        if not all(-2 ** 23 <= v < 2 ** 23 for v in values):
            raise ValueError(f"operand out of 24 bits: {values}")
        self.op(CYCLE, rst, valid, first, last, ok, invalid, band, bin_index,
                *[v & 0xFFFFFF for v in values], swap, clear)

    def idle(self, cycles):
        if cycles > 0:
            self.op(IDLE, cycles)

    def wait_standby(self, timeout=200_000):
        self.op(WAIT_STANDBY, timeout)

    def wait_sweep(self, timeout=50_000):
        self.op(WAIT_SWEEP, timeout)

    def check_state(self):
        self.op(CHECK_STATE, self.active, self.snapshot)

    def settings(self, shift=None, swap_band=None, swap_count=None):
        if shift is not None:
            self.shift = list(shift)
        if swap_band is not None:
            self.swap_band = swap_band
        if swap_count is not None:
            self.swap_count = swap_count
        word = sum(s << (3 * k) for k, s in enumerate(self.shift))
        self.op(SETTINGS, word, self.swap_band, self.swap_count)

    # data
    def operand(self, band, summed, extreme=False):
        shift = self.shift[band]
        top = largest_unsaturated(shift)
        bottom = -2 ** (17 + shift) - (2 ** (shift - 1) if shift else 0)
        if extreme:
            choices = [2 ** 23 - 1, -2 ** 23, top + 1, bottom - 1]
        elif summed and self.random.random() < 0.05:
            choices = [top, -top, bottom, 2 ** 23 - 1, -2 ** 23]
        else:
            return self.random.randint(max(-top, -2 ** 23), min(top, 2 ** 23 - 1))
        return self.random.choice([v for v in choices if -2 ** 23 <= v < 2 ** 23])

    def frame_values(self, band, saturate=0):
        values = []
        for position in range(FFT_SIZE):
            bin_index = bit_reverse(position)
            summed = (band, bin_index) in self.mapping
            row = [self.operand(band, summed) for _ in range(4)]
            if summed and saturate and self.random.random() < saturate:
                row[self.random.randrange(4)] = self.operand(band, summed, extreme=True)
            values.append(row)
        return values

    def add_bin(self, buffer, band, bin_index, row):
        point = self.mapping.get((band, bin_index))
        if point is None:
            return
        rounded = [round_operand(v, self.shift[band]) for v in row]
        if any(s for _, s in rounded):
            buffer.flags |= 4
        for j, term in enumerate(terms(*[v for v, _ in rounded])):
            buffer.sums[point][j] += term

    def frame(self, band, ok_first=1, ok_last=1, invalid=0, saturate=0, length=FFT_SIZE,
              summed=True, counted_request=True, commands=None):
        """Drive one frame; return whether its end asks for a swap.

        summed=False marks a frame that the unit must ignore for a reason that
        the caller knows (initial clear in progress)."""
        commands = commands or {}
        values = self.frame_values(band, saturate)
        buffer = self.buffers[self.active]
        at_limit = buffer.counts[band] >= COUNT_LIMIT
        summing = bool(ok_first) and summed and not at_limit
        if ok_first and summed and at_limit:
            buffer.flags |= 8
        if summing and invalid:
            buffer.flags |= 64
        for position in range(length):
            last = position == FFT_SIZE - 1
            ok = ok_first if position == 0 else (ok_last if last else
                                                 (ok_first if position < FFT_SIZE // 2 else ok_last))
            swap, clear = commands.get(position, (0, 0))
            self.cycle(1, position == 0, last, ok, invalid if position == 0 else 0, band,
                       bit_reverse(position), values[position], swap, clear)
            if summing:
                self.add_bin(buffer, band, bit_reverse(position), values[position])
        if length < FFT_SIZE:
            if summing:
                buffer.flags |= 16
            return False
        if summing:
            if ok_last:
                buffer.counts[band] += 1
                return counted_request and band == self.swap_band and buffer.counts[band] == self.swap_count
            buffer.flags |= 2
        return False

    def stray_bin(self, band):
        self.cycle(1, 0, 0, 1, 0, band, 100, (2 ** 20, 2 ** 20, 2 ** 20, 2 ** 20))
        self.buffers[self.active].flags |= 16

    # buffer rules
    def swap(self, deferred_extra=0, clear_satisfied=False):
        frozen = self.buffers[self.active]
        self.snapshot += 1
        self.emit(frozen, self.deferred)
        self.deferred = deferred_extra
        self.active ^= 1
        self.buffers[self.active].restart(flags=32 if clear_satisfied else 0)

    def clear(self):
        self.buffers[self.active].restart(flags=32)

    def emit(self, buffer, deferred):
        counts = [min(c, COUNT_LIMIT) for c in buffer.counts]
        flags = buffer.flags | (1 if self.cut else 0)
        self.cut = False
        words = [
            (0x504E << 48) | (1 << 40) | (flags << 32) | self.snapshot,
            (counts[1] << 32) | counts[0],
            (counts[3] << 32) | counts[2],
            min(deferred, 255),
        ]
        for point in range(POINTS):
            words.extend(s & MASK64 for s in buffer.sums[point])
        self.expected.append(words)

    def reset(self, cycles=5, in_readout=False):
        if in_readout:
            self.op(CUT)
        for _ in range(cycles):
            self.cycle(rst=1)
        self.reset_state(cut=in_readout)

    def write(self, directory, name):
        directory.mkdir(parents=True, exist_ok=True)
        ops = directory / f"{name}.ops"
        words = directory / f"{name}.hex"
        ops.write_text("\n".join(self.ops + [f"{END:x} " + " ".join(["0"] * 14)]) + "\n")
        flat = [w for snapshot in self.expected for w in snapshot]
        words.write_text("\n".join(f"{w:016x}" for w in flat) + "\n")
        return ops, words, len(flat)
