import pytest

from conftest import BUILD, ROOT, rtl_files, run_tb, verilate

TB = ROOT / "tests" / "unit" / "common" / "tb_async_fifo.v"


@pytest.mark.parametrize("wr_half,rd_half", [(4.1667, 5.0), (5.0, 4.0), (4.0, 12.5)])
def test_async_fifo(wr_half, rd_half):
    name = f"async_fifo_{wr_half}_{rd_half}".replace(".", "p")
    binary = verilate("tb_async_fifo", [TB] + rtl_files("rtl/common/*.v"), BUILD / "unit" / "common" / name,
                      params=[f"WR_HALF={wr_half}", f"RD_HALF={rd_half}"])
    print(run_tb(binary).splitlines()[0])


def test_async_fifo_unsynchronized_reset_is_caught():
    source = (ROOT / "rtl" / "common" / "async_fifo.v").read_text()
    broken = source.replace(".d(rd_busy_late | (rd_accept ?", ".d((rd_accept ?")
    assert broken != source
    out = BUILD / "unit" / "common" / "async_fifo_mutant"
    out.mkdir(parents=True, exist_ok=True)
    mutant = out / "async_fifo.v"
    mutant.write_text(broken)
    others = [f for f in rtl_files("rtl/common/*.v") if not f.endswith("/async_fifo.v")]
    binary = verilate("tb_async_fifo", [TB] + others + [str(mutant)], out)
    with pytest.raises(pytest.fail.Exception):
        run_tb(binary)
