import pytest

from conftest import BUILD, ROOT, rtl_files, run_tb, verilate

TB = ROOT / "tests" / "unit" / "common" / "tb_cdc_handshake.v"


@pytest.mark.parametrize("src_half,dst_half", [(12.5, 4.1667), (4.1667, 12.5), (4.0, 4.1667)])
def test_cdc_handshake(src_half, dst_half):
    name = f"cdc_handshake_{src_half}_{dst_half}".replace(".", "p")
    binary = verilate("tb_cdc_handshake", [TB] + rtl_files("rtl/common/*.v"), BUILD / "unit" / "common" / name,
                      params=[f"SRC_HALF={src_half}", f"DST_HALF={dst_half}"])
    out = run_tb(binary)
    print(out.splitlines()[0])


def test_cdc_handshake_replay_is_caught():
    source = (ROOT / "rtl" / "common" / "cdc_handshake.v").read_text()
    broken = source.replace("wire arrived = ~dst_busy & ", "wire arrived = ")
    assert broken != source
    out = BUILD / "unit" / "common" / "cdc_handshake_mutant"
    out.mkdir(parents=True, exist_ok=True)
    mutant = out / "cdc_handshake.v"
    mutant.write_text(broken)
    others = [f for f in rtl_files("rtl/common/*.v") if not f.endswith("/cdc_handshake.v")]
    binary = verilate("tb_cdc_handshake", [TB] + others + [str(mutant)], out)
    with pytest.raises(pytest.fail.Exception, match="repeated|never sent|created"):
        run_tb(binary)
