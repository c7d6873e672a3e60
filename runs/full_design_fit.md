# Whole design: synthesis and first place-and-route attempts

## Runs

Synthesis is `flow/synth.sh` (Yosys 0.69, `synth_ecp5 -nowidelut`) on a clean
export of the named commit. Place and route is `flow/pnr.sh` with the heap or
the static placer, `--timing-allow-fail` so that a report is written, and the
region script for the protected copies.

| Commit | LUT4 | CCU2C | LUT RAM (DPR16X4) | FF | EBR | MULT18X18D | nextpnr logic cells | Outcome |
|---|---|---|---|---|---|---|---|---|
| 6bbe632 (first top level) | 50,279 | 10,829 | 446 | 72,653 | 189 | 120 | 79,734 of 83,640 (95%) | heap: no placement after 60 min in the analytic placer; static: legalising 93,000 cells after 60 min; both stopped |
| b4fcc7d | 57,829 | 10,245 | 1,247 | 72,202 | 170 | 120 | 90,500 of 83,640 (108%) | cannot be placed; stopped during the initial placement |
| 253621c | 51,362 | 9,152 | 1,247 | 69,698 | 170 | 120 | 81,423 of 83,640 (97%) | heap, seed 1: "Unable to find legal placement for cell capture[0].unit.trainer.result_reg.next_LUT4_Z_1" after 35 minutes in the analytical placer; seed 2 stopped |
| 9a61652 | 51,351 | 9,176 | 1,247 | 69,754 | 170 | 120 | about 97% | crossing check passes (5,044 endpoints); heap: still in the analytical placer after 100 minutes; static: still legalising 92,950 cells after 100 minutes; both stopped there |

nextpnr's count before packing at b4fcc7d:

    Total LUT4s:     85801/83640   102%
        logic LUTs:  57829/83640    69%
        carry LUTs:  20490/83640    24%
          RAM LUTs:   4988/10455    47%
         RAMW LUTs:   2494/20910    11%
    Total DFFs:     72202/83640    86%

## Cause

The design needs more logic than the device has. Each LUT RAM of 16 words by
4 bits takes six logic cells (four RAM LUTs and two write-port LUTs), so the
move of short delay lines from flip-flops to LUT RAM between the two runs
saved flip-flops and block RAM but added logic cells. The protected state
holds 5,209 bits per copy (15,627 flip-flops in the three copies and about two
LUTs per bit for the voter and the shared next-state multiplexer), the 45
SECDED RAM wrappers take about 400 logic cells each, and the carry chains of
the wide datapath adders take 20,490 logic cells. The per-unit figures from
`scripts/unit_utilization.sh` at b4fcc7d (synthesis of each unit alone) are:

| Unit | Count | LUT4 + 2 x CCU2C each | FF each | EBR each | MULT18X18D each |
|---|---|---|---|---|---|
| FFT | 2 | 8,374 | 8,068 | 17 | 31 |
| DDC | 4 | 2,498 | 2,497 | 2 | 9 |
| alignment | 2 | 4,035 | 3,874 | 3 | 6 |
| band decimation | 2 | 3,937 | 3,114 | 20 | 1 |
| CORDIC | 4 | 1,782 | 842 | 0 | 0 |
| ADC capture | 4 | 1,226 | 889 | 0 | 0 |
| accumulators | 1 | 5,043 | 4,991 | 72 | 8 |
| Ethernet | 1 | 6,340 | 6,979 | 6 | 0 |
| SDRAM capture | 1 | 2,024 | 1,655 | 2 | 0 |
| register file | 1 | 5,053 | 3,420 | 0 | 0 |
| frame scheduler | 1 | 806 | 727 | 0 | 0 |

## What followed

Three reductions, each without a change of function, took the need from 108%
to 97% of the logic cells: the four CORDICs became one pipeline shared by the
four channels (7,172 to 1,936 logic cells, a88a3ff), the FFT's butterflies,
rotations and LUT RAM delay lines were trimmed (8,374 to 6,936 logic cells per
FFT, 3a880ee), and the DDC's delay lines and multiplier registers moved into
LUT RAM and the MULT18X18D blocks (3,629 to 2,497 flip-flops per DDC,
3c51803). A fourth, the SECDED wrapper, gave only 10 to 18 LUTs per instance
(e00a668), because the codec itself dominates. At 97% the heap placer could
not legalize the placement, so no run has reached routing and no Fmax, hold or
placement figure exists for the whole design. The first run also showed that the static placer does not converge on
designs with many block RAMs (the accumulators alone, 72 EBR, behave the same
out of context), so the whole-design runs use the heap placer.

## One FFT for both receivers

