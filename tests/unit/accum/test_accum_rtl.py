import re
import subprocess

import numpy as np
import pytest

from conftest import BUILD, ROOT, need_tool, run_tb, verilate

from pna import accum, points

TB = ROOT / "tests" / "unit" / "accum" / "tb_accum.v"
UNIT_LIST = ROOT / "flow" / "units" / "accum.f"

(OP_FRAME, OP_SWAP, OP_CLEAR, OP_WAIT_IDLE, OP_WAIT_SWEEP, OP_GAP, OP_RESET, OP_SET, OP_COLLIDE,
 OP_PRESET) = range(1, 11)


def unit_sources():
    lines = [line.strip() for line in UNIT_LIST.read_text().splitlines()]
    return [str(ROOT / line) for line in lines
            if line and not line.startswith(("top ", "param ", "#"))]


class Script:
    """Drives the model and writes the same steps for the testbench."""

    def __init__(self, seed, shifts=(0, 0, 0, 0)):
        self.model = accum.Accumulator(shifts=shifts)
        self.rng = np.random.default_rng(seed)
        self.ops = []
        self.frames = []

    def _op(self, code, value=0):
        self.ops.append((code << 120) | value)

    def set(self, shifts, swap_band=0, swap_count=0):
        value = sum(s << (3 * b) for b, s in enumerate(shifts))
        self._op(OP_SET, value | (swap_band << 12) | (swap_count << 16))
        self.model.shifts = list(shifts)
        self.model.swap_band = swap_band
        self.model.swap_count = swap_count

    def frame(self, band, bits=20, frame_ok=True, invalid=False, gap=24, length=4096, fall=False):
        data = self.rng.integers(-(1 << (bits - 1)), 1 << (bits - 1), size=(4, 4096))
        index = len(self.frames)
        self.frames.append(data)
        value = band | (int(frame_ok) << 2) | (int(invalid) << 3) | (int(fall) << 4)
        value |= (index << 16) | (gap << 32)
        value |= (length % 4096) << 48
        self._op(OP_FRAME, value)
        self.model.frame(band, *data, frame_ok=frame_ok, invalid=invalid, length=length,
                         back_to_back=gap == 0, frame_ok_fell=fall)

    def swap(self):
        self._op(OP_SWAP)
        self.model.swap()

    def clear(self):
        self._op(OP_CLEAR)
        self.model.clear()

    def wait_sweep(self):
        self._op(OP_WAIT_SWEEP)
        self.model.sweep_done()

    def wait_idle(self):
        self._op(OP_WAIT_IDLE)
        while self.model.sweeping or not self.model.standby_ready:
            if self.model.sweeping:
                self.model.sweep_done()
            else:
                self.model.readout_done()

    def gap(self, cycles):
        self._op(OP_GAP, cycles)

    def reset(self):
        self._op(OP_RESET, 10)
        self.model.reset(cut=not self.model.standby_ready)

    def preset_count(self, band, value):
        self._op(OP_PRESET, (self.model.active << 2) | band | (value << 16))
        self.model.buffers[self.model.active].counts[band] = value

    def collide(self, address):
        self._op(OP_COLLIDE, address)

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "script.hex").write_text("".join("%032x\n" % op for op in self.ops + [0]))
        order = accum.output_order()
        with open(folder / "frames.hex", "w") as f:
            for data in self.frames:
                for t in range(4096):
                    k = order[t]
                    word = 0
                    for value in data[:, k]:
                        word = (word << 24) | (int(value) & 0xFFFFFF)
                    f.write("%024x\n" % word)
        words = [w for snapshot in self.model.snapshots for w in snapshot]
        (folder / "expected.hex").write_text("".join("%016x\n" % w for w in words))
        return ["+script=%s" % (folder / "script.hex"), "+frames=%s" % (folder / "frames.hex"),
                "+expected=%s" % (folder / "expected.hex"), "+words=%d" % len(words)]


_binaries = {}


def build_testbench(name="accum", sources=None, latency=4):
    if name not in _binaries:
        _binaries[name] = verilate("tb_accum", [TB] + (sources or unit_sources()),
                                   BUILD / "unit" / "accum" / name, params=["LATENCY=%d" % latency])
    return _binaries[name]


