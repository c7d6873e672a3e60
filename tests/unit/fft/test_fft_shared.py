import subprocess

import numpy as np
import pytest

from conftest import BUILD, ROOT, rtl_files, run_tb, verilate
from pna import decim, fft, system
from test_fft_unit import FAST_COMPILE, SOURCES, frame

N = fft.N
TB = ROOT / "tests" / "unit" / "fft" / "fft_shared_tb.v"
AREA = BUILD / "fft" / "shared"

# cycles from the sampled in_first of a B frame to the sampled out_first of its pair
PAIR_LATENCY = fft.LATENCY + 1


class Stimulus:
    """Cycle-by-cycle inputs of the shared transform and the frames that they carry."""

    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.lines = []
        self.frames = []
        self.resets = []

    def idle(self, cycles):
        for _ in range(cycles):
            self.lines.append(self._word(0, 0, 0, 0, 0, 0, *self.rng.integers(0, 1 << 16, 2)))

    def reset(self, cycles):
        self.resets.append((len(self.lines), len(self.lines) + cycles - 1))
        for _ in range(cycles):
            self.lines.append(self._word(1, 0, 0, 0, 0, 0, 0, 0))

    def frame(self, select, x, band, ok=1, length=N, missing=None):
        start = len(self.lines)
        for n in range(length):
            own = int(x[n]) & 0xFFFF
            other = int(self.rng.integers(0, 1 << 16))
            a, b = (other, own) if select else (own, other)
            self.lines.append(self._word(0, int(n != missing), int(n == 0), select, band, ok, a, b))
        driven = np.array(x, dtype=np.int64)
        if missing is not None:
            driven[missing] = 0
        self.frames.append(dict(select=select, start=start, length=length, band=band,
                                ok=bool(ok) and missing is None, x=driven))

    def burst(self, xa, xb, band, ok_a=1, ok_b=1, missing_a=None, missing_b=None):
        self.frame(0, xa, band, ok_a, missing=missing_a)
        self.frame(1, xb, band, ok_b, missing=missing_b)

    @staticmethod
    def _word(rst, valid, first, select, band, ok, a, b):
        return (rst << 39) | (valid << 38) | (first << 37) | (select << 36) | (band << 34) | (ok << 33) \
            | (int(a) << 16) | int(b)

    def expected(self, spoiled=()):
        """Pairs that leave the unit: B frames with the A frame that ended just before them."""
        pairs = []
        for index, f in enumerate(self.frames):
            nxt = self.frames[index + 1] if index + 1 < len(self.frames) else None
            f["complete"] = f["length"] == N and not (nxt and nxt["start"] < f["start"] + N)
            leave = f["start"] + PAIR_LATENCY
            hit = [r for r in self.resets if r[0] <= leave + N and r[1] >= f["start"]]
            f["cut"] = bool(hit) and all(r[0] > leave + 2 for r in hit)
            if hit and not f["cut"]:
                f["complete"] = False
        for index, f in enumerate(self.frames):
            if f["select"] != 1 or not (f["complete"] or f["cut"]):
                continue
            before = self.frames[index - 1] if index else None
            paired = bool(before and before["select"] == 0 and before["complete"]
                          and before["start"] + N == f["start"])
            re_b, im_b = fft.transform(f["x"][None, :], check=True)
            if paired:
                re_a, im_a = fft.transform(before["x"][None, :], check=True)
            else:
                re_a, im_a = np.zeros_like(re_b), np.zeros_like(im_b)
            ok = paired and before["ok"] and f["ok"] and len(pairs) not in spoiled
            pairs.append(dict(cycle=f["start"] + PAIR_LATENCY, band=f["band"], ok=ok, compare_a=paired,
                              cut=f["cut"], data=(re_a[0], im_a[0], re_b[0], im_b[0])))
        return pairs

    def write(self, directory, spoiled=()):
        directory.mkdir(parents=True, exist_ok=True)
        pairs = self.expected(spoiled)
        (directory / "stimulus.hex").write_text("".join(f"{w:010x}\n" for w in self.lines))
        (directory / "pairs.hex").write_text("".join(
            f"{p['cycle']:08x}{(p['band'] << 4) | (int(p['ok']) << 2) | (int(p['compare_a']) << 1) | int(p['cut']):08x}\n"
            for p in pairs) or "0\n")
        mask = 0xFFFFFF
        words = []
        for p in pairs:
            re_a, im_a, re_b, im_b = p["data"]
            for j in range(N):
                words.append(f"{int(re_a[j]) & mask:06x}{int(im_a[j]) & mask:06x}"
                             f"{int(re_b[j]) & mask:06x}{int(im_b[j]) & mask:06x}\n")
        (directory / "expected.hex").write_text("".join(words) or "0\n")
        return pairs


