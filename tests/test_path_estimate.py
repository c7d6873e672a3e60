import json
import subprocess
import sys

from conftest import BUILD, ROOT

SCRIPT = ROOT / "scripts" / "path_estimate.py"
OUT = BUILD / "path_estimate"


def flop(name, clock, d, q, where):
    return name, {
        "type": "TRELLIS_FF",
        "attributes": {"NEXTPNR_BEL": f"X{where[0]}/Y{where[1]}/SLICEA.FF0"},
        "parameters": {"CLKMUX": "CLK"},
        "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
        "connections": {"CLK": [clock], "DI": [d], "Q": [q]},
    }


def lut(name, a, f, where):
    return name, {
        "type": "TRELLIS_COMB",
        "attributes": {"NEXTPNR_BEL": f"X{where[0]}/Y{where[1]}/SLICEA.K0"},
        "parameters": {"MODE": "LOGIC"},
        "port_directions": {"A": "input", "F": "output"},
        "connections": {"A": [a], "F": [f]},
    }


def write(name, cells, nets):
    OUT.mkdir(parents=True, exist_ok=True)
    design = {"modules": {"top": {
        "attributes": {"top": "1"},
        "cells": dict(cells),
        "netnames": {net: {"bits": [bit]} for net, bit in nets.items()},
    }}}
    path = OUT / f"{name}.json"
    path.write_text(json.dumps(design))
    return path


def estimate(path, *args):
    return subprocess.run([sys.executable, str(SCRIPT), str(path), *args],
                          capture_output=True, text=True, timeout=60)


def test_far_lut_between_two_flops():
    # clk-to-q 0.45, wire 0.25 + 10 tiles, lut 0.30, wire back 0.25 + 10 tiles, setup 0.10
    cells = [flop("first", 2, 5, 3, (2, 2)), lut("far", 3, 4, (12, 2)), flop("second", 2, 4, 5, (2, 2))]
    path = write("far", cells, {"clk": 2, "q": 3, "f": 4, "back": 5})
    result = estimate(path, "--paths", "1")
    assert result.returncode == 0, result.stderr
    assert "clk: worst 3.35 ns" in result.stdout
    assert "far.A (12, 2) wire 1.25" in result.stdout


def test_unplaced_netlist_fails():
    cells = [flop("first", 2, 5, 3, (2, 2)), lut("far", 3, 4, (12, 2)), flop("second", 2, 4, 5, (2, 2))]
    del cells[1][1]["attributes"]["NEXTPNR_BEL"]
    path = write("unplaced", cells, {"clk": 2, "q": 3, "f": 4, "back": 5})
    result = estimate(path)
    assert result.returncode != 0
    assert "not a placed netlist" in result.stderr


def test_combinational_loop_fails():
    cells = [lut("one", 4, 3, (2, 2)), lut("two", 3, 4, (3, 2)), flop("held", 2, 4, 5, (2, 2))]
    path = write("loop", cells, {"clk": 2, "a": 3, "b": 4, "q": 5})
    result = estimate(path)
    assert result.returncode != 0
    assert "loops" in result.stderr


def test_over_count():
    cells = [flop("first", 2, 5, 3, (2, 2)), lut("far", 3, 4, (12, 2)), flop("second", 2, 4, 5, (2, 2))]
    path = write("count", cells, {"clk": 2, "q": 3, "f": 4, "back": 5})
    result = estimate(path, "--over", "3.0", "--depth", "1")
    assert result.returncode == 0, result.stderr
    assert "1 endpoints over 3.00 ns" in result.stdout


def test_period_from_lpf():
    cells = [flop("first", 2, 5, 3, (2, 2)), lut("far", 3, 4, (12, 2)), flop("second", 2, 4, 5, (2, 2))]
    path = write("lpf", cells, {"clk": 2, "q": 3, "f": 4, "back": 5})
    lpf = OUT / "clock.lpf"
    lpf.write_text('FREQUENCY NET "clk" 400 MHZ;\n')
    result = estimate(path, "--lpf", str(lpf))
    assert result.returncode == 0, result.stderr
    assert "1 endpoints over 2.50 ns" in result.stdout
    lpf.write_text('FREQUENCY NET "other" 400 MHZ;\n')
    result = estimate(path, "--lpf", str(lpf))
    assert "no FREQUENCY for clk" in result.stdout
    lpf.write_text("\n")
    result = estimate(path, "--lpf", str(lpf))
    assert result.returncode != 0