def smoke_script():
    script = Script(seed=1)
    script.wait_idle()
    script.set((0, 2, 4, 6))
    script.frame(0, bits=17)
    script.frame(1, bits=19)
    script.frame(0, frame_ok=False)
    script.frame(3, invalid=True, gap=0)
    script.frame(2, bits=24)
    script.frame(3, fall=True)
    script.swap()
    script.swap()
    script.frame(1, length=1000)
    script.frame(1)
    script.wait_idle()
    script.frame(1)
    script.clear()
    script.frame(0, bits=18)
    script.swap()
    script.clear()
    script.wait_sweep()
    script.frame(2, bits=22)
    script.wait_idle()
    script.set((0, 2, 4, 6), swap_band=0, swap_count=2)
    script.frame(0, bits=18)
    script.frame(1, gap=0)
    script.frame(0, bits=18)
    script.set((0, 2, 4, 6))
    script.wait_idle()
    return script


@pytest.mark.parametrize("latency", [4, 3])
def test_smoke_against_model(latency):
    script = smoke_script()
    snapshots = script.model.snapshots
    assert len(snapshots) == 4
    assert snapshots[1][3] == 1
    flags = [(s[0] >> 32) & 0xFF for s in snapshots]
    assert flags[0] & accum.FLAG_SATURATED and flags[0] & accum.FLAG_INVALID
    assert flags[0] & accum.FLAG_UNCORRECTABLE and snapshots[0][2] >> 32 == 1
    assert flags[1] & accum.FLAG_MALFORMED
    assert flags[2] & accum.FLAG_CLEARED
    plusargs = script.write(BUILD / "unit" / "accum" / "smoke")
    run_tb(build_testbench("latency%d" % latency, latency=latency), plusargs, cwd=ROOT)


def test_wrong_expectation_is_caught():
    script = smoke_script()
    script.model.snapshots[2][4 + 4 * 700 + 2] ^= 1 << 40
    plusargs = script.write(BUILD / "unit" / "accum" / "wrong")
    with pytest.raises(pytest.fail.Exception, match="FAIL word"):
        run_tb(build_testbench(), plusargs, cwd=ROOT)


def test_reset_in_readout_drops_and_flags():
    script = Script(seed=2)
    script.wait_idle()
    script.set((1, 1, 1, 1))
    script.frame(0)
    script.swap()
    script.gap(3000)
    script.reset()
    script.wait_idle()
    script.frame(1)
    script.clear()
    script.wait_sweep()
    script.frame(2)
    script.swap()
    script.wait_idle()
    script.frame(3)
    script.swap()
    script.wait_idle()
    assert not (script.model.snapshots[-1][0] >> 32) & accum.FLAG_CUT
    last = script.model.snapshots[-2]
    assert last[0] & 0xFFFFFFFF == 1
    assert (last[0] >> 32) & accum.FLAG_CUT
    plusargs = script.write(BUILD / "unit" / "accum" / "reset")
    out = run_tb(build_testbench(), plusargs, cwd=ROOT)
    assert "PASS" in out


def test_reset_in_a_frame_and_commands_right_after_reset():
    script = Script(seed=4)
    script.wait_idle()
    script.frame(1, length=1500)
    script.reset()
    script.swap()
    script.clear()
    script.wait_idle()
    script.frame(0)
    script.swap()
    script.wait_idle()
    first, second = script.model.snapshots[-2:]
    assert first[0] & 0xFFFFFFFF == 1 and first[1] == 0 and first[2] == 0
    assert second[1] == 1
    plusargs = script.write(BUILD / "unit" / "accum" / "reset_frame")
    run_tb(build_testbench(), plusargs, cwd=ROOT)


def test_band_count_limit():
    script = Script(seed=5)
    script.wait_idle()
    script.frame(2)
    script.preset_count(2, accum.COUNT_LIMIT - 1)
    script.frame(2)
    script.frame(1)
    script.frame(2)
    script.swap()
    script.wait_idle()
    words = script.model.snapshots[-1]
    assert words[2] & 0x3FFFFF == accum.COUNT_LIMIT and words[1] >> 32 == 1
    assert (words[0] >> 32) & accum.FLAG_FULL
    plusargs = script.write(BUILD / "unit" / "accum" / "limit")
    run_tb(build_testbench(), plusargs, cwd=ROOT)


def full_at_swap_script():
    # the programmed-count swap takes effect in the cycle in which the next frame starts, and
    # the buffer it activates still holds a band 0 count at the limit from an earlier snapshot
    script = Script(seed=7)
    script.wait_idle()
    script.preset_count(0, accum.COUNT_LIMIT)
    script.swap()
    script.wait_idle()
    script.set((0, 0, 0, 0), swap_band=0, swap_count=1)
    script.frame(0, gap=1)
    script.frame(0)
    script.set((0, 0, 0, 0))
    script.swap()
    script.wait_idle()
    words = script.model.snapshots[-1]
    assert words[1] & 0x3FFFFF == 1 and not (words[0] >> 32) & accum.FLAG_FULL
    return script


