import re

import pytest

from conftest import BUILD, ROOT, need_tool, run

COMMON = ["tmr_copy", "tmr_reg", "sync_level", "sync_chain", "sync_level_tmr", "cdc_reset_link", "cdc_handshake"]
OUT = BUILD / "unit" / "common" / "depth"


def depths(name, top, sources, params=(), outputs=()):
    """LUT levels of the longest register-to-register path and of the cone of each output."""
    need_tool("yosys")
    OUT.mkdir(parents=True, exist_ok=True)
    log = OUT / f"{name}.log"
    log.unlink(missing_ok=True)
    steps = [f"read_verilog -DSYNTHESIS {' '.join(str(s) for s in sources)}"]
    steps += [f"chparam -set {key} {value} {top}" for key, value in params]
    # the copies are kept apart as in the netlist, so that the voters stay in the paths
    steps += [f"hierarchy -top {top}", "proc",
              "setattr -set keep 1 *tmr_copy*/t:$dff *tmr_copy*/t:$sdff *sync_level*/t:$dff",
              "setattr -mod -unset keep_hierarchy *", f"synth_ecp5 -nowidelut -top {top}",
              "read_verilog -lib +/ecp5/cells_bb.v", "delete t:TRELLIS_FF",
              f"tee -q -a {log} ltp -noff"]
    for port in outputs:
        steps += [f"tee -q -a {log} log output {port}", f"tee -q -a {log} ltp -noff w:{port} %ci*"]
    result = run(["yosys", "-q", "-p", "; ".join(steps)], cwd=ROOT)
    if result.returncode != 0 or not log.exists():
        pytest.fail("yosys failed:\n" + result.stderr[-3000:])
    text = log.read_text()
    found = re.findall(rf"Longest topological path in {top} \(length=(\d+)\)", text)
    named = re.findall(r"^output (\S+)$", text, re.M)
    if len(found) != 1 + len(outputs) or named != list(outputs):
        pytest.fail(f"ltp report of {top} not understood:\n" + text[-3000:])
    levels = [int(n) for n in found]
    return levels[0], dict(zip(outputs, levels[1:]))


def handshake(width, source=None):
    files = [ROOT / "rtl" / "common" / f"{name}.v" for name in COMMON]
    if source is not None:
        files[-1] = source
    name = f"cdc_handshake_{width}" + ("_mutant" if source is not None else "")
    return depths(name, "cdc_handshake", files, [("WIDTH", width)],
                  ("dst_valid", "dst_data", "src_ready", "src_busy"))


@pytest.mark.parametrize("width", [32, 56])
def test_handshake_outputs_are_registered(width):
    longest, outputs = handshake(width)
    assert longest <= 3, f"{longest} LUT levels between registers of the crossing"
    assert all(levels <= 1 for levels in outputs.values()), outputs


def test_combinational_output_is_caught():
    source = (ROOT / "rtl" / "common" / "cdc_handshake.v").read_text()
    broken = source.replace(".en(1'b1), .d(arrived), .q(dst_valid));", ".en(1'b1), .d(arrived), .q());\n"
                            "    assign dst_valid = arrived;")
    assert broken != source
    OUT.mkdir(parents=True, exist_ok=True)
    mutant = OUT / "cdc_handshake_mutant.v"
    mutant.write_text(broken)
    _, outputs = handshake(32, mutant)
    assert outputs["dst_valid"] > 1, outputs


def test_shadow_loads_from_a_registered_decode():
    files = [ROOT / "rtl" / "common" / "tmr_copy.v", ROOT / "rtl" / "common" / "tmr_reg.v",
             ROOT / "rtl" / "ctl" / "dsp_shadow.v"]
    longest, outputs = depths("dsp_shadow", "dsp_shadow", files, outputs=("cmd_swap", "ratio_n"))
    assert longest <= 3, f"{longest} LUT levels in dsp_shadow"
    assert all(levels <= 1 for levels in outputs.values()), outputs


def test_unregistered_command_is_caught():
    source = (ROOT / "rtl" / "ctl" / "dsp_shadow.v").read_text()
    broken = re.sub(r"assign cmd_swap = load\[(\d+)\];", r"assign cmd_swap = decode[\1];", source)
    assert broken != source
    OUT.mkdir(parents=True, exist_ok=True)
    mutant = OUT / "dsp_shadow_mutant.v"
    mutant.write_text(broken)
    files = [ROOT / "rtl" / "common" / "tmr_copy.v", ROOT / "rtl" / "common" / "tmr_reg.v", mutant]
    _, outputs = depths("dsp_shadow_mutant", "dsp_shadow", files, outputs=("cmd_swap",))
    assert outputs["cmd_swap"] > 1, outputs
