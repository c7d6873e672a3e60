# Band decimator and frame scheduler, out of context at 160 MHz

Runs of `flow/ooc.sh decim 160` and `flow/ooc.sh sched 160` (Yosys 0.69
`synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11, LFE5U-85F, speed grade 8,
`--placer static`, seed 1). `decim` is one receiver's `decim_rx` with its ring
RAMs, `sched` is `frame_sched`. LUT counts are TRELLIS_COMB cells, which count
a CCU2C as two and include the distributed-RAM cells.

The first build of the decimator failed at 103.0 MHz inside `ecc_ram`, from
the DP16KD output (4.26 ns clock to output) through the syndrome tree. The
rings now read with `READ_LATENCY` 4, and the scheduler's valid line is one
cycle longer to match.

The next run failed at 122.2 MHz in the CIC engine. The subtract flag of the
executing micro-op inverted the operand in front of the 72-bit carry chain,
and the sum went on through the write-data multiplexer into the distributed
RAM:

    clk-to-q 0.40  cic.e_op_TRELLIS_FF_Q_1.Q
    ...
    setup         cic.state.0.17$DPRAM_COMB1.WD                    (8.18 ns)

The operand is now inverted when it is fetched, and the write-back happens a
cycle later from registers. That run (seed 2, because seed 1 had not left the
placer after 40 minutes) failed at 116.9 MHz on the fetch side, from the slot
counter through the micro-op decode and the distributed-RAM read (8.55 ns).
The decode now runs a cycle ahead of the fetch. The utilization of these runs
showed that the FIR history of 192 by 48 bits had been mapped to two DP16KD
without SECDED. It is now forced into distributed RAM, so that every block RAM
is an `ecc_ram`.

Two runs with `--placer heap` in a scratch area then located the rest. With a
single 4,096-word RAM for bands 0 to 2, the scrubber's write-back enable in
`ecc_ram` (a 12-bit address compare decoded into 16 write enables) limited the
unit to 133.0 MHz (7.52 ns). With the scrubber held in a local copy, the word
packer's band decode (6.30 ns) and the FIR's stage-indexed counters (6.51 ns)
came next. The rings now use two 2,048-word RAMs and one 1,024-word RAM, still
20 EBR. The packer decodes the band a stage early, and the FIR keeps its
per-stage counters apart.

The official run on the three-RAM rings failed at 157.0 MHz in the frame
rounding, where a 41-bit increment fed the saturation test:

    clk-to-q 0.40  post.p3_t_TRELLIS_FF_Q_40.Q
    ...
    setup         post.p4_sample_TRELLIS_FF_Q.DI                   (6.37 ns)

The range test now looks at the value before rounding, and only 16 bits pass
through the adder. The unit then closed at 160.7 MHz on seed 1. Seed 2 of the
next version failed at 148.7 MHz between the FIR's chunk register and the
MULT18X18D (2.12 ns of routing in front of 3.07 ns of multiplier), so the
multiplier now takes its operands from plain registers that the placer can put
beside it. A restart fix in the CIC engine and the coefficient ROM as a
generated module came next, and the final version (a213950) was run on seeds 1
to 3. Every one of its critical paths lies inside `ecc_ram`:

    seed 1  ring.w_data -> SECDED encoder -> ring.ram[1].store.mem.0.7.DIA1   (6.78 ns, 147.60 MHz)
    seed 2  ring.r_address -> write-back decode -> ring.ram[0].store.mem.0.4.WEA (6.15 ns, 162.58 MHz)
    seed 3  ring.ram[0].store.wr_en -> scrubber -> wb_pending CE               (6.25 ns, 160.08 MHz)

The write data and addresses reach the RAMs from registers, so the remaining
paths are the encoder and the scrubber's write-back logic of the primitive,
fanned out over the eight blocks of a 2,048-word RAM. Seed 1 stays failed.

| Version | Seed | Fmax, MHz | COMB | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| first (7c312b5) | 1 | 103.02 | | | 22 | 1 |
| four-cycle ring reads (a0f5a40) | 1 | 122.23 | | | 22 | 1 |
| operand inverted at fetch, late write-back | 2 | 116.92 | | | 22 | 1 |
| three-RAM rings (50e0088) | 1 | 156.96 | | | 20 | 1 |
| rounding range test before the adder (ecca668) | 1 | 160.69 | 5,352 | 3,076 | 20 | 1 |
| restart fix in the CIC (6aeca2e) | 2 | 148.74 | | | 20 | 1 |
| final (a213950) | 1 | 147.60 | 5,341 | 3,114 | 20 | 1 |
| final (a213950) | 2 | 162.58 | 5,341 | 3,114 | 20 | 1 |
| final (a213950) | 3 | 160.08 | 5,341 | 3,114 | 20 | 1 |

The scheduler failed at 144.5 MHz on its first run. The frame start was worked
out from the incremented ring pointer, so two adders were in series behind the
voter. It now comes from the pointer before the write. The next run failed at
155.3 MHz through the first-word multiplexers in front of the cadence compare,
and the first word of an average now takes its own branch. The scheduler then
closed at 164.3 MHz, and at 163.9 MHz on ecca668. With the refill table as a
generated module it placed differently and failed at 155.8 MHz on the
frame-done path (voter, half-frame compare, done, frame start). The compare is
now a protected state bit of its own, and the scheduler closed at 161.7 MHz on
seed 1 (1114b4d) with 872 COMB, 727 FF and no block RAM or multiplier.

Figures left blank were not read from those runs. Both receivers with the
scheduler, and placement in the receivers' halves of the die, were not run.

## FIR histories in block RAM

The whole design needed 97% of the logic cells after packing and could not be
placed. The FIR histories of each decimator (192 by 48 bits) took 144 LUT RAM
blocks and a 432-LUT read multiplexer, about 1,300 logic cells. They now sit
in one `ecc_ram` of 256 by 48 bits (2 EBR) with its scrubber, read once per
tap (2ccccab). Four smaller changes followed, each with every output bit
unchanged: the CIC accumulator is cleared ahead of a load and a masked operand
uses the register's reset (1709caf), the gain shifter carries only the 17 bits
that reach the sample (1e8e00f), the CIC writes its state from the accumulator
with slot 7 left idle (f5fec45), and the word packer keeps its partial words
in a 4 x 48-bit LUT RAM instead of behind a band multiplexer (6c3ddd1). The
ring words of every decimator unit test are unchanged. One-off random
comparisons of the old and new `decim_post` in Icarus, not kept as tests,
found no difference in 273,247 ring words and their saturation flags at
1e8e00f and at 6c3ddd1.

The CIC state stays in LUT RAM. Its 72-bit words are wider than the 64 data
bits that the SECDED matrix covers, and a 64-word `ecc_ram` maps to LUT RAM.
Two 36-bit wrappers of 512 words, which do map to block RAM, synthesize to
about 260 cells each against about 660 for the CIC state today, so the saving
of about 140 cells did not justify a CIC pipeline deeper by the read latency.
The DC states (15 LUT RAM blocks) stay for the same reason.

Synthesis of `decim_rx` alone (`synth_ecp5 -nowidelut`), logic cells counted
as LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4:

| Commit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Logic cells |
|---|---|---|---|---|---|---|
| 8a3a8ca | 3,253 | 317 | 213 | 3,117 | 20 | 5,165 |
| 2ccccab (histories in block RAM) | 3,142 | 321 | 69 | 3,398 | 22 | 4,198 |
| 1709caf (CIC load and mask) | 3,036 | 321 | 69 | 3,398 | 22 | 4,092 |
| 1e8e00f (gain shifter) | 2,962 | 321 | 69 | 3,360 | 22 | 4,018 |
| f5fec45 (CIC writes from acc) | 2,903 | 320 | 69 | 3,263 | 22 | 3,957 |
| 6c3ddd1 (partial words in LUT RAM) | 2,763 | 320 | 81 | 3,071 | 22 | 3,889 |

`flow/ooc.sh decim 160` on seeds 1 to 3, side by side:

| Commit | Seed 1 | Seed 2 | Seed 3 | COMB | FF | RAMW | DP16KD |
|---|---|---|---|---|---|---|---|
| 8a3a8ca | 164.45 | 177.90 | 171.67 | 5,291 | 3,117 | 213 | 20 |
| 1709caf | 171.23 | 163.85 | 176.09 | 4,222 | 3,398 | 69 | 22 |
| 1e8e00f | 166.00 | 176.21 | 175.96 | 4,148 | 3,360 | 69 | 22 |
| 6c3ddd1 | 170.71 | 165.56 | 173.97 | 4,019 | 3,071 | 81 | 22 |

On 8a3a8ca, with the `ecc_ram` of e00a668, every seed already met 160 MHz.
Its critical paths ended in the history LUT RAM, from the CIC output stage
(seed 1) and from the FIR's history address (seeds 2 and 3). On 6c3ddd1 all
three are the SECDED encoder in front of the ring RAMs' data inputs, whose
code did not change:

    seed 1  ring.w_data -> SECDED encoder -> ring.ram[1].store.mem.0.7.DIA5    (5.86 ns)
    seed 2  ring.w_data -> SECDED encoder -> ring.ram[2].store.mem.0.3.DIA12   (6.04 ns)
    seed 3  ring.w_data -> SECDED encoder -> ring.ram[1].store.mem.0.7.DIA5    (5.75 ns)

The lowest seed rose from 164.45 to 165.56 MHz, while seed 2 fell from 177.90
to 165.56 MHz on a path outside the changed code.

Whole-design synthesis (`flow/synth.sh`) and packing (`nextpnr-ecp5
--pack-only`), before on a clean export of cba5a32, whose RTL equals 8a3a8ca:

| Commit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | TRELLIS_COMB after packing |
|---|---|---|---|---|---|---|
| cba5a32 | 51,305 | 9,166 | 1,247 | 69,732 | 170 | 81,402 of 83,640 (97%) |
| 6c3ddd1 | 50,328 | 9,171 | 983 | 69,640 | 174 | 78,859 of 83,640 (94%) |

The crossing check passes on 6c3ddd1 (5,044 endpoints). These runs are out of
context or end after packing. The whole-design placement was not run.

## Frame scheduler with two passes per burst

`flow/ooc.sh sched 160` at 57d327a, seed 1, after the scheduler began to read
every frame twice (receiver A's pass, then receiver B's) with a protected
receiver select:

    Info: Max frequency for clock 'clk': 164.64 MHz (PASS at 160.00 MHz)

| Version | Fmax, MHz | COMB | FF |
|---|---|---|---|
| one pass (1114b4d) | 161.7 | 872 | 727 |
| two passes (57d327a) | 164.64 | 916 | 787 |

Seeds 2 and 3 were not run.