def test_swap_into_full_buffer_as_a_frame_starts():
    plusargs = full_at_swap_script().write(BUILD / "unit" / "accum" / "full_at_swap")
    run_tb(build_testbench(), plusargs, cwd=ROOT)


def test_swap_into_full_buffer_without_forwarding_is_caught():
    folder = BUILD / "unit" / "accum" / "forward_mutant"
    folder.mkdir(parents=True, exist_ok=True)
    frames = mutate((ROOT / "rtl" / "accum" / "accum_frames.v").read_text(),
                    "(restart || !full_now)", "!full[{active, band}]")
    frames = mutate(frames, "!restart && full_now", "full[{active, band}]")
    (folder / "accum_frames.v").write_text(frames)
    sources = [s for s in unit_sources() if not s.endswith("/accum_frames.v")]
    binary = build_testbench("forward_mutant_tb", sources + [str(folder / "accum_frames.v")])
    plusargs = full_at_swap_script().write(folder)
    with pytest.raises(pytest.fail.Exception, match="FAIL"):
        run_tb(binary, plusargs, cwd=ROOT)


def last_point_of_burst(band):
    table = accum.table()
    for t in reversed(range(points.FFT_SIZE)):
        k = points.bit_reverse(t)
        if k < points.HALF and table[band * points.HALF + k] & points.VALID:
            return int(table[band * points.HALF + k] & (points.VALID - 1))
    raise AssertionError("band has no mapped bin")


def collision_script():
    script = Script(seed=3)
    script.wait_idle()
    script.collide(last_point_of_burst(0))
    script.frame(0, bits=22)
    script.frame(0, bits=22)
    script.swap()
    script.wait_idle()
    return script


def test_scrub_collision_at_end_of_burst():
    script = collision_script()
    plusargs = script.write(BUILD / "unit" / "accum" / "collision")
    out = run_tb(build_testbench(), plusargs, cwd=ROOT)
    assert " 0 collisions" not in out


def mutate(text, old, new):
    if old not in text:
        pytest.fail("mutation target not found: %s" % old)
    return text.replace(old, new)


def test_scrub_collision_without_protection_is_caught():
    folder = BUILD / "unit" / "accum" / "collision_mutant"
    folder.mkdir(parents=True, exist_ok=True)
    ram = (ROOT / "rtl" / "common" / "ecc_ram.v").read_text()
    ram = mutate(ram, "dec_corrected && !scrub_dirty && !scrub_hit", "dec_corrected")
    ram = mutate(ram, "(wb_pending && (scrub_hit || wb_write))", "(wb_pending && wb_write)")
    unit = mutate((ROOT / "rtl" / "accum" / "accum.v").read_text(),
                  ".scrub_hold(scrub_hold),", ".scrub_hold(1'b0),")
    (folder / "ecc_ram.v").write_text(ram)
    (folder / "accum.v").write_text(unit)
    sources = [s for s in unit_sources() if not s.endswith(("/ecc_ram.v", "/accum/accum.v"))]
    sources += [str(folder / "ecc_ram.v"), str(folder / "accum.v")]
    binary = build_testbench("collision_mutant_tb", sources)
    plusargs = collision_script().write(folder)
    with pytest.raises(pytest.fail.Exception, match="FAIL word"):
        run_tb(binary, plusargs, cwd=ROOT)


def test_lint_clean():
    need_tool("verilator")
    cmd = ["verilator", "--lint-only", "-Wall", "-DSYNTHESIS", "--top-module", "accum"] + unit_sources()
    result = subprocess.run(cmd, cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert result.returncode == 0 and "%Warning" not in result.stderr, result.stderr[-4000:]


@pytest.mark.slow
def test_synthesis_maps_to_the_planned_blocks():
    need_tool("yosys")
    folder = BUILD / "unit" / "accum" / "synth"
    folder.mkdir(parents=True, exist_ok=True)
    script = "read_verilog -DSYNTHESIS %s; synth_ecp5 -top accum -nowidelut; tee -o %s stat" % (
        " ".join(unit_sources()), folder / "stat.txt")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, capture_output=True,
                            text=True, timeout=1800)
    assert result.returncode == 0, result.stderr[-4000:]
    text = (folder / "stat.txt").read_text()
    total = text[text.index("design hierarchy"):]
    counts = {name: int(value) for value, name in re.findall(r"(\d+)\s+(DP16KD|MULT18X18D)\b", total)}
    assert counts == {"DP16KD": 72, "MULT18X18D": 8}, counts
