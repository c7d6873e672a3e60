import pytest

from conftest import BUILD, rtl_files, run_tb, verilate

OUT = BUILD / "independent" / "capture"
PERIOD = 8320
PHASES = [PERIOD * (2 * k + 1) // 16 for k in range(8)]


def expectation(theta, rotate, stored=None):
    quadrant = theta // (PERIOD // 4)
    measured = 1 if quadrant in (rotate, (rotate - 1) % 4) else 0
    used = measured if stored is None else stored
    n = 4 if (used == 0 and theta > 0) or (used == 1 and theta > PERIOD // 2) else 3
    return quadrant, measured, n


def plusargs(theta, rotate, stored=None, slip=0, n=None, extra=()):
    quadrant, measured, expected_n = expectation(theta, rotate, stored)
    args = [f"+theta_ps={theta}", f"+rotate={rotate}", f"+expect_quadrant={quadrant}",
            f"+expect_edge={measured}", f"+expect_n={expected_n if n is None else n}", f"+slip={slip}"]
    if stored is not None:
        args.append(f"+stored_edge={stored}")
    return args + list(extra)


@pytest.fixture(scope="module")
def binary():
    sources = rtl_files("tests/independent/tb_capture.v", "rtl/lane/*.v", "rtl/common/tmr_reg.v",
                        "rtl/common/tmr_copy.v", "sim/ecp5/DELAYF.v", "sim/ecp5/IDDRX1F.v")
    return verilate("tb_capture", sources, OUT / "tb", extra=["--timescale", "1ps/1ps"])


def test_expectation_rule():
    # falling edge in quadrants r and r - 1, latency 5 + N from the reference edge
    assert [expectation(t, 0)[1:] for t in PHASES] == [
        (1, 3), (1, 3), (0, 4), (0, 4), (0, 4), (0, 4), (1, 4), (1, 4)]
    assert [expectation(t, 1)[1] for t in PHASES] == [1, 1, 1, 1, 0, 0, 0, 0]


@pytest.mark.parametrize("rotate", range(4))
@pytest.mark.parametrize("theta", PHASES)
def test_capture_phase(binary, theta, rotate):
    out = run_tb(binary, plusargs(theta, rotate))
    assert " 0 errors" in out


@pytest.mark.parametrize("theta, stored", [(1560, 0), (3640, 1), (6760, 0), (7800, 0)])
def test_capture_stored_edge(binary, theta, stored):
    run_tb(binary, plusargs(theta, 0, stored=stored))


@pytest.mark.parametrize("theta", [520, 3640, 5720, 7800])
def test_capture_frame_slip(binary, theta):
    run_tb(binary, plusargs(theta, 0, slip=1))


def test_capture_loads(binary):
    run_tb(binary, plusargs(1560, 0, extra=["+check_loads"]))


def test_capture_loads_zero_taps(binary):
    run_tb(binary, plusargs(5720, 0, extra=["+check_loads", "+taps_zero"]))


@pytest.mark.parametrize("change", [
    ["+swap_lanes"],
    ["+wrong_slip"],
    ["+expect_n=5"],
    ["+expect_quadrant=2"],
])
def test_capture_fails_on_bad_input(binary, change):
    names = {c.split("=")[0] for c in change}
    args = [a for a in plusargs(1560, 0) if a.split("=")[0] not in names] + change
    with pytest.raises(pytest.fail.Exception):
        run_tb(binary, args)
