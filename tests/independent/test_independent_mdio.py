import os
import sys
from pathlib import Path

import pytest

from conftest import BUILD, rtl_files, run_tb, verilate

sys.path.insert(0, str(Path(__file__).parent))
import mdio_reference as reference  # noqa: E402

WORKER = os.environ.get("PYTEST_XDIST_WORKER", "main")
OUT = BUILD / "independent" / "mdio"


def write_case(name, seed, address, count=40, cuts=6, corrupt=None):
    rows, reports, _ = reference.commands(seed, address, count, cuts)
    if corrupt:
        corrupt(rows, reports)
    folder = OUT / name
    folder.mkdir(parents=True, exist_ok=True)
    commands = folder / "commands.txt"
    frames = folder / "frames.txt"
    commands.write_text("".join(
        f"{r['word']:07x} {r['gap']} {r['cut']} {r['wait']} {r['hold']} {r['data']} {r['no_answer']}\n"
        for r in rows))
    frames.write_text("".join(f"{preamble} {bits:08x}\n" for preamble, bits in reports))
    return [f"+commands={commands}", f"+frames={frames}", f"+address={address}"]


@pytest.fixture(scope="module")
def binary():
    sources = rtl_files("tests/independent/tb_mdio.v", "rtl/ctl/mdio_master.v", "rtl/common/tmr_reg.v",
                        "rtl/common/tmr_copy.v", "rtl/common/sync_*.v")
    return verilate("tb_mdio", sources, OUT / f"tb_{WORKER}")


def test_reference_frame():
    bits = reference.master_bits(reference.command_word(0, 5, 3, 0xA5C3))
    assert bits[0] is None and bits[1:64] == [1] * 63
    assert bits[64:80] == [0, 1, 0, 1, 0, 0, 1, 0, 1, 0, 0, 0, 1, 1, 1, 0]
    assert reference.master_bits(reference.command_word(1, 5, 3))[78:] == [None] * 18

    phy = reference.Phy(5)
    levels = reference.run_frame(phy, reference.command_word(1, 5, 3))
    assert reference.status_after(levels, reference.command_word(1, 5, 3)) == (reference.register_reset(3), 0)
    levels = reference.run_frame(phy, reference.command_word(1, 6, 3))
    assert reference.status_after(levels, reference.command_word(1, 6, 3)) == (0xFFFF, 1)
    assert [p for p, _ in phy.reports] == [64, 64]


def test_reference_cut_write():
    # a write cut after data bit 8 stores ones in the rest, and the next
    # preamble keeps 64 - 7 ones
    phy = reference.Phy(5)
    reference.run_frame(phy, reference.command_word(0, 5, 9, 0x0000), 88)
    reference.run_frame(phy, reference.command_word(1, 5, 9))
    assert phy.registers[9] == 0x007F
    assert [p for p, _ in phy.reports] == [64, 57]


@pytest.mark.parametrize("delay_ps", [1000, 100000, 200000, 299000])
@pytest.mark.parametrize("address", [5, 0, 31])
def test_mdio_frames(binary, address, delay_ps):
    args = write_case(f"frames_{address}_{delay_ps}", seed=address * 7 + delay_ps // 1000, address=address)
    out = run_tb(binary, args + [f"+delay_ps={delay_ps}"])
    assert " 0 errors" in out


@pytest.mark.xfail(strict=True, reason="known issue: a read cut by a control reset after the PHY took its "
                   "address leaves the PHY driving into the next frame's preamble")
@pytest.mark.parametrize("last_bit", [77, 80])
def test_mdio_read_cut_after_address(binary, last_bit):
    phy = reference.Phy(5)
    fights = []
    reference.run_frame(phy, reference.command_word(1, 5, 3), last_bit)
    reference.run_frame(phy, reference.command_word(0, 5, 4, 0x5555), fights=fights)
    levels = reference.run_frame(phy, reference.command_word(1, 5, 4))
    assert fights == list(range(1, 96 - last_bit - 1))
    assert reference.status_after(levels, reference.command_word(1, 5, 4)) == (0x5555, 0)
    rows = [dict(word=reference.command_word(1, 5, 3), gap=5, cut=last_bit, wait=3, hold=2, data=-1, no_answer=-1),
            dict(word=reference.command_word(0, 5, 4, 0x5555), gap=0, cut=-1, wait=0, hold=0, data=0x5555,
                 no_answer=-1),
            dict(word=reference.command_word(1, 5, 4), gap=3, cut=-1, wait=0, hold=0, data=0x5555, no_answer=0)]
    folder = OUT / f"read_cut_{last_bit}"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "commands.txt").write_text("".join(
        f"{r['word']:07x} {r['gap']} {r['cut']} {r['wait']} {r['hold']} {r['data']} {r['no_answer']}\n"
        for r in rows))
    (folder / "frames.txt").write_text("".join(f"{p} {b:08x}\n" for p, b in phy.reports))
    run_tb(binary, [f"+commands={folder / 'commands.txt'}", f"+frames={folder / 'frames.txt'}", "+address=5",
                    "+delay_ps=100000"])


def test_mdio_sample_point_early_edge(binary):
    # read bits that change 55 ns before the rising edge are taken
    run_tb(binary, write_case("sample_345", 11, 5) + ["+delay_ps=345000"])


def test_mdio_fails_on_late_phy(binary):
    # read bits that change 45 ns before the rising edge are not
    with pytest.raises(pytest.fail.Exception):
        run_tb(binary, write_case("sample_355", 11, 5) + ["+delay_ps=355000"])


def flip_status(rows, reports):
    row = next(r for r in rows if r["cut"] < 0 and r["no_answer"] == 0)
    row["data"] ^= 0x0100


def flip_frame(rows, reports):
    preamble, bits = reports[5]
    reports[5] = (preamble, bits ^ (1 << 20))


def short_preamble(rows, reports):
    preamble, bits = reports[3]
    reports[3] = (preamble - 32, bits)


def drop_answer(rows, reports):
    row = next(r for r in rows if r["cut"] < 0 and r["no_answer"] == 0)
    row["no_answer"] = 1


@pytest.mark.parametrize("corrupt", [flip_status, flip_frame, short_preamble, drop_answer])
def test_mdio_fails_on_bad_input(binary, corrupt):
    args = write_case(f"bad_{corrupt.__name__}", 3, 5, count=16, cuts=1, corrupt=corrupt)
    with pytest.raises(pytest.fail.Exception):
        run_tb(binary, args + ["+delay_ps=100000"])


def test_mdio_fails_without_files(binary):
    with pytest.raises(pytest.fail.Exception):
        run_tb(binary, ["+commands=/nonexistent", "+frames=/nonexistent"])


def test_mdio_fails_on_late_drive(binary):
    with pytest.raises(pytest.fail.Exception):
        run_tb(binary, write_case("late_drive", 3, 5, count=8, cuts=0) + ["+delay_ps=100000", "+late_drive=1"])


@pytest.fixture(scope="module")
def registers_binary():
    sources = rtl_files("tests/independent/tb_mdio_registers.v", "rtl/common/*.v", "rtl/ctl/*.v")
    return verilate("tb_mdio_registers", sources, OUT / f"registers_{WORKER}")


def test_mdio_registers(registers_binary):
    out = run_tb(registers_binary)
    assert " 0 errors" in out


def test_mdio_registers_fail_on_bad_input(registers_binary):
    with pytest.raises(pytest.fail.Exception):
        run_tb(registers_binary, ["+answer=c3a4"])
