import re

import pytest

from conftest import BUILD, ROOT, need_tool, run, top_sources

TOP = ROOT / "tests" / "top"
INCLUDES = [ROOT / "rtl" / name for name in ("ddc", "decim", "fft", "accum")]


def sources():
    models = sorted((ROOT / "sim" / "ecp5").glob("*.v"))
    needed = [TOP / "tb_four_state.v", ROOT / "sim" / "ecp5" / "ODDRX1F.v"] + top_sources()
    missing = [str(path.relative_to(ROOT)) for path in needed if not path.exists()]
    if missing:
        pytest.fail(f"sources are missing: {missing}")
    return [needed[0]] + models + needed[2:]


def test_no_unknown_control_output():
    need_tool("iverilog")
    need_tool("vvp")
    out_dir = BUILD / "top" / "four_state"
    out_dir.mkdir(parents=True, exist_ok=True)
    image = out_dir / "tb_four_state.vvp"
    compiled = run(["iverilog", "-g2005", "-s", "tb_four_state", "-o", str(image)] +
                   [f"-I{path}" for path in INCLUDES] + [str(path) for path in sources()], cwd=ROOT, timeout=600)
    if compiled.returncode != 0:
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line]
        pytest.fail("Icarus Verilog cannot elaborate pna_top:\n" + "\n".join(errors[:40]))
    result = run(["vvp", "-n", str(image), "+pll_lock_ns=2000"], cwd=ROOT, timeout=3000)
    out = result.stdout + result.stderr
    totals = re.findall(r"^(\d+) passed, (\d+) failed$", out, re.M)
    if result.returncode != 0 or len(totals) != 1 or "PASS" not in out or "FAIL" in out:
        pytest.fail("four-state check failed:\n" + out[-6000:])
