import pytest

from conftest import BUILD, ROOT, rtl_files, run_tb, verilate

TB = ROOT / "tests" / "unit" / "ctl" / "tb_event_links.v"
LINK = ROOT / "rtl" / "ctl" / "align_event_link.v"


def build(name, link):
    sources = [TB, link] + rtl_files("rtl/common/*.v", "rtl/ctl/clear_link.v", "rtl/top/event_counters.v")
    return verilate("tb_event_links", sources, BUILD / "unit" / "ctl" / name)


def test_event_links():
    out = run_tb(build("event_links", LINK))
    print("\n".join(line for line in out.splitlines() if "events" in line))


def test_event_link_without_edge_detection_is_caught():
    source = LINK.read_text()
    broken = source.replace("aligned & ~aligned_last & mismatch", "aligned & mismatch")
    assert broken != source
    out = BUILD / "unit" / "ctl" / "event_links_mutant"
    out.mkdir(parents=True, exist_ok=True)
    (out / "align_event_link.v").write_text(broken)
    with pytest.raises(pytest.fail.Exception, match="mismatch"):
        run_tb(build("event_links_mutant", out / "align_event_link.v"))
