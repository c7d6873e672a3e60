import random
import re
import zlib
from itertools import combinations

import pytest

from conftest import BUILD, ROOT, rtl_files, run_tb, verilate
from pna import secded

COMMON = "rtl/common/*.v"
TB = ROOT / "tests" / "unit" / "common" / "tb_ecc_ram.v"


def write_vectors(path, data_width, seed):
    rng = random.Random(seed)
    n = secded.code_width(data_width)
    mask = (1 << data_width) - 1
    data = [0, mask] + [rng.getrandbits(data_width) for _ in range(62)]
    flips = [(b,) for b in range(n)] + list(combinations(range(n), 2))
    flips += [tuple(rng.sample(range(n), 3)) for _ in range(64)]
    with open(path, "w") as f:
        f.write(f"{len(data)}\n")
        for d in data:
            f.write(f"{d:x} {secded.encode(d, data_width):x}\n")
        f.write(f"{len(flips)}\n")
        for bits in flips:
            word = secded.encode(rng.getrandbits(data_width), data_width)
            for b in bits:
                word ^= 1 << b
            value, corrected, uncorrectable = secded.decode(word, data_width)
            f.write(f"{word:x} {value:x} {int(corrected)} {int(uncorrectable)}\n")


def build_and_run(name, data_width, addr_width, sources, latency=3, bank_bits=0, write_register=0):
    out = BUILD / "unit" / "common" / name
    out.mkdir(parents=True, exist_ok=True)
    vectors = out / "vectors.txt"
    write_vectors(vectors, data_width, seed=data_width)
    binary = verilate("tb_ecc_ram", [TB] + sources, out,
                      params=[f"DATA_W={data_width}", f"ADDR_W={addr_width}", f"READ_LATENCY={latency}",
                              f"BANK_BITS={bank_bits}", f"WRITE_REGISTER={write_register}"])
    return binary, vectors


@pytest.mark.parametrize("data_width,addr_width,latency,bank_bits,write_register",
                         [(8, 6, 3, 0, 0), (18, 6, 3, 0, 0), (32, 7, 3, 0, 0), (64, 9, 3, 0, 0), (64, 9, 4, 0, 0),
                          (64, 9, 4, 1, 0), (18, 8, 4, 2, 0), (18, 8, 3, 2, 0), (64, 9, 4, 1, 1), (18, 8, 3, 0, 1)])
def test_ecc_ram(data_width, addr_width, latency, bank_bits, write_register):
    binary, vectors = build_and_run(f"ecc_ram_{data_width}_{latency}_{bank_bits}_{write_register}", data_width,
                                    addr_width, rtl_files(COMMON), latency, bank_bits, write_register)
    out = run_tb(binary, [f"+vectors={vectors}"])
    sweep = re.search(r"idle sweep of (\d+) words took (\d+) cycles", out)
    assert sweep and int(sweep.group(2)) <= (latency + 1) * int(sweep.group(1)) + 4
    # every word of this sweep is written back, two more cycles each
    repair = re.search(r"repair sweep of (\d+) words took (\d+) cycles", out)
    assert repair and int(repair.group(2)) <= (latency + 3) * int(repair.group(1)) + 4


def test_ecc_ram_collision_check_catches_lost_write():
    source = (ROOT / "rtl" / "common" / "ecc_ram.v").read_text()
    broken = source.replace("dec_corrected && !scrub_dirty && !scrub_hit", "dec_corrected")
    assert broken != source
    out = BUILD / "unit" / "common" / "ecc_ram_mutant"
    out.mkdir(parents=True, exist_ok=True)
    mutant = out / "ecc_ram.v"
    mutant.write_text(broken)
    others = [f for f in rtl_files(COMMON) if not f.endswith("/ecc_ram.v")]
    binary, vectors = build_and_run("ecc_ram_mutant", 16, 6, others + [str(mutant)])
    with pytest.raises(pytest.fail.Exception):
        run_tb(binary, [f"+vectors={vectors}"])


@pytest.mark.parametrize("old,new", [
    ("ram_wbank == bank[SELECT_W-1:0]", "1'b1"),
    ("capture_word[capture_bank*CODE_W +: CODE_W]", "capture_word[read_bank*CODE_W +: CODE_W]"),
])
def test_ecc_ram_bank_mutant_is_caught(old, new):
    source = (ROOT / "rtl" / "common" / "ecc_ram.v").read_text()
    assert old in source
    out = BUILD / "unit" / "common" / f"ecc_ram_bank_mutant_{len(old)}"
    out.mkdir(parents=True, exist_ok=True)
    mutant = out / "ecc_ram.v"
    mutant.write_text(source.replace(old, new))
    others = [f for f in rtl_files(COMMON) if not f.endswith("/ecc_ram.v")]
    binary, vectors = build_and_run(f"ecc_ram_bank_mutant_{len(old)}", 18, 8, others + [str(mutant)], 4, 2)
    with pytest.raises(pytest.fail.Exception):
        run_tb(binary, [f"+vectors={vectors}"])


@pytest.mark.parametrize("old,new,write_register", [
    ("wire read_kept = read_valid && !(read_scrub && scrub_hit);", "wire read_kept = read_valid;", 0),
    ("wire read_kept = read_valid && !(read_scrub && scrub_hit);", "wire read_kept = read_valid;", 1),
    ("scrub_hit    <= store_busy && &pair_equal;", "scrub_hit    <= wr_en && wr_addr == scrub_addr;", 1),
    ("(wb_pending && (scrub_hit || wb_write))", "(wb_pending && wb_write)", 0),
])
def test_ecc_ram_scrub_collision_mutant_is_caught(old, new, write_register):
    # a void scrub read must be dropped, the registered write compared where it lands, and a
    # pending write-back cancelled by a later user write
    source = (ROOT / "rtl" / "common" / "ecc_ram.v").read_text()
    assert old in source
    name = f"ecc_ram_scrub_mutant_{zlib.crc32((old + new).encode()) % 10000}_{write_register}"
    out = BUILD / "unit" / "common" / name
    out.mkdir(parents=True, exist_ok=True)
    mutant = out / "ecc_ram.v"
    mutant.write_text(source.replace(old, new))
    others = [f for f in rtl_files(COMMON) if not f.endswith("/ecc_ram.v")]
    if write_register:
        binary, vectors = build_and_run(name, 64, 9, others + [str(mutant)], 4, 1, 1)
    else:
        binary, vectors = build_and_run(name, 16, 6, others + [str(mutant)])
    with pytest.raises(pytest.fail.Exception):
        run_tb(binary, [f"+vectors={vectors}"])
