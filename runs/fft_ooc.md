# FFT, out of context at 160 MHz

Runs of `flow/ooc.sh fft 160` (Yosys 0.69 `synth_ecp5 -nowidelut`,
nextpnr-ecp5 0.11, LFE5U-85F, speed grade 8, `--placer static`, seed 1) on one
FFT instance. LUT counts are TRELLIS_COMB cells, which count a CCU2C as two.

The first full build failed at 114.7 MHz. Every element compared the voted
frame ages with its own start constant, Yosys shared the compare logic across
the whole unit, and the path ran from a protected age register through that
shared decode into the output sequencer's protected state:

    clk-to-q 0.40  control.age_cur_reg.copy0.q_TRELLIS_FF_Q_9.Q
    ...
    setup         control.out_meta_reg.copy0.q_TRELLIS_FF_Q_2.DI   (8.72 ns, 6.89 routing)

The control now registers one start token per element and sends a single bit
to each. The next run failed at 126.2 MHz inside `ecc_ram`, from the DP16KD
output (4.26 ns clock to output) through the syndrome tree (7.93 ns). Three
more causes were found by timing the unit with a local copy of `ecc_ram` that
registers the raw word, which the primitive now offers as `READ_LATENCY` 4.
They were the OR of the nine memories' error flags into the protected frame
flag (9.02 ns, mostly routing), the unregistered window table address into
the scrubber's collision logic (7.90 ns), and the -j negation in the second
butterfly, whose carry chain fed the sum and difference chains (6.89 ns). The
flags are now registered twice on the way in, the table and delay-RAM read
addresses come from registers, and the negation is folded into the adders.

With the four-cycle memory reads the unit reached 154.5 MHz. The path ran
from a coefficient register, shared by the two halves of a split product, to
a MULT18X18D 29 columns away:

    clk-to-q 0.40  rot_5.d_minus_c_TRELLIS_FF_Q.Q
    routing  2.11  rot_5.d_minus_c[0] (65,57) -> (36,58)
    logic    3.07  rot_5.k2_high_TRELLIS_FF_Q_DI_MULT18X18D_P9.P23
    routing  0.90  -> k2_high register                              (6.47 ns)

Each multiplier was given its own coefficient register, which made it worse
(146.3 MHz): the placer put the new register 45 columns from its multiplier.
A second register layer on every multiplier operand, one cycle more per
rotation, let a register sit at each block and passed at 160.67 MHz, with 27
ps of slack. Its worst path formed the twiddle's sums and their negations in
two chained carry chains, which now take a register stage each, with the table
read one cycle earlier. That build failed at 152.7 MHz on the single `busy`
register, which reached every memory's enables and, through a gating LUT that
Yosys shared between instances, the scrubber logic of a twiddle ROM:

    clk-to-q 0.40  control.busy_TRELLIS_FF_Q.Q
    routing  2.28  bf1_1.ram.write_address_LUT4_D_Z[3] (73,45) -> (57,23)
    ...
    setup         rot_2.block.table_rom.ram.wb_pending_TRELLIS_FF_Q.LSR  (6.55 ns)

Every block RAM and rotation now has its own registered enable with its own
end of activity, and the window table's read enable comes from its own sample
count. That build passes at 167.06 MHz. Its worst path is a multiplier's own
output route to the product register (5.99 ns, 1.53 of it routing).

    clk-to-q 0.40  rot_5.d_minus_c_high_m_TRELLIS_FF_Q_17.Q
    logic    3.07  rot_5.a_high_MULT18X18D_B9.P5
    routing  1.53  -> product register (88,58) -> (102,57)       (5.99 ns)

Results move by several MHz between builds that differ in one path,
because the static placer starts from a different point, so one seed is weak
evidence.

| Version | Fmax, MHz | COMB | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| first (f81ce5f) | 114.67 | 9,275 | 8,990 | 21 | 31 |
| start tokens registered (017388d) | 126.18 | 9,209 | 9,070 | 21 | 31 |
| four-cycle memory reads (c5327fe) | 154.51 | 9,206 | 9,673 | 21 | 31 |
| coefficient register per multiplier (c76c93b) | 146.26 | 9,079 | 9,943 | 21 | 31 |
| second operand register layer (6c1f9d8) | 160.67 | 9,071 | 10,848 | 21 | 31 |
| coefficient sums in their own stage (213800f) | 152.74 | 9,095 | 11,295 | 21 | 31 |
| one enable per memory and rotation (4116b34) | 167.06 | 9,305 | 11,319 | 21 | 31 |
| same, seed 2 (4116b34) | 167.90 | | | | |
| twiddle tables as a module, same logic (7a18e5d) | 164.88 | 9,291 | 11,319 | 21 | 31 |

The same RTL with seed 2 (`flow/ooc.sh fft 160 2`) passes at 167.90 MHz.
The last build, whose only change is the stage 3 to 5 tables as a module,
passes at 164.88 MHz, and its worst path is in a delay RAM's scrubber
(`scrub_addr` compare into the write-back control).
Runs with the local `ecc_ram` copy are not listed, because that copy is not
part of the repository. Seeds 3 and 4, both instances together and placement
in the receivers' halves of the die were not run.

