import subprocess
import sys

import pytest

from conftest import BUILD, ROOT, need_tool, rtl_files, run

CHECK = ROOT / "tests" / "unit" / "lane" / "logic_depth.py"
SOURCES = ["rtl/lane/adc_capture.v", "rtl/lane/lane_rx.v", "rtl/lane/lane_train.v",
           "rtl/lane/capture_buffer.v", "rtl/lane/capture_sample_ff.v",
           "rtl/common/tmr_reg.v", "rtl/common/tmr_copy.v"]

# a protected shift register fed by the parity of all its bits and a compare
DEEP = """`default_nettype none
module deep_counter (input wire clk, input wire [2:0] rst_p, output wire hit);
    wire [63:0] count;
    tmr_reg #(.WIDTH(64)) count_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d(count == 64'h0123456789ABCDEF ? 64'd0 : {count[62:0], ~^count}), .q(count));
    assign hit = count[63];
endmodule
`default_nettype wire
"""


def flat_netlist(top, sources, out, params=()):
    need_tool("yosys")
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / f"{top}.json"
    chparam = "".join(f"chparam -set {name} {value} {top}; " for name, value in params)
    script = (f"read_verilog -DSYNTHESIS {' '.join(str(s) for s in sources)}; {chparam}"
              f"synth_ecp5 -top {top} -nowidelut; setattr -mod -unset keep_hierarchy; "
              f"flatten; opt_clean; write_json {netlist}")
    result = run(["yosys", "-q", "-p", script], cwd=out)
    if result.returncode != 0:
        pytest.fail("yosys failed:\n" + result.stdout[-3000:] + result.stderr[-3000:])
    return netlist


def depth(netlist, top, *extra):
    return subprocess.run([sys.executable, str(CHECK), str(netlist), "--top", top, *extra],
                          capture_output=True, text=True)


def test_capture_logic_depth():
    # at most 4 LUT levels where a path starts or ends at a protected copy, 6 elsewhere
    netlist = flat_netlist("adc_capture", rtl_files(*SOURCES), BUILD / "lane" / "depth",
                           params=[("IO_PRIMITIVES", 0)])
    result = depth(netlist, "adc_capture", "--histogram")
    assert result.returncode == 0 and "0 endpoints over the limits" in result.stdout, \
        result.stdout[-4000:] + result.stderr


def test_depth_check_catches_a_deep_path(tmp_path):
    source = tmp_path / "deep_counter.v"
    source.write_text(DEEP)
    netlist = flat_netlist("deep_counter", [source, *rtl_files(*SOURCES[-2:])], tmp_path)
    result = depth(netlist, "deep_counter")
    assert result.returncode == 1 and "count_reg.copy" in result.stdout, result.stdout + result.stderr


def test_depth_check_needs_a_flat_netlist(tmp_path):
    source = tmp_path / "deep_counter.v"
    source.write_text(DEEP)
    need_tool("yosys")
    netlist = tmp_path / "hierarchy.json"
    script = (f"read_verilog {source} {' '.join(rtl_files(*SOURCES[-2:]))}; "
              f"synth_ecp5 -top deep_counter -nowidelut; write_json {netlist}")
    assert run(["yosys", "-q", "-p", script], cwd=tmp_path).returncode == 0
    result = depth(netlist, "deep_counter")
    assert result.returncode == 2 and "flatten" in result.stderr, result.stdout + result.stderr
