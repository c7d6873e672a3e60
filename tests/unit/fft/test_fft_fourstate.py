import subprocess
from pathlib import Path

import pytest

from conftest import BUILD, ROOT, need_tool, rtl_files
from test_fft_unit import SOURCES

HERE = Path(__file__).parent
BENCHES = {"fft_x_tb": HERE / "fft_x_tb.v", "fft_shared_x_tb": HERE / "fft_shared_x_tb.v"}


def run_fourstate(reset_cycles, top="fft_x_tb"):
    need_tool("iverilog")
    need_tool("vvp")
    out = BUILD / "fft" / "fourstate" / top
    out.mkdir(parents=True, exist_ok=True)
    compiled = subprocess.run(["iverilog", "-g2005", "-s", top, "-o", str(out / "x.vvp"),
                               str(BENCHES[top])] + rtl_files(*SOURCES),
                              cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert compiled.returncode == 0, compiled.stderr[-3000:]
    result = subprocess.run(["vvp", "-n", str(out / "x.vvp"), f"+reset_cycles={reset_cycles}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout


@pytest.mark.parametrize("top", sorted(BENCHES))
def test_no_unknown_control_output_after_reset(top):
    code, out = run_fourstate(6, top)
    assert code == 0 and "PASS" in out and "FAIL" not in out, out[-2000:]


@pytest.mark.parametrize("top", sorted(BENCHES))
def test_fourstate_check_catches_a_missing_reset(top):
    code, out = run_fourstate(0, top)
    assert "FAIL" in out, out[-2000:]
