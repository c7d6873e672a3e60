import pytest

from conftest import BUILD, ROOT, rtl_files, run_tb, verilate

TB = ROOT / "tests" / "unit" / "ctl" / "tb_mdio_master.v"
SOURCE = ROOT / "rtl" / "ctl" / "mdio_master.v"


def build(name, master):
    sources = [TB, master] + rtl_files("rtl/common/tmr_reg.v", "rtl/common/tmr_copy.v",
                                       "rtl/common/sync_level_tmr.v", "rtl/common/sync_chain.v",
                                       "rtl/common/sync_level.v", "rtl/common/reset_sync_tmr.v",
                                       "rtl/common/reset_chain.v")
    return verilate("tb_mdio_master", sources, BUILD / "unit" / "ctl" / name)


def test_mdio_master_against_phy_model():
    out = run_tb(build("mdio_master", SOURCE))
    print("\n".join(line for line in out.splitlines() if "frames" in line))


@pytest.mark.parametrize("name, original, broken, message", [
    ("opcode", "read_request ? 2'b10 : 2'b01, word[25:21]", "read_request ? 2'b01 : 2'b10, word[25:21]",
     "line bit differs"),
    ("sample", "if (phase == 4'd7 && count >= FRAME)", "if (phase == 4'd12 && count >= FRAME)", "read data"),
])
def test_broken_mdio_master_is_caught(name, original, broken, message):
    source = SOURCE.read_text()
    mutant = source.replace(original, broken)
    assert mutant != source
    out = BUILD / "unit" / "ctl" / f"mdio_mutant_{name}"
    out.mkdir(parents=True, exist_ok=True)
    (out / "mdio_master.v").write_text(mutant)
    binary = build(f"mdio_mutant_{name}", out / "mdio_master.v")
    with pytest.raises(pytest.fail.Exception, match=message):
        run_tb(binary)
