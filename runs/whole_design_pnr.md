# Whole design: the endless legalization and the placement flow

## Cause

nextpnr-ecp5 gives the eight flip-flops of a logic tile one clock and one LSR
net (with the same clock and LSR modes), and the two flip-flops of a slice one
clock enable. Its heap legalizer places a flip-flop by trying random bels near
its analytic position and, when nothing fits, by evicting another cell, which
then looks for a place of its own. It knows nothing of control sets. A
flip-flop of a small control set needs a tile that holds no other flip-flop,
and near the ADC banks, where the capture logic and the DSP logic that takes
its samples meet, there was no such tile. The first legalization pass
therefore never ended (the run record of the whole-design fit).

`scripts/control_sets.py` counts the tiles that the control sets need. At
819f15f the 61,216 flip-flops would fill 7,652 tiles when packed tightly and
need 7,942 (76.0% of the device) with their control sets, so the device has
room; the legalizer does not find it. Diagnostic runs with `--debug-placer`
named three groups of flip-flops that it placed again and again, up to several
thousand times a minute each: flip-flops with a synchronous reset net of their
own (pending and scrub flags, counters cleared at a start), the protected
copies of the capture, SDRAM and Ethernet clock domains, which must also lie
in their own stripe, and the capture domains' own flip-flops beside their
banks.

## Fix

| Step | Commit | Effect |
|---|---|---|
| synchronous resets of nets under 16 flip-flops built into the LUTs (`flow/synth.py`) | 2e3e7c2 | 760 flip-flops on 231 nets, +393 LUT4 at 819f15f; the single flip-flops stopped churning |
| copies of the capture domains placed by the pre-place script, in whole tiles of their stripe beside the bank | 2e3e7c2 | first heap pass in 260 s instead of never |
| the same for the copies on `clk_sdram`, `clk_eth_tx` and `eth_rxc` | 2e3e7c2 | first pass in 76 s, later passes 43 to 80 s, 17 passes and the heap placer done in 19 minutes (819f15f RTL) |
| copies placed by the script in two passes instead of region constraints | e844413 | see below |
| the capture domains' own flip-flops also placed beside the bank | cf4d7c9 | the trainer's eye centres stopped churning; the ARP target and stream source registers of the Ethernet domains churned in later passes |
| the SDRAM and Ethernet domains' own flip-flops placed beside their pins, 13,096 flip-flops in 1,700 tiles in all | d9df261 | the first placement pass completes: heap placer 1,576 to 1,722 s, refinement about 1,070 s |

With every copy constrained to its stripe as a region, the heap placer
finished, but nextpnr's annealing refinement that follows it did not print its
fifth iteration in 78 minutes. On the Ethernet unit alone, out of context, the
refinement took 41 s without the stripe regions and had not finished after
28 minutes with them (with regions of flip-flop bels only it was just as
slow), so region constraints on placed cells are what slows it. The copies are
now placed by the pre-place script: `flow/pnr.sh` places the design once with
only the small domains fixed, and the second pass puts every other copy into
the nearest tile of its own stripe beside where the first pass put it. The
"Floorplan" section describes the rules.

## Runs

All runs are nextpnr-ecp5 0.11.1 with the heap placer and the LPF, on the
netlist of the named commit. Diagnostic runs add `--timing-allow-fail` so
that a report would be written; none reached routing.

| Netlist | Copies | Outcome |
|---|---|---|
| 819f15f, resets in LUTs | all in stripe regions, none placed by the script | the capture domains' copies churn from minute 8 of the first pass (as in the earlier record) |
| 819f15f, resets in LUTs | capture copies placed, the rest in regions | first pass 260 s, second pass stuck on the SDRAM crossing copies |
| 819f15f, resets in LUTs | capture, SDRAM and Ethernet copies placed, the rest in regions | 17 heap passes in 1,125 s (756 s legalizing), seeds 1 to 3 alike; annealing refinement at its first iteration after 78 minutes (seed 1), stopped |
| same | same, `--parallel-refine` with 4 threads | no second iteration after 36 minutes, stopped |
| same | same, static placer | 16.4% of the block RAMs still overlapping after 839 iterations, stopped |
| f4c2fc3 | the small domains' copies placed, the rest free (first pass of the two-pass flow) | the trainer's eye centres churn in the first pass |
| f4c2fc3 | the same, and the capture domains' own flip-flops placed (cf4d7c9) | passes of 60 to 190 s; pass 9 (seed 1) and pass 16 (seed 101) legalizing for over 20 minutes, stopped |
| f4c2fc3 | the same, and the SDRAM and Ethernet domains' own flip-flops placed (d9df261), first pass with routing, seeds 1 and 101 | heap placer done in 1,722 and 1,576 s (18 and 13 passes, 1,471 and 1,377 s legalizing), refinement in 1,075 and 1,062 s; router2 at 122,021 and 117,023 overused wires after its second iteration (about 4 minutes each) when stopped |
| same | the second pass of `flow/pnr.sh`, seed 1 | heap passes of about 27 s with every copy placed by the script; in the heap placer when stopped |

    Info:     at iteration #1, type ALL: wirelen solved = 197333, spread = 1840931, legal = 2154249; time = 76.15s
    Info:     at iteration #17, type ALL: wirelen solved = 515737, spread = 931898, legal = 1208495; time = 72.81s
    Info: HeAP Placer Time: 1125.20s
    Info:   of which strict legalisation: 755.97s
    Info: Running simulated annealing placer for refinement.
    Info:   at iteration #1: temp = 0.000000, timing cost = 4524, wirelen = 1190349

The out-of-context test of the refinement used the Ethernet unit's netlist
(`flow/ooc.sh eth`), seed 1, 125 MHz:

| Copies | Heap placer | Refinement |
|---|---|---|
| free | 57.6 s | 41.5 s |
| in stripe regions | 139.8 s | not finished after 28 minutes |
| in stripe regions of flip-flop bels only | 176.4 s | not finished after 2 minutes, stopped |

The placer's timing estimate after the first pass (seed 101, before routing,
copies not yet in their stripes) is far from every target but the control
clock's. It comes from the placer's delay model, not from routed delays, and
the critical paths were not read:

    '$glbnet$clk_dsp': 44.00 MHz (FAIL at 120.00 MHz)
    '$glbnet$clk_ctl': 46.64 MHz (PASS at 40.00 MHz)
    '$glbnet$clk_eth_tx': 58.46 MHz (FAIL at 125.00 MHz)
    '$glbnet$eth_rxc$TRELLIS_IO_IN': 70.78 MHz (FAIL at 125.00 MHz)
    '$glbnet$clk_sdram': 57.89 MHz (FAIL at 100.00 MHz)
    '$glbnet$adc0_dco$TRELLIS_IO_IN': 77.66 MHz (FAIL at 120.00 MHz)
    'clk_dsp90_global': 148.32 MHz (PASS at 120.00 MHz)

## Not done

No run of the whole design finished routing, so there is no routed Fmax, hold
figure, placement picture or bitstream. The second pass of the two-pass flow
was not seen through, so the region check has not run on a placed design and
the cost of moving each copy into its stripe (up to 11 rows from where the
first pass put it) is not known. The placer's estimate above says the design
is far from closing timing; which paths limit it, and how much of it comes
from the flip-flops placed beside the pins with their logic pulled after
them, was not analysed.

The second pass and the routing were run later, and the limiting paths read
from the placement; the run record of the limiting paths has the figures.
