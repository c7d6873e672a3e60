import re

from conftest import ROOT


def options(path):
    text = (ROOT / path).read_text()
    return text, re.sub(r"\\\n", " ", text)


def test_pnr_targets_the_named_device():
    _, joined = options("flow/pnr.sh")
    command = next(line for line in joined.splitlines() if line.strip().startswith("nextpnr-ecp5"))
    assert "--85k" in command.split()
    assert re.search(r"--package CABGA381\b", command)
    assert re.search(r"--speed 8\b", command)
    assert "--lpf constraints/pna.lpf" in command
    assert "--pre-place constraints/regions.py" in command


def test_pnr_has_no_allowance_options():
    text, _ = options("flow/pnr.sh")
    for forbidden in ("--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops", "--ignore-rel-clk"):
        assert forbidden not in text, forbidden


def test_synthesis_settings():
    script, _ = options("flow/synth.sh")
    assert "flow/top.f" in script
    assert "-y flow/synth.py" in script
    text, _ = options("flow/synth.py")
    assert "synth_ecp5 -top pna_top -nowidelut -run :map_ffs" in text
    assert "synth_ecp5 -top pna_top -nowidelut -run map_ffs:" in text


def test_lpf_clock_frequencies_match_the_specification():
    lpf = (ROOT / "constraints" / "pna.lpf").read_text()
    expected = {"clk_dsp": 120, "clk_dsp90": 120, "clk_eth_tx": 125, "clk_sdram": 100, "clk_ctl": 40,
                "samp_clk": 120, "adc0_dco": 120, "adc1_dco": 120, "adc2_dco": 120, "adc3_dco": 120,
                "clk25": 25, "eth_rxc": 125}
    found = {name: float(value) for name, value in
             re.findall(r'FREQUENCY (?:NET|PORT) "(\w+)" ([\d.]+) MHZ;', lpf)}
    assert found == expected