The two FFTs were the largest units, and the scheduler kept them busy about
13% of the time. At 5ebdd6a one FFT transforms receiver A's frame and then
receiver B's, and a 4,096-word SECDED block RAM delays A's bins to meet B's.
Both runs below are `flow/synth.sh` followed by the packing of
`tests/test_synthesis.py` (`nextpnr-ecp5 --pack-only`), on 8a3a8ca and on
5ebdd6a.

    before  Info:         TRELLIS_COMB:   81402/  83640    97%
    after   Info:         TRELLIS_COMB:   73167/  83640    87%

| Cell | 8a3a8ca | 5ebdd6a | Change |
|---|---|---|---|
| LUT4 | 51,305 | 47,866 | -3,439 |
| CCU2C | 9,166 | 7,677 | -1,489 |
| TRELLIS_DPR16X4 | 1,247 | 1,040 | -207 |
| TRELLIS_FF | 69,732 | 62,719 | -7,013 |
| DP16KD | 170 | 167 | -3 |
| MULT18X18D | 120 | 89 | -31 |
| logic cells after packing | 81,402 (97%) | 73,167 (87%) | -8,235 |

LUT4 plus two per CCU2C plus six per LUT RAM block falls by 7,659, close to
one FFT. The delay line takes 14 EBR against the FFT's 17, so the block RAMs
fall by three only. nextpnr counts before packing:

    Info:     Total LUT4s:     69460/83640    83%
    Info:      Total DFFs:     62719/83640    74%

`flow/pnr.sh 1` (heap placer, seed 1, region script, without
`--timing-allow-fail`) on the 5ebdd6a netlist was still in the analytical
placer after 80 minutes, with no line written after "Running main analytical
placer", and was stopped. Whether the design places at 87% is therefore not
known. Other seeds and the static placer were not run.

## Decimator histories and control-domain contents

