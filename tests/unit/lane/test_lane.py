import re
import subprocess
import sys

import pytest
import yaml

from conftest import BUILD, ROOT, need_tool, rtl_files, run, run_tb, verilate

sys.path.insert(0, str(ROOT / "scripts"))
import gen_lane_training_cases as answers  # noqa: E402

COMMON = ["rtl/common/tmr_reg.v", "rtl/common/tmr_copy.v"]
MODELS = ["sim/ecp5/DELAYF.v", "sim/ecp5/IDDRX1F.v", "sim/ecp5/EHXPLLL.v"]
LANE = ["rtl/lane/*.v"]

# insertion delay of the capture clock tree and per-lane skew, in ps
CASES = {
    "centred": "+insertion_ps=1500 +skew2_ps=600 +skew5_ps=-700",
    "late_clock": "+insertion_ps=3500 +skew0_ps=900 +skew6_ps=-900",
    "early_clock": "+insertion_ps=300 +skew_fco_ps=400 +skew3_ps=-500",
    "frame_slip": "+insertion_ps=5200 +skew1_ps=800",
    "wrapped": "+insertion_ps=7000 +skew4_ps=-800 +skew2_ps=700",
}
WINDOW = ["+iddr_setup_ps=150", "+iddr_hold_ps=150", "+adc_jitter_ps=100"]
TRAINING = yaml.safe_load((ROOT / "tests" / "cases" / "lane" / "training.yaml").read_text())["cases"]


@pytest.fixture(scope="module")
def lane_binary():
    sources = rtl_files("tests/unit/lane/tb_lane_rx.v", "tests/unit/lane/adc_lvds_model.v",
                        *LANE, *COMMON, *MODELS)
    return verilate("tb_lane_rx", sources, BUILD / "lane" / "tb_lane_rx",
                    extra=["--timescale", "1ps/1ps"])


@pytest.mark.parametrize("case", sorted(CASES))
def test_train_and_capture(lane_binary, case):
    out = run_tb(lane_binary, WINDOW + CASES[case].split())
    assert "latency pin to sample" in out


def test_tap_upset_needs_reload(lane_binary):
    # without the reload at the average start a flipped tap bit stays in the stream
    result = run([str(lane_binary), "+verilator+rand+reset+2", *WINDOW,
                  "+insertion_ps=3500", "+upset_lane=0", "+skip_reload"])
    out = result.stdout + result.stderr
    assert "FAIL sample stream" in out, out[-3000:]


def lint(top, sources, defines=()):
    need_tool("verilator")
    cmd = ["verilator", "--lint-only", "-Wall", "--timescale", "1ps/1ps", "--top-module", top]
    cmd += [f"-D{d}" for d in defines] + sources
    result = run(cmd, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


@pytest.mark.parametrize("top", ["lane_rx", "lane_train", "capture_buffer", "adc_capture"])
def test_lint(top):
    code, out = lint(top, rtl_files(*LANE, *COMMON, *MODELS))
    assert code == 0 and "%Warning" not in out and "%Error" not in out, out


def test_lint_catches_a_warning(tmp_path):
    bad = tmp_path / "unused_input.v"
    bad.write_text("`default_nettype none\nmodule unused_input (input wire a, output wire b);\n"
                   "    assign b = 1'b0;\nendmodule\n`default_nettype wire\n")
    code, out = lint("unused_input", [str(bad)])
    assert code != 0 and "UNUSEDSIGNAL" in out


def synth_stat(top, sources, tmp):
    need_tool("yosys")
    stat = tmp / f"{top}.stat"
    script = (f"read_verilog -DSYNTHESIS {' '.join(sources)}; "
              f"synth_ecp5 -top {top} -nowidelut; tee -q -o {stat} stat")
    result = run(["yosys", "-q", "-p", script], cwd=tmp)
    if result.returncode != 0:
        pytest.fail("yosys failed:\n" + result.stdout[-3000:] + result.stderr[-3000:])
    text = stat.read_text()
    top_section = text[text.rindex("=== design hierarchy ==="):]
    cells = {}
    for name in ("DELAYF", "IDDRX1F", "TRELLIS_FF", "LUT4", "DP16KD", "MULT18X18D"):
        found = re.findall(rf"^\s*(\d+)\s+{name}\s*$", top_section, re.M)
        cells[name] = int(found[-1]) if found else 0
    return cells


def test_synthesis(tmp_path):
    sources = rtl_files(*LANE, *COMMON)
    cells = synth_stat("adc_capture", sources, tmp_path)
    assert cells["DELAYF"] == 8 and cells["IDDRX1F"] == 8, cells
    assert cells["DP16KD"] == 0 and cells["MULT18X18D"] == 0, cells
    assert 0 < cells["LUT4"] < 1800, cells


def test_train_and_capture_icarus():
    # the same testbench and ECP5 models under Icarus, one case
    need_tool("iverilog")
    sources = rtl_files("tests/unit/lane/tb_lane_rx.v", "tests/unit/lane/adc_lvds_model.v",
                        *LANE, *COMMON, "sim/ecp5/DELAYF.v", "sim/ecp5/IDDRX1F.v")
    out_dir = BUILD / "lane" / "icarus"
    out_dir.mkdir(parents=True, exist_ok=True)
    image = out_dir / "tb_lane_rx.vvp"
    result = run(["iverilog", "-g2005", "-s", "tb_lane_rx", "-o", str(image), *sources])
    if result.returncode != 0:
        pytest.fail("iverilog failed:\n" + result.stdout + result.stderr)
    result = run(["vvp", "-n", str(image), *WINDOW, *CASES["centred"].split()])
    out = result.stdout + result.stderr
    assert result.returncode == 0 and "PASS" in out and "FAIL" not in out, out[-3000:]


def trained(binary, case):
    result = run([str(binary)] + answers.plusargs(case["args"]))
    found = answers.outcome(result.stdout + result.stderr)
    if found is None:
        pytest.fail("no training result:\n" + (result.stdout + result.stderr)[-3000:])
    return found


@pytest.mark.parametrize("case", TRAINING, ids=[f"case{k}" for k in range(len(TRAINING))])
def test_training_known_answers(lane_binary, case):
    expected = {key: case[key] for key in ("taps", "frame_slip", "error_lanes", "result")}
    assert trained(lane_binary, case) == expected


def test_known_answers_catch_a_changed_tap(lane_binary):
    case = dict(TRAINING[0])
    case["taps"] = [tap ^ 1 if lane == 3 else tap for lane, tap in enumerate(case["taps"])]
    expected = {key: case[key] for key in ("taps", "frame_slip", "error_lanes", "result")}
    assert trained(lane_binary, case) != expected