## Area

Whole-design synthesis left the device too full to place, and the two FFTs are
its largest part. Yosys `stat` per module (`synth_ecp5 -noflatten`) put about
3,700 logic cells in the twelve butterflies and 2,400 in the five rotations,
and 4,900 of the unit's 8,068 flip-flops in the rotations. Logic cells here
are LUT4 plus two per CCU2C. The encoders and decoders of the memories cannot
be read from that run, because their parity matrices are not propagated into
a module that is kept apart.

Three structures took most of it:

- Each -j butterfly formed both signs of the imaginary sum and difference and
  chose between them, then chose again between the sum and the feedback
  (340 cells for `bf2_4`).
- The LUT RAM delays of 128 and 64 samples read through an 8:1 and a 4:1
  multiplexer per bit (490 cells for `bf1_3`, 474 for `bf2_3`).
- Each rotation negated its twiddle terms in six 18-bit adders and chose
  among them by quadrant, and the logic tables of stages 3 to 5 passed a
  34-bit word through four registers.

The -j butterflies now add an operand that is zero in the first half, so the
sums need no output mux, and the sign of the imaginary operand goes into the
same LUT with the carry-in on an extra low bit. The LUT RAM delays are chains
of 16-word segments on one pointer, each read at the address being written
before the write, so the only register is the last segment's read. The
rotations multiply by the first-quadrant twiddle and apply the quarter turn
in the output rounding, which is exact because rounding to even is
symmetric. The stage 3 to 5 tables delay their address instead of the word.
The twiddle word register is a one-entry memory marked as logic, because a
plain register after the case table let Yosys take the table of stage 3 into
a DP16KD. The output is bit-exact, and the model is unchanged.

| Module, synthesized alone | Logic cells before | after | FF before | after |
|---|---|---|---|---|
| `bf2_4`, width 24, delay 16 | 340 | 263 | 110 | 110 |
| `bf1_3`, width 22, delay 128 | 490 | 201 | 107 | 104 |
| `bf2_3`, width 23, delay 64 | 474 | 255 | 110 | 108 |
| `rot_3` with its table | 729 | 597 | 1,030 | 918 |

The first build of the smaller unit (d668ef9) failed at 158.00 MHz. Its worst
path ran from a rotation's sum register through the 16-bit OR of the sticky
bits, the round bit, the quarter-turn select and into the carry chain of the
output rounding, 3.85 ns of it routing:

    clk-to-q 0.40  rot_3.full_re_TRELLIS_FF_Q_10.Q
    ...
    logic 1.25, routing 3.85, into out_re CCU2C chain              (FAIL at 160 MHz)

The bits below the half of a difference are nonzero exactly when those of its
two terms differ, so 3a880ee registers the sticky bits from the product terms
beside the sums, which leaves one LUT before the select. That build passes at
162.89 MHz, and its worst path starts at the position count of `bf2_3`, whose
half and quarter bits now select the operands of all four adders.

| Version | Fmax, MHz | Logic cells | LUT RAM | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| before (106fd91, FFT as 9c42cf3) | 167.17 | 8,374 | 207 | 8,068 | 17 | 31 |
| area cut (d668ef9) | 158.00 FAIL | 6,846 | 207 | 7,689 | 17 | 31 |
| sticky bits a stage early (3a880ee) | 162.89 | 6,936 | 207 | 7,539 | 17 | 31 |

The 3a880ee build includes the `ecc_ram` of e00a668, which accounts for part
of its difference from d668ef9. The logic cells fell by 17% and the
flip-flops by 7%, short of the 25% aimed at. Most of the remaining
flip-flops are the rotations' operand and product registers, which the
MULT18X18D input and output registers could hold if the multipliers were
instantiated, and the memories' SECDED logic was not changed. Seeds other
than 1, both instances together and the whole design were not run with the
smaller unit.

## Shared transform

`flow/ooc.sh fft_shared 160` times the FFT with the receiver select and the
4,096-word delay line of receiver A's bins (seed 1 at 5ebdd6a, seeds 2 and 3
at de58eaa, the same logic). Two of three seeds miss 160 MHz:

    seed 1  ERROR: Max frequency for clock 'clk': 156.79 MHz (FAIL at 160.00 MHz)
    seed 2  Info: Max frequency for clock 'clk': 168.58 MHz (PASS at 160.00 MHz)
    seed 3  ERROR: Max frequency for clock 'clk': 158.93 MHz (FAIL at 160.00 MHz)

The worst paths of seeds 1 and 3 start at the position counts of `bf2_3` and
`bf2_5`, the path that limited the FFT alone at 3a880ee, and that of seed 2
at a sum register of `rot_3`. None runs through the select or the delay line.
No change was made for these misses, and the FFT alone was not rerun.

| Unit | Logic cells | LUT RAM | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| `fft` alone (3a880ee) | 6,936 | 207 | 7,539 | 17 | 31 |
| `fft_shared` (5ebdd6a) | 7,342 | 207 | 7,941 | 31 | 31 |