Two further reductions keep every result bit. The decimator FIR histories
moved from LUT RAM into one SECDED block RAM per receiver, with smaller CIC
and gain-shift logic (6c3ddd1, 1,276 logic cells fewer per decimator, see the
band decimation run record). Status samples, event arguments and the event
log head are held in one copy, and the register map decodes the address once
(85d7157, 1,428 logic cells fewer, run record "Control domain and Ethernet:
area reduction"). A single-copy host address from the same work was
reverted, because an upset there would misdirect every later datagram.

Whole-design synthesis of dd32bb8 (`.ci/run` on a clean export), and its
packing:

    45452 LUT4   7736 CCU2C   776 TRELLIS_DPR16X4   61216 TRELLIS_FF   171 DP16KD   89 MULT18X18D
    Info:         TRELLIS_COMB:   69291/  83640    82%
    Info:           TRELLIS_FF:   61216/  83640    73%

| Commit | Logic cells after packing | Flip-flops | EBR | MULT18X18D |
|---|---|---|---|---|
| b4fcc7d | 90,500 (108%) | 72,202 | 170 | 120 |
| 8a3a8ca | 81,402 (97%) | 69,732 | 170 | 120 |
| 5ebdd6a (one FFT) | 73,167 (87%) | 62,719 | 167 | 89 |
| dd32bb8 (all of the above) | 69,291 (82%) | 61,216 | 171 | 89 |

## Placement attempts at 87% and 82%

Every run is nextpnr-ecp5 0.11 with the heap placer, router2 and
`--timing-allow-fail` so that a report would be written, on netlists of
5ebdd6a (87%) and of dd32bb8 or its RTL twin 1c64661 (82%). None reached
routing. The heap placer writes no line between "Running main analytical
placer" and the end of its first iteration, so the first strict legalization
was watched with `--debug-placer`, counting the cells it legalizes each
minute.

| Netlist | Runs | Outcome |
|---|---|---|
| 87%, regions | heap seeds 1 and 2 | no first iteration after 70 and 32 minutes, stopped |
| 87%, regions | static placer | "Strict legalising 85157 cells" after 12 minutes, still there after 40, stopped |
| 87%, regions | simulated annealing | initial placement stalled at 122,500 of 137,182 cells from minute 12 to minute 24, stopped |
| 87%, regions, cell timeout 2,000 | heap seed 1 | no first iteration and no time-out after 37 minutes, stopped |
| 87%, no regions | heap seed 1 | no first iteration after 45 minutes, stopped |
| 82%, regions | heap seeds 1, 2, 3 | no first iteration after 86, 58 and 58 minutes; still running when this record was written |
| 82%, regions, beta 0.8 | heap seed 1 | no first iteration after 9 minutes, stopped; the same cells churn as on seed 1 |
| 82%, regions, stripes of 4 rows in 18 | heap seed 1 | "Unable to find legal placement for cell capture[0].commands.result_crossing.protected_data.data_reg.next_LUT4_Z_34" after 20,759,305 attempts |
| 82%, regions as three bands of 28 rows | heap seed 1 | no first iteration after 20 minutes; the copy 0 flip-flops of capture domain 3 churn as with the stripes |

With `--debug-placer` the legalizer handles about 340,000 cells in the first
minute and then slows to under 10,000 a minute, while the number of distinct
cells it has placed stops growing. The same few hundred flip-flops are placed
again and again, each up to 300 times a minute. With the region script these
are the protected copies of one capture domain at a time (copy 0 and chain 0
of `tap_sync`, `commands.result_crossing` and `trainer`), which can only go to
their own stripe near the ADC bank of that domain:

    [18:21:07] calls 382676, distinct 76493
      this minute: 9363 [('capture[3].commands.result_crossing.protected_data.data_reg.copy0.q_TRELLIS_FF_Q_62', 308),
                         ('capture[3].tap_sync.chain0.stages.stable_TRELLIS_FF_Q_49', 271), ...]
      by unit: [('capture[3].tap_sync', 6574), ('capture[3].commands', 1602), ('capture[3].reload_crossing', 1187)]

Without the region script the churn moves to single flip-flops with control
sets of their own (the scrub flags of the SECDED wrappers, the pending flags
of the DDC filters, the first stage of a reset chain):

    [18:30:56] calls 382962, distinct 66878
      this minute: 9902 [('chain.decimator[1].unit.ring.ram[0].store.scrub_dirty_TRELLIS_FF_Q', 878),
                         ('dsp_reset.chain2.stages_TRELLIS_FF_Q_1', 848), ('chain.aligner[0].unit.ring.scrub_dirty_TRELLIS_FF_Q', 844), ...]

A slice group of nextpnr's ECP5 model takes flip-flops of one control set
(clock, LSR, clock enable and their modes). The 82% netlist has 44,182
flip-flops outside the protected copies in 1,083 control sets, of which 685
hold fewer than 16 flip-flops (2,776 in all), and 343 LSR nets. To test the
cause, copies of the netlist were edited for diagnosis only (the edited
netlists are not the design):

| Edit | Outcome |
|---|---|
| 87%, every LSR outside the copies tied off | first iteration in 78 s, seven iterations, then no eighth after 38 minutes |
| 87%, LSR nets of fewer than 64 flip-flops tied off (3,343) | no first iteration after 30 minutes |
| 82%, every LSR outside the copies tied off | no first iteration after 34 minutes |
| 82%, control sets of fewer than 16 flip-flops tied off (2,776) | the churn of single flip-flops is gone within three minutes; the block RAMs (decimator rings and histories, alignment rings) are placed again up to 800 times a minute for a few minutes, and then the capture-domain copies churn as before |
| 82%, the same without the region script | after 20 minutes the churn is in the capture domain 3 unit itself (its buffer's negative-edge detectors, trainer and reload crossing) and in the reset chains of the DSP domain, so the capture domains are crowded even without the regions |

Building the sync resets into the LUTs in synthesis instead of tying them off
(`dffunmap -srst-only` between the flip-flop and LUT mapping) costs 2,474
LUT4 for the LSR nets of fewer than 64 flip-flops (71,767 logic cells, 85%)
and 10,680 LUT4 for all of them (79,949, 95%), so it was not adopted.

One capture domain (ADC 3 at 1c64661) holds 1,527 flip-flops in 88 control
sets. Besides its protected copies (about 780 flip-flops on the capture clock
with three reset nets, and 72 and 60 copies of DSP- and control-domain
registers), the lane trainer keeps one 7-bit register per lane and value
(`data_start`, `data_low`, `data_high`, `found`, `remaining`), each with a
clock enable of its own, and the capture buffer samples on both edges of two
clocks. Each of these small groups needs slice groups of its own beside the
ADC bank, where the DSP logic also wants to be.

What limits the placement is therefore not the logic count alone but the
flip-flops: 73% of the device, in many small control sets, and the four
capture domains, whose flip-flops of their own clocks (copies included) must
share the slice groups beside their ADC banks with the DSP logic. The next
steps are fewer flip-flops (the MULT18X18D input and output registers in the
FFT rotations, accumulators and alignment units hold about 4,000 of them),
control sets merged where the RTL makes them differ for no reason (the scrub
and pending flags, the trainer's per-lane clock enables, which can become one
enable and a data multiplexer), and room kept for the capture domains beside
their banks,
for example by confining the DSP logic to the columns between them.

The steps that followed, and the placed design, are in the run record of the
whole-design place and route (`runs/whole_design_pnr.md`).
