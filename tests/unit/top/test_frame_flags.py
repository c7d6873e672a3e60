import subprocess

from conftest import BUILD, ROOT, rtl_files, run_tb, verilate

SOURCE = "rtl/top/frame_flags.v"


def build(name, sources):
    tb = ROOT / "tests" / "unit" / "top" / "tb_frame_flags.v"
    return verilate("tb_frame_flags", [str(tb)] + sources, BUILD / "frame_flags" / name)


def test_frame_flags():
    out = run_tb(build("design", rtl_files(SOURCE)))
    assert "9 checks, 0 failed" in out


def mutant_output(tmp_path, old, new):
    source = (ROOT / SOURCE).read_text()
    broken = source.replace(old, new)
    assert broken != source
    mutant = tmp_path / "frame_flags.v"
    mutant.write_text(broken)
    result = subprocess.run([str(build(tmp_path.name, [str(mutant)]))], capture_output=True, text=True,
                            timeout=300)
    return result.stdout


def test_flag_taken_at_the_burst_is_caught(tmp_path):
    # the band flag read when the burst starts also covers samples after the frame
    out = mutant_output(tmp_path, "queue <= {queue[0], at_done[burst_band]};",
                        "queue <= {queue[0], band_saturated[burst_band] | band_saturated[4 + burst_band]};")
    assert "FAIL band 3 saturated after completion" in out


def test_count_without_idle_restart_is_caught(tmp_path):
    out = mutant_output(tmp_path, "if (rst || (!transform_busy && !burst_start))", "if (rst)")
    assert "FAIL clean band 2 frame after an idle transform" in out