def model_frames(seed):
    """Band 0 frames of both receivers from the model's band decimation, with a common
    random-walk phase and independent receiver noise."""
    rng = np.random.default_rng(seed)
    count = decim.refill_samples()[0] + 3 * N
    common = np.cumsum(rng.normal(0.0, 2.0e5, count))
    residual_a = np.round(common + rng.normal(0.0, 4.0e5, count)).astype(np.int64)
    residual_b = np.round(common + rng.normal(0.0, 4.0e5, count)).astype(np.int64)
    gains = system.chain_gains(residual_a, residual_b)
    band_a = system.band_samples(residual_a, gains)[0]
    band_b = system.band_samples(residual_b, gains)[0]
    start = decim.refill_samples()[0]
    return system.frames_from(band_a, start), system.frames_from(band_b, start)


@pytest.fixture(scope="module")
def binary():
    return verilate("fft_shared_tb", rtl_files(*SOURCES) + [str(TB)], AREA,
                    includes=[str(ROOT / "rtl" / "common"), str(ROOT / "rtl" / "fft")], extra=FAST_COMPILE)


def run_case(binary, name, stimulus, spoiled=(), extra=(), **counts):
    directory = AREA / name
    pairs = stimulus.write(directory, spoiled)
    args = [f"+vectors={directory}", f"+cycles={len(stimulus.lines)}", f"+pairs={len(pairs)}"]
    args += [f"+{key}={value}" for key, value in counts.items()] + list(extra)
    out = run_tb(binary, args, cwd=ROOT, timeout=900)
    # ecc_ram warns on a read of the address written in the same cycle
    assert "WARNING" not in out, out[-2000:]
    return pairs, out


def test_pairs_against_model(binary):
    rng = np.random.default_rng(11)
    frames_a, frames_b = model_frames(3)
    assert len(frames_a) >= 2
    s = Stimulus(1)
    s.reset(8)
    s.idle(20)
    s.burst(frames_a[0], frames_b[0], 0)
    s.burst(frame("full", rng), frame("full", rng), 1)
    s.burst(frames_a[1], frames_b[1], 0)
    s.burst(frame("tone", rng), frame("floor", rng), 2)
    s.idle(57)
    s.burst(frame("negative", rng), frame("alternate", rng), 3, ok_a=0)
    s.idle(1)
    s.burst(frame("full", rng), frame("full", rng), 0, missing_b=777)
    # a B frame alone and an A frame alone
    s.idle(300)
    s.frame(1, frame("full", rng), 1)
    s.idle(300)
    s.frame(0, frame("full", rng), 2)
    s.idle(5000)
    # a B frame one cycle after its A frame
    s.frame(0, frame("full", rng), 3)
    s.idle(1)
    s.frame(1, frame("full", rng), 3)
    # an A pass cut short by the next burst
    s.frame(0, frame("full", rng), 2, length=1000)
    s.burst(frame("full", rng), frame("tone", rng), 2)
    s.idle(N + PAIR_LATENCY + 40)
    pairs, out = run_case(binary, "model", s, dropped=1)
    assert [p["ok"] for p in pairs] == [True, True, True, True, False, False, False, False, True]
    assert [p["compare_a"] for p in pairs] == [True] * 6 + [False, False, True]


def test_reset_in_mid_burst(binary):
    rng = np.random.default_rng(12)
    s = Stimulus(2)
    s.reset(8)
    s.idle(10)
    s.burst(frame("full", rng), frame("full", rng), 1)
    # a reset while the first pair leaves and the second burst enters
    s.frame(0, frame("floor", rng), 2, length=1800)
    s.reset(8)
    s.burst(frame("tone", rng), frame("full", rng), 3)
    s.idle(100)
    # a reset in the B pass, with nothing leaving
    s.frame(0, frame("full", rng), 0)
    s.frame(1, frame("full", rng), 0, length=2000)
    s.reset(8)
    s.burst(frame("full", rng), frame("floor", rng), 0)
    s.idle(N + PAIR_LATENCY + 40)
    pairs, _ = run_case(binary, "reset", s)
    assert [p["cut"] for p in pairs] == [True, False, False]
    assert all(p["ok"] for p in pairs)


