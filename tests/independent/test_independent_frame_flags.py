import os
import sys
from pathlib import Path

import pytest

from conftest import BUILD, rtl_files, run_tb, verilate

sys.path.insert(0, str(Path(__file__).parent))
import frame_flags_reference as reference  # noqa: E402

WORKER = os.environ.get("PYTEST_XDIST_WORKER", "main")
OUT = BUILD / "independent" / "frame_flags"


def write_events(name, timeline, busy_late=False, corrupt=None):
    expected = reference.expected_flags(timeline, busy_late)
    if corrupt:
        corrupt(expected)
    path = OUT / name / "events.txt"
    path.parent.mkdir(parents=True, exist_ok=True)
    timeline.write(path, expected)
    return expected, [f"+events={path}"]


@pytest.fixture(scope="module")
def binary():
    sources = rtl_files("tests/independent/tb_frame_flags.v", "rtl/top/frame_flags.v")
    return verilate("tb_frame_flags", sources, OUT / f"tb_{WORKER}")


def test_reference_rules():
    # a flag that rises after frame_done does not reach the frame
    assert list(reference.expected_flags(reference.edge_timeline(0)).values()) == [1]
    assert list(reference.expected_flags(reference.edge_timeline(1)).values()) == [0]
    assert list(reference.expected_flags(reference.edge_timeline(-1)).values()) == [1]


def test_random_timeline_content():
    timeline = reference.random_timeline(1)
    expected = reference.expected_flags(timeline)
    values = list(expected.values())
    assert values.count(1) > 20 and values.count(0) > 20 and values.count(-1) > 0
    starts = sorted(timeline.burst)
    resets = [c for c, v in timeline.reset.items() if v]
    spacing = [b - a for a, b in zip(starts, starts[1:]) if not any(a < r <= b for r in resets)]
    assert min(spacing) == reference.BURST_SPACING
    assert sum(b - a < reference.FIRST_BIN for a, b in zip(starts, starts[1:])) > 20

    # frames whose band saturates after frame_done, before the burst or before the first bin
    def level(cycle):
        return timeline.saturated[max(c for c in timeline.saturated if c <= cycle)]

    late = in_flight = 0
    for start in starts:
        band = timeline.burst[start][1]
        done = max(c for c in timeline.done if c < start and timeline.done[c] >> band & 1)
        flag_at = [(level(c) >> band | level(c) >> (band + 4)) & 1 for c in (done, start, start + reference.FIRST_BIN)]
        late += flag_at[0] == 0 and flag_at[1] == 1
        in_flight += flag_at[1] == 0 and flag_at[2] == 1
    assert late >= 3 and in_flight >= 3


@pytest.mark.parametrize("seed", [1, 2, 3, 4])
def test_frame_flags_random(binary, seed):
    expected, args = write_events(f"random_{seed}", reference.random_timeline(seed))
    out = run_tb(binary, args)
    assert " 0 errors" in out


@pytest.mark.parametrize("offset", [-3, -1, 0, 1, 3])
def test_frame_flags_flag_at_frame_done(binary, offset):
    run_tb(binary, write_events(f"edge_{offset}", reference.edge_timeline(offset))[1])


def test_frame_flags_busy_after_burst_start(binary):
    timeline = reference.random_timeline(5, busy_late=True)
    run_tb(binary, write_events("busy_late", timeline, busy_late=True)[1])


def flip_first(expected):
    cycle = next(c for c, v in sorted(expected.items()) if v == 1)
    expected[cycle] = 0


def flip_clear(expected):
    cycle = next(c for c, v in sorted(expected.items()) if v == 0)
    expected[cycle] = 1


@pytest.mark.parametrize("corrupt", [flip_first, flip_clear])
def test_frame_flags_fails_on_bad_input(binary, corrupt):
    with pytest.raises(pytest.fail.Exception):
        run_tb(binary, write_events(f"bad_{corrupt.__name__}", reference.random_timeline(1), corrupt=corrupt)[1])


def test_frame_flags_fails_on_late_flag(binary):
    # the flag taken at the first bin instead of at frame_done must fail
    timeline = reference.edge_timeline(1)
    expected, args = write_events("late_flag", timeline, corrupt=lambda e: e.update({k: 1 for k in e}))
    with pytest.raises(pytest.fail.Exception):
        run_tb(binary, args)
