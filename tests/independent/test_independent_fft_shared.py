import numpy as np
import pytest

from conftest import BUILD, ROOT, rtl_files, run_tb, verilate
from pna import fft as model

OUT = BUILD / "independent" / "fft_shared"
N = 4096
PAIR_LATENCY = 4149
DONT_CARE = 2


def bit_reverse(value, bits=12):
    return int(f"{value:0{bits}b}"[::-1], 2)


OUTPUT_BINS = [bit_reverse(j) for j in range(N)]


def frame(generator, kind):
    n = np.arange(N)
    if kind == "noise":
        return generator.integers(-32768, 32768, N)
    if kind == "floor":
        return np.round(generator.normal(0, 2, N)).astype(np.int64)
    if kind == "tone":
        bin_ = generator.uniform(20, 2000)
        return np.round(30000 * np.cos(2 * np.pi * bin_ * n / N + generator.uniform(0, 6))).astype(np.int64)
    if kind == "negative":
        return np.full(N, -32768)
    if kind == "alternating":
        return np.where(n % 2 == 0, 32767, -32768)
    raise ValueError(kind)


class Bench:

    def __init__(self, seed):
        self.random = np.random.default_rng(seed)
        self.inputs = []
        self.expected = {}
        self.checks = ["idle", "error_outputs"]
        self.select = 0

    def cycle(self, rst=0, valid=0, first=0, select=None, a=None, b=None, band=0, ok=0):
        if select is None:
            select = self.select
        self.select = select
        if a is None:
            a = int(self.random.integers(-32768, 32768))
        if b is None:
            b = int(self.random.integers(-32768, 32768))
        self.inputs.append((rst, valid, first, select, a & 0xFFFF, b & 0xFFFF, band, ok))

    def reset(self, cycles=8):
        for _ in range(cycles):
            self.cycle(rst=1)

    def idle(self, cycles):
        for _ in range(cycles):
            self.cycle()

    def frame(self, select, samples, band, ok, missing=()):
        start = len(self.inputs)
        for n, sample in enumerate(samples):
            a = int(sample) if select == 0 else None
            b = int(sample) if select == 1 else None
            self.cycle(valid=int(n not in missing), first=int(n == 0), select=select,
                       a=a, b=b, band=band, ok=ok)
        return start

    def expect(self, name, start_b, a, b, band, ok, care_a=True, latency=PAIR_LATENCY):
        """Pairs of one B frame whose in_first is on line start_b."""
        check = len(self.checks)
        self.checks.append(name)
        for j in range(N):
            self.expected[start_b + latency + j] = (
                check, int(j == 0), int(j == N - 1), OUTPUT_BINS[j], band,
                ok if j == N - 1 else DONT_CARE, int(care_a),
                int(a[0][j]), int(a[1][j]), int(b[0][j]), int(b[1][j]))

    def burst(self, name, kind_a, kind_b, band, ok_a=1, ok_b=1, gap=0, missing_a=(), missing_b=()):
        """Pass A, then pass B after gap idle cycles."""
        x_a = frame(self.random, kind_a)
        x_b = frame(self.random, kind_b)
        self.frame(0, x_a, band, ok_a, missing_a)
        self.idle(gap)
        start_b = self.frame(1, x_b, band, ok_b, missing_b)

        # a sample without in_valid is taken as zero
        x_a[list(missing_a)] = 0
        x_b[list(missing_b)] = 0
        bins_a = model.transform(x_a)
        bins_b = model.transform(x_b)
        paired = gap == 0 and not missing_a and not missing_b
        self.expect(name, start_b, (bins_a[0][0], bins_a[1][0]), (bins_b[0][0], bins_b[1][0]),
                    band, int(ok_a and ok_b and paired), care_a=gap == 0)
        return start_b

    def write(self, stem, corrupt=None):
        if self.expected:
            last = max(self.expected) + 1
        else:
            last = len(self.inputs)
        self.idle(max(0, last + 16 - len(self.inputs)))
        lines = []
        for cycle, stimulus in enumerate(self.inputs):
            fields = [f"{value:x}" for value in stimulus]
            due = self.expected.get(cycle)
            if due is None:
                fields += ["0", "0", "0", "0", "000", "0", "0", "0"] + ["000000"] * 4
            else:
                check, first, last_, bin_, band, ok, care_a, *parts = due
                fields += ["1", str(check), f"{first:x}", f"{last_:x}", f"{bin_:03x}", f"{band:x}",
                           f"{ok:x}", f"{care_a:x}"] + [f"{p & 0xFFFFFF:06x}" for p in parts]
            lines.append(" ".join(fields))
        if corrupt is not None:
            corrupt(lines)
        OUT.mkdir(parents=True, exist_ok=True)
        vectors = OUT / f"{stem}.txt"
        vectors.write_text("\n".join(lines) + "\n")
        checks = OUT / f"{stem}_checks.txt"
        checks.write_text("".join(f"{n} {name}\n" for n, name in enumerate(self.checks)))
        return [f"+vectors={vectors}", f"+checks={checks}"]


def run(binary, plusargs):
    out = run_tb(binary, plusargs, cwd=ROOT, timeout=600)
    print(out)
    return out


@pytest.fixture(scope="module")
def binary():
    sources = rtl_files("tests/independent/tb_fft_shared.v")
    for entry in (ROOT / "flow" / "units" / "fft_shared.f").read_text().split():
        if entry.endswith(".v"):
            sources += rtl_files(entry)
    return verilate("tb_fft_shared", sources, OUT / "tb")


