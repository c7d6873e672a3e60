import pytest

from conftest import BUILD, ROOT, rtl_files, run_tb, verilate

TB = ROOT / "tests" / "unit" / "common" / "tb_reset_stage.v"
SOURCES = ["rtl/common/reset_stage.v", "rtl/common/reset_sync_tmr.v", "rtl/common/reset_chain.v"]


def test_reset_stage():
    binary = verilate("tb_reset_stage", [TB] + rtl_files(*SOURCES), BUILD / "unit" / "common" / "reset_stage")
    run_tb(binary)


def test_reset_stage_unvoted_copy_is_caught():
    source = (ROOT / "rtl" / "common" / "reset_stage.v").read_text()
    broken = source.replace("assign rst = (rst_p[0] & rst_p[1]) | (rst_p[0] & rst_p[2]) | (rst_p[1] & rst_p[2]);",
                            "assign rst = rst_p[0];")
    assert broken != source
    out = BUILD / "unit" / "common" / "reset_stage_mutant"
    out.mkdir(parents=True, exist_ok=True)
    mutant = out / "reset_stage.v"
    mutant.write_text(broken)
    binary = verilate("tb_reset_stage", [TB, str(mutant)] + rtl_files(*SOURCES[1:]), out)
    with pytest.raises(pytest.fail.Exception, match="asserted the voted reset"):
        run_tb(binary)
