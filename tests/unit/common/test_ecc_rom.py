import math

import pytest

from conftest import BUILD, ROOT, rtl_files, run_tb, verilate
from pna import secded

TB = ROOT / "tests" / "unit" / "common" / "tb_ecc_rom.v"


@pytest.mark.parametrize("latency,bank_bits", [(3, 0), (4, 2)])
def test_ecc_rom_sine_table(latency, bank_bits):
    out = BUILD / "unit" / "common" / f"ecc_rom_{latency}_{bank_bits}"
    out.mkdir(parents=True, exist_ok=True)
    data_width, addr_width = 18, 10
    depth = 1 << addr_width
    table = [round((2 ** 17 - 1) * math.sin(2 * math.pi * (i + 0.5) / depth)) & ((1 << data_width) - 1)
             for i in range(depth)]
    secded.write_memh(out / "rom.memh", table, data_width, banks=1 << bank_bits)
    (out / "rom_data.memh").write_text("".join(f"{v:05x}\n" for v in table))
    binary = verilate("tb_ecc_rom", [TB] + rtl_files("rtl/common/*.v"), out,
                      params=[f"DATA_W={data_width}", f"ADDR_W={addr_width}", f"READ_LATENCY={latency}",
                              f"BANK_BITS={bank_bits}",
                              f'INIT_FILE="{out / "rom.memh"}"', f'DATA_FILE="{out / "rom_data.memh"}"'])
    run_tb(binary)


def test_ecc_rom_banked_file_in_linear_order_is_caught():
    out = BUILD / "unit" / "common" / "ecc_rom_linear"
    out.mkdir(parents=True, exist_ok=True)
    data_width, addr_width = 18, 10
    table = [(i * 2654435761) & ((1 << data_width) - 1) for i in range(1 << addr_width)]
    secded.write_memh(out / "rom.memh", table, data_width)
    (out / "rom_data.memh").write_text("".join(f"{v:05x}\n" for v in table))
    binary = verilate("tb_ecc_rom", [TB] + rtl_files("rtl/common/*.v"), out,
                      params=[f"DATA_W={data_width}", f"ADDR_W={addr_width}", "READ_LATENCY=4", "BANK_BITS=2",
                              f'INIT_FILE="{out / "rom.memh"}"', f'DATA_FILE="{out / "rom_data.memh"}"'])
    with pytest.raises(pytest.fail.Exception):
        run_tb(binary)
