# Control domain and Ethernet: area reduction

## Cause

At 8a3a8ca the whole design needs 97% of the logic cells after packing and
does not place. The control domain and the Ethernet core were well above the
estimate for them. Much of their logic held datapath contents in three
copies: the status words of the three status links were held in a `tmr_reg`
on both sides of each handshake, and the event arguments and the event log
head were triplicated too. The register map decoded the full
address in a case statement for the access rules and the write strobes, and
again in two case multiplexers for the read word and the shadow value. The
framer loaded a 464-bit header shift register from two header images.

## Fix

Status words, event arguments and the log head entry are single registers
now, and the toggles, reset links, pending flags, host-known flag and host
address stay triplicated. A single-copy host address (82d2365, about 250
logic cells) was reverted, because an upset there would misdirect every
later datagram until the next request. The map generator decodes the address once
into group and word lines, registers one-hot read selects for an AND-OR read
word, and gives the write strobes a protected registered copy of the decode
lines. The framer picks its header bytes with one-hot strobes over the held
fields. The event counters saturate on their incrementer's carry out.

## Runs

Whole-design synthesis is `flow/synth.sh` (Yosys 0.69, `synth_ecp5
-nowidelut`) on a clean export of each commit. Logic cells are LUT4 + 2 x
CCU2C + 6 x DPR16X4.

    8a3a8ca:  51305 LUT4   9166 CCU2C   1247 TRELLIS_DPR16X4   69732 TRELLIS_FF
    85d7157:  49745 LUT4   9232 CCU2C   1247 TRELLIS_DPR16X4   68129 TRELLIS_FF
    85d7157:  PASS: 4548 crossing endpoints, every one synchronized
    85d7157:  622 protected registers, 4593 bits in each copy, 123 triplicated synchronizer groups

| Figure | 8a3a8ca | 85d7157 | Change |
|---|---|---|---|
| LUT4 | 51,305 | 49,745 | -1,560 |
| CCU2C | 9,166 | 9,232 | +66 |
| logic cells | 77,119 | 75,691 | -1,428 |
| flip-flops | 69,732 | 68,129 | -1,603 |
| protected registers, bits per copy | 628, 5,078 | 622, 4,593 | -6, -485 |
| register file out of context (seed 1, 160 MHz target) | 105.95 MHz | 108.68 MHz | +2.73 MHz |

Logic cells by instance, grouped by the instance path in the cell names of
the flattened netlist. Cells named after a net of another instance are
counted there, so the rows are approximate and only the total above is exact.

| Instance | 8a3a8ca | 85d7157 |
|---|---|---|
| control.registers | 4,930 | 4,597 |
| control.events | 1,080 | 803 |
| control.shadows | 1,657 | 1,633 |
| control.shadow_link | 264 | 250 |
| control.spi | 220 | 247 |
| dsp_status_link | 473 | 60 |
| sdram_status_link | 252 | 61 |
| eth_status_link | 189 | 61 |
| ethernet.host (address registers and host_known), before the revert | 285 | 35 |
| ethernet.framer | 930 | 829 |
| ethernet.capture_source, spectrum_source | 2,652 | 2,624 |
| ethernet.bridge, parser, request_crossing | 2,044 | 2,062 |
| store | 1,862 | 1,931 |
| ECC event counters (six banks) | 1,225 | 1,071 |

## Not reached and not checked

The reduction is 1,428 logic cells, short of the 2,000 that were aimed for.
The read word of the register map is still about 1,750 LUT4, of which the 32
ECC count registers are nearly half, and no further exact reduction of it was
found. The whole design was not placed at 85d7157.
