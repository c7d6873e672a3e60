import json
import subprocess
import sys

import pytest

from conftest import BUILD, ROOT, need_tool, run

SCRIPT = ROOT / "scripts" / "control_sets.py"
OUT = BUILD / "control_sets"

SAMPLE = """
module control_sample (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  clear,
    input  wire        en,
    input  wire [15:0] d,
    output reg  [15:0] shared,
    output reg  [3:0]  single
);
    integer i;

    always @(posedge clk)
        if (rst)
            shared <= 16'd0;
        else if (en)
            shared <= d;

    always @(posedge clk)
        for (i = 0; i < 4; i = i + 1)
            if (clear[i])
                single[i] <= 1'b0;
            else
                single[i] <= d[i] ^ single[i];
endmodule
"""


@pytest.fixture(scope="module")
def netlist():
    need_tool("yosys")
    OUT.mkdir(parents=True, exist_ok=True)
    source = OUT / "control_sample.v"
    source.write_text(SAMPLE)
    path = OUT / "control_sample.json"
    result = run(["yosys", "-q", "-p", f"read_verilog {source}; synth_ecp5 -top control_sample -nowidelut -json {path}"])
    assert result.returncode == 0, result.stderr
    return path


def report(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], cwd=ROOT,
                          capture_output=True, text=True, timeout=600)


def figure(text, label):
    line = next(line for line in text.splitlines() if line.startswith(label))
    return int(line[len(label):].split()[0])


def test_each_reset_net_takes_a_tile(netlist):
    result = report(netlist)
    assert result.returncode == 0, result.stdout + result.stderr
    # one 16-bit group behind rst, four single flip-flops each with a clear of its own
    assert figure(result.stdout, "flip-flops") == 20
    assert figure(result.stdout, "clock/LSR sets ") == 5
    assert figure(result.stdout, "tiles at full packing") == 3
    assert figure(result.stdout, "tiles with the control sets") == 6


def test_limit_fails_when_the_sets_need_too_many_tiles(netlist):
    result = report(netlist, "--limit", "0.0001")
    assert result.returncode == 1
    assert "above" in result.stdout


def test_netlist_without_flip_flops_fails(tmp_path):
    empty = tmp_path / "empty.json"
    empty.write_text(json.dumps({"modules": {"top": {"attributes": {"top": "1"}, "ports": {}, "cells": {}, "netnames": {}}}}))
    result = report(empty)
    assert result.returncode != 0
    assert "no TRELLIS_FF" in result.stdout + result.stderr


def test_netlist_without_top_fails(tmp_path):
    broken = tmp_path / "broken.json"
    broken.write_text(json.dumps({"modules": {}}))
    result = report(broken)
    assert result.returncode != 0