def back_to_back(seed=1):
    bench = Bench(seed)
    bench.reset()
    bench.idle(3)
    kinds = [("noise", "noise"), ("tone", "floor"), ("negative", "alternating"),
             ("alternating", "tone"), ("floor", "negative")]
    for number, (kind_a, kind_b) in enumerate(kinds):
        band = number % 4
        bench.burst(f"burst{number + 1}_{kind_a}_{kind_b}_band{band}", kind_a, kind_b, band)
    return bench


def test_model_output_order():
    x = frame(np.random.default_rng(9), "noise")
    re, im = model.transform(x)
    natural_re, natural_im = model.spectrum(x)
    assert list(natural_re[0][OUTPUT_BINS]) == list(re[0])
    assert list(natural_im[0][OUTPUT_BINS]) == list(im[0])


def test_back_to_back_bursts(binary):
    out = run(binary, back_to_back().write("back_to_back"))
    assert "8 passed, 0 failed" in out


def test_gaps_between_bursts(binary):
    bench = Bench(2)
    bench.reset()
    bench.idle(5)
    for gap, (kind_a, kind_b) in zip((1, 57, 5000, 2), (("noise", "tone"), ("floor", "noise"),
                                                       ("tone", "alternating"), ("noise", "noise"))):
        bench.burst(f"{kind_a}_{kind_b}_then_gap_{gap}", kind_a, kind_b, 0)
        bench.idle(gap)
    bench.burst("last_burst", "noise", "floor", 2)
    out = run(binary, bench.write("gaps"))
    assert "8 passed, 0 failed" in out


def test_pair_flag(binary):
    bench = Bench(3)
    bench.reset()
    bench.idle(2)
    bench.burst("a_flag_low", "noise", "noise", 0, ok_a=0)
    bench.burst("b_flag_low", "tone", "noise", 1, ok_b=0)
    bench.burst("both_flags_high", "noise", "floor", 2)
    bench.idle(40)

    # b frame without its a frame
    x_b = frame(bench.random, "noise")
    start_b = bench.frame(1, x_b, 3, 1)
    bins_b = model.transform(x_b)
    bench.expect("b_frame_alone", start_b, (bins_b[0][0], bins_b[1][0]),
                 (bins_b[0][0], bins_b[1][0]), 3, 0, care_a=False)
    bench.idle(100)

    # a frame without its b frame leaves nothing
    bench.frame(0, frame(bench.random, "tone"), 0, 1)
    bench.idle(9000)
    bench.burst("after_a_frame_alone", "noise", "tone", 0)

    bench.burst("b_one_cycle_late", "noise", "noise", 1, gap=1)
    bench.burst("a_missing_sample", "tone", "noise", 3, missing_a=(4095,))
    bench.burst("b_missing_sample", "noise", "tone", 0, missing_b=(1000,))
    bench.burst("closing_burst", "floor", "noise", 2)
    out = run(binary, bench.write("pair_flag"))
    assert "12 passed, 0 failed" in out


def cut_short_bench():
    bench = Bench(5)
    bench.reset()
    bench.idle(1)
    bench.burst("burst_before", "noise", "tone", 0)
    bench.frame(0, frame(bench.random, "noise")[:2000], 0, 1)
    bench.burst("burst_after", "tone", "noise", 0)
    return bench


def test_pass_a_cut_short(binary):
    out = run(binary, cut_short_bench().write("cut_short") + ["+dropped=1"])
    assert "5 passed, 0 failed" in out


def test_fails_on_missing_drop(binary):
    with pytest.raises(pytest.fail.Exception, match="frame_dropped: 1 pulses, expected 0"):
        run(binary, cut_short_bench().write("missing_drop"))


def latency_bench(latency=PAIR_LATENCY):
    bench = Bench(4)
    bench.reset()
    x_a = frame(bench.random, "noise")
    x_b = frame(bench.random, "tone")
    bench.frame(0, x_a, 0, 1)
    start_b = bench.frame(1, x_b, 0, 1)
    a = model.transform(x_a)
    b = model.transform(x_b)
    bench.expect("first_burst_after_reset", start_b, (a[0][0], a[1][0]), (b[0][0], b[1][0]),
                 0, 1, latency=latency)
    return bench


def test_latency(binary):
    out = run(binary, latency_bench().write("latency"))
    assert "4 passed, 0 failed" in out


@pytest.mark.parametrize("latency", [PAIR_LATENCY - 1, PAIR_LATENCY + 1])
def test_fails_on_wrong_latency(binary, latency):
    with pytest.raises(pytest.fail.Exception, match="first_burst_after_reset: 4096 of 4096 cycles wrong"):
        run(binary, latency_bench(latency).write(f"latency_{latency}"))


def test_fails_on_wrong_bin(binary):
    def corrupt(lines):
        index = next(n for n, text in enumerate(lines) if text.split()[8] == "1")
        fields = lines[index + 77].split()
        fields[18] = f"{int(fields[18], 16) ^ 1:06x}"
        lines[index + 77] = " ".join(fields)

    with pytest.raises(pytest.fail.Exception, match="1 of 4096 cycles wrong"):
        run(binary, latency_bench().write("wrong_bin", corrupt))


def test_fails_on_wrong_flag(binary):
    def corrupt(lines):
        index = max(n for n, text in enumerate(lines) if text.split()[8] == "1")
        fields = lines[index].split()
        fields[14] = "0"
        lines[index] = " ".join(fields)

    with pytest.raises(pytest.fail.Exception, match="1 of 4096 cycles wrong"):
        run(binary, latency_bench().write("wrong_flag", corrupt))


def test_fails_on_missing_vectors(binary):
    with pytest.raises(pytest.fail.Exception):
        run(binary, [f"+vectors={OUT / 'absent.txt'}", f"+checks={OUT / 'absent.txt'}"])
