# Capture events, counter clears and PHY management: logic added

## Cause

Three rules of the host interface were not built: capture events in the
event log, counters cleared by a write, and the PHY management port. Building
them adds logic to a design that fills 82% of the logic cells after packing
(dd32bb8), where placement is the bottleneck, so each addition was sized
before it landed.

## Fix

The first counter clear into the SDRAM and Ethernet receive domains used a
`cdc_handshake` with a pending flag (748c28a). It cost 99 flip-flops and 52
LUT4 per counter domain, most of them in the handshake's reset link. Both
counting domains run faster than the control clock, so a toggle that a
`sync_level_tmr` carries across loses no clear, and `clear_link` became that
toggle (d37ba67), 12 flip-flops and 4 LUT4. The management master keeps its
whole frame in one 48-bit `tmr_reg` and builds the preamble from its bit
count, so the 64 preamble bits need no storage.

## Runs

Each module was synthesized alone with `synth_ecp5 -nowidelut` (Yosys 0.69),
every port free, from an export of 43667a4 and from d37ba67. `event_counters`
was set to 22 counters, the bank of the DSP RAMs.

    ctl_domain  43667a4:  6850 LUT4   89 CCU2C   2 DP16KD   5738 TRELLIS_FF
    ctl_domain  d37ba67:  7238 LUT4   96 CCU2C   2 DP16KD   5959 TRELLIS_FF
    mdio_master d37ba67:   173 LUT4    7 CCU2C               153 TRELLIS_FF
    align_event_link:       44 LUT4                          120 TRELLIS_FF
    clear_link 748c28a:     52 LUT4    6 CCU2C                99 TRELLIS_FF
    clear_link d37ba67:      4 LUT4                           12 TRELLIS_FF

`flow/ooc.sh mdio 40` (nextpnr-ecp5 0.11, seed 1, static placer):

    Info: 	          TRELLIS_FF:     153/  83640     0%
    Info: 	        TRELLIS_COMB:     200/  83640     0%
    Info: Max frequency for clock 'clk': 172.86 MHz (PASS at 40.00 MHz)

| Figure | 43667a4 | d37ba67 | Change |
|---|---|---|---|
| `ctl_domain` LUT4 | 6,850 | 7,238 | +388 |
| `ctl_domain` CCU2C | 89 | 96 | +7 |
| `ctl_domain` flip-flops | 5,738 | 5,959 | +221 |
| `event_counters` (22) LUT4 | 114 | 162 | +48 |
| `eth_rx_parse` LUT4 | 539 | 546 | +7 |
| `pna_top`, estimated LUT4 | | | about +570 |
| `pna_top`, estimated flip-flops | | | about +365 |

The `pna_top` estimate adds `align_event_link`, two `clear_link` instances
and the clears of all 54 counters in `event_counters`, scaled from the
22-counter bank, to the `ctl_domain` change.

A scratch copy of the sign-off crossing case with `align_event_link`,
`clear_link` and one `event_counters` instance added passed
`scripts/cdc_check.py` (259 crossing endpoints, every one synchronized).
The scratch copy is not committed.

## Not run

The whole design was neither synthesized nor packed, so the change in logic
cells after packing, the three-copy netlist check and the crossing check of
the whole design are not known. `capture_store` was not synthesized alone.