def test_single_upset_in_the_delay_line_is_corrected(binary):
    rng = np.random.default_rng(13)
    s = Stimulus(3)
    s.reset(8)
    s.idle(10)
    s.burst(frame("full", rng), frame("full", rng), 1)
    s.idle(N + PAIR_LATENCY + 40)
    # A's word at address 3000 is read while B's bin 3000 leaves, after the upset at B's bin 1000
    upset = s.frames[1]["start"] + fft.LATENCY + 1000
    pairs, out = run_case(binary, "upset", s, extra=[f"+upset_cycle={upset}", "+upset_addr=3000"],
                          corrected=1)
    assert pairs[0]["ok"]


def test_double_upset_in_the_delay_line_spoils_the_pair(binary):
    rng = np.random.default_rng(13)
    s = Stimulus(3)
    s.reset(8)
    s.idle(10)
    s.burst(frame("full", rng), frame("full", rng), 1)
    s.idle(N + PAIR_LATENCY + 40)
    upset = s.frames[1]["start"] + fft.LATENCY + 1000
    directory = AREA / "double"
    pairs = s.write(directory, spoiled=(0,))
    # the corrupted word itself is not compared: the double upset leaves its data undefined
    assert not pairs[0]["ok"]
    run_tb(binary, [f"+vectors={directory}", f"+cycles={len(s.lines)}", f"+pairs={len(pairs)}",
                    f"+upset_cycle={upset}", "+upset_addr=3000", "+upset_bits=2", "+uncorrectable=1",
                    "+skip_a_position=3000"], cwd=ROOT, timeout=900)


def test_sweep_interval_at_full_load(binary):
    # two bursts in every band 0 period of 32,768 cycles, the most that the scheduler starts
    rng = np.random.default_rng(14)
    s = Stimulus(4)
    s.reset(8)
    for _ in range(5):
        s.idle(16384 - 2)
        s.burst(frame("full", rng), frame("full", rng), 0)
        s.idle(1)
        s.burst(frame("full", rng), frame("full", rng), 2)
    s.idle(N + PAIR_LATENCY + 40)
    pairs, out = run_case(binary, "sweep", s)
    gap = int(out.split("longest gap between sweeps ")[1].split()[0])
    sweeps = int(out.split("sweeps ")[1].split(",")[0])
    assert sweeps >= 4 and 0 < gap <= 2 * 32768, out[-500:]


# planted faults: the receiver select inverted, the delay line read four positions ahead
# instead of five or at the address being written, and a B frame one cycle late paired
# with its A frame
MUTANTS = {
    "collision": ("read_address  <= position + READ_AHEAD[11:0];", "read_address  <= position;"),
    "select": ("in_select ? in_data_b : in_data_a", "in_select ? in_data_a : in_data_b"),
    "read_ahead": ("read_address  <= position + READ_AHEAD[11:0];", "read_address  <= position + 12'd4;"),
    "pairing": ("held_ok <= (held_ok || bin_first) && held_good;", "held_ok <= held_good;"),
}


@pytest.mark.parametrize("name", sorted(MUTANTS))
def test_testbench_catches_planted_fault(name):
    before, after = MUTANTS[name]
    out = AREA / f"mutant_{name}"
    copy = out / "rtl"
    copy.mkdir(parents=True, exist_ok=True)
    for source in (ROOT / "rtl" / "fft").iterdir():
        text = source.read_text()
        if source.name == "fft_shared.v":
            assert text.count(before) == 1, f"fault site for {name} not found"
            text = text.replace(before, after)
        (copy / source.name).write_text(text)
    sources = sorted(str(p) for p in copy.glob("fft*.v")) + rtl_files(*SOURCES[1:])
    binary = verilate("fft_shared_tb", sources + [str(TB)], out,
                      includes=[str(ROOT / "rtl" / "common"), str(copy)], extra=FAST_COMPILE)
    rng = np.random.default_rng(15)
    s = Stimulus(5)
    s.reset(8)
    s.idle(20)
    s.burst(frame("full", rng), frame("full", rng), 1)
    s.frame(0, frame("full", rng), 1)
    s.idle(1)
    s.frame(1, frame("full", rng), 1)
    s.idle(N + PAIR_LATENCY + 40)
    directory = out / "vectors"
    pairs = s.write(directory)
    result = subprocess.run([str(binary), f"+vectors={directory}", f"+cycles={len(s.lines)}",
                             f"+pairs={len(pairs)}"], cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert "FAIL" in result.stdout and "PASS" not in result.stdout, result.stdout[-2000:]
    if name == "collision":
        assert "WARNING" in result.stdout, result.stdout[-2000:]
