# Accumulator, out of context at 160 MHz

Runs of `PLACER=heap flow/ooc.sh accum 160 SEED` (Yosys 0.69
`synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11, LFE5U-85F, speed grade 8). The
heap placer is used because the static placer does not converge on the
unit's 72 EBR. `PLACER` is new in `flow/ooc.sh` and other units keep the
static placer. Seeds 2 and 3 build into `build/ooc/accum-seed2` and
`build/ooc/accum-seed3`, so the three seeds ran side by side. Logic cells are
TRELLIS_COMB from the nextpnr log, which counts a CCU2C as two.

## Cause

At 43667a4 the unit reached 119.65, 115.59 and 121.74 MHz on seeds 1 to 3.
On seeds 1 and 2 the critical path started at the table ROM's EBR output and
went through the multiplexer that Yosys builds to join EBRs in depth (the
8,192-entry table is four EBRs deep) before the capture register of the
SECDED decoder. Seed 1:

    clk-to-q  4.26  4.26 Source table_rom.ram.mem.0.2.DOB6
    routing   2.88  8.06 Net table_rom.ram.ram_q_LUT4_Z_6_D[2] (19,45) -> (54,24)
    setup     0.00  8.36 Source table_rom.ram.decoder.raw_word_TRELLIS_FF_Q_7.DI

On seed 3 it ran from the readout state through the swap commit and the
restart into the snapshot flags, seven LUTs with 6.74 ns of routing. The sum
memories have the same structure as the table, two EBRs deep. The scrub
address compare in front of the write enables, which the specification named
as the other path, had already been taken out of the write enable at e00a668.

## Fix

`ecc_ram` and `ecc_rom` have a new parameter `BANK_BITS`. The banks of a deep
memory are stored side by side in one wide row, so Yosys maps every bank one
EBR deep, and at `READ_LATENCY` 4 the bank is selected after the capture
register. The table is banked by band and the sum memories by buffer. The ROM
image now holds the four bands of one bin index in each row. With this alone
seed 1 reached 127.10 MHz and the next paths were in the unit's own control.

The control was then shortened in steps, each run on the unit tests and the
independent testbench before the next build:

- the count enables decode the starting and the open frame apart, and the
  initial-clear flag is a flop;
- a swap or clear is decided at a boundary and takes effect from a register
  in the next cycle, with the new buffer, epochs and cleared full flags
  forwarded to a frame that starts in that cycle;
- the readout drain check is registered, and the open frame's count is
  selected and incremented over two cycles, which needs counted frames of at
  least four bins;
- the count step and the programmed-count request use only the open frame's
  registered state;
- `ecc_ram` has a second new parameter, `WRITE_REGISTER`, which registers the
  encoded user write before the EBR. The sum memories use it, and a sweep step
  waits one cycle longer behind a bin;
- the unit's scrub hold is a flop.

Both parameters default to 0, and the default `ecc_ram` was proven equivalent
to the one of 43667a4 with Yosys (`equiv_make`, `equiv_simple -seq 5`,
`equiv_induct -seq 5`) at 8 data bits and 16 words, for latency 3 and 4. The
same check fails on a copy with an inverted bank compare and on latency 3
against latency 4. The whole-size instances of the other units were not
compared.

## Results

| Version | Commit | Seed 1 | Seed 2 | Seed 3 | COMB | FF |
|---|---|---|---|---|---|---|
| before | 43667a4 | 119.65 | 115.59 | 121.74 | 5,108 | 4,995 |
| banked memories | a1d5151 | 127.10 | | | 5,140 | 5,343 |
| count enables, initial-clear flag | 2fdd27e | 124.69 | 137.59 | 118.81 | | |
| commit from a register, drain check, count over two cycles | 9e7e577 | 140.86 | 135.35 | 142.55 | | |
| open-frame count step | 12f44eb | 128.02 | 126.86 | 134.50 | 5,177 | 5,370 |
| registered write of the sum memories | fb2a865 | 127.63 | 139.68 | 150.08 | 5,217 | 5,671 |
| scrub hold from a flop | c2535dd | 134.39 | 116.60 | 145.56 | 5,226 | 5,672 |
| swap decision protected | b6ba1f5 | 145.88 | 145.48 | 139.74 | 5,213 | 5,676 |

Fmax is in MHz. Empty cells were not recorded, because the build folder of
seed 1 is reused by every run.

The unit does not meet 160 MHz. The spread between seeds is as large as the
effect of most steps, because the heap placer spreads the 72 EBR over the
whole width of the die and the logic sits in the middle. The last paths of
fb2a865 show it:

    seed 1  read_issue -> scrub write-back decision -> sum[1].ram.mem.0.5.WEA   (7.84 ns, 2.13 and 2.02 ns hops)
    seed 2  sum[0].ram.wr_en -> scrub write-back decision -> sum[0].ram.mem.0.9.WEA (7.16 ns)
    seed 3  sum[1].ram.mem.0.7.DOB0 -> sum[1].ram.banked.capture_word (6.66 ns, 2.40 ns of routing from x 6 to x 52)

The scrub hold of c2535dd took the write-back decision off the first two.
Its own paths are placement again:

    seed 1  sum[0].ram.mem.0.15.DOB6 -> sum[0].ram.banked.capture_word (7.44 ns, 3.18 ns from y 70 to y 16)
    seed 2  read_issue -> read address multiplexer -> sum[3].ram.mem.0.11.ADB4 (8.58 ns, 7.65 ns of routing in three hops)
    seed 3  sum[2].ram.mem.0.2.DOB0 -> sum[2].ram.banked.capture_word (6.87 ns, 2.61 ns from y 70 to y 23)

The unit's own logic on these paths is at most two LUTs deep. Closing them
needs each memory's EBRs and their capture registers placed together, or the
DP16KD output register in place of the fabric capture register.

The last commit, b6ba1f5, makes the one-cycle swap decision a protected register,
because an upset in a plain flop there would make a swap or clear that was
never requested. Its paths are control paths again, 6.86 to 7.16 ns with 0.8
to 1.8 ns per hop:

    seed 1  commit_reg -> forwarded active buffer -> take decision -> frames.frame_reg (6.86 ns)
    seed 2  read_issue -> scrub write-back decision -> sum[0].ram.mem.0.1.WEA (6.87 ns)
    seed 3  frames.in_frame_reg -> count step -> frames.count[0].count_reg (7.16 ns)

These would need one more register stage each, in the take decision, the
write-back enable and the count enables.

## Middle-column strip

`PREPLACE=flow/accum_strip.py` confines every cell of the unit to x 38 to 82,
the 18 EBR columns per EBR row that the architecture plans for the
accumulators. At c2535dd it made the result worse, 123.35, 119.26 and 127.40
MHz on seeds 1 to 3, because a memory's EBRs now span the four EBR rows and
the capture registers sit between them:

    seed 1  sum[3].ram.mem.0.13.DOB7 -> sum[3].ram.banked.capture_word (8.11 ns, 3.84 ns from y 82 to y 9)
    seed 2  read_issue -> scrub write-back decision -> sum[0].ram.mem.0.8.WEA (8.39 ns, 7.14 ns of routing)

A strip alone does not help. Each memory's EBRs would have to sit in one or two
EBR rows with their capture registers beside them.

## Not checked

The whole-design synthesis and place and route were not run. The DP16KD
output register, which would remove the 4.26 ns clock-to-output from every
read path, cannot be inferred by Yosys and was not tried through a direct
instance. The unit's area grows by 681 flip-flops (capture registers of every
bank, the registered write data and the count pipeline) and 105 logic cells,
from 5,108 TRELLIS_COMB and 4,995 flip-flops to 5,213 and 5,676. The static
placer was not tried again.

The counted-frame rule of at least four bins is new. The transform's frames
are 4,096 bins long and every counted frame in the tests is full length, so
no test exercises a shorter counted frame. Before this work a counted frame
needed at least three bins for the same reason, which the specification did
not state.
