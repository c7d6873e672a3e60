4,096-point FFT
===============

One FFT unit (``fft``, rtl/fft) serves both receivers. It multiplies a real
frame of 4,096 samples by a periodic Hann window and transforms it in a
radix-2\ :sup:`2` single-path delay-feedback (R2\ :sup:`2`\ SDF) pipeline of
six stages. It takes one sample per DSP cycle and emits one complex bin per
cycle, in bit-reversed order, with the natural bin index beside it. The
wrapper ``fft_shared`` feeds it receiver A's frame and then receiver B's frame
of each burst, and delays A's bins by one frame in a block RAM, so that
X_A[k] and X_B[k] reach the accumulator in the same cycle (see "Shared
transform").

The bit-exact model is ``pna.fft``. ``pna.fft.transform`` returns the bins in
the order in which the unit emits them and ``pna.fft.spectrum`` returns them
in natural order. Tables are written by ``scripts/gen_fft_window.py`` and
``scripts/gen_fft_twiddle.py`` from the same model functions.

Ports
-----

All ports are in the dsp domain (``clk_dsp``).

===================== === ===== ==================================================
Port                  Dir Width Use
===================== === ===== ==================================================
``clk``               in  1     DSP clock, 120 MHz
``rst``               in  1     datapath reset (``rst`` of the domain's
                                ``reset_sync_tmr``)
``rst_p``             in  3     reset of the three protected copies
``in_valid``          in  1     sample present
``in_first``          in  1     first sample of a frame, with ``in_valid``
``in_data``           in  16    frame sample, signed
``in_band``           in  2     band of the frame, taken with ``in_first``
``in_receiver``       in  1     receiver tag of the frame (0 for A, 1 for B),
                                taken with ``in_first``
``in_frame_ok``       in  1     frame flag, taken with ``in_first``
``out_valid``         out 1     bin present
``out_first``         out 1     first bin of a frame (bin 0)
``out_last``          out 1     last bin of a frame (bin 4,095)
``out_re``            out 24    real part, signed
``out_im``            out 24    imaginary part, signed
``out_bin``           out 12    natural index of the bin
``out_band``          out 2     band of the frame
``out_receiver``      out 1     receiver tag of the frame
``out_frame_ok``      out 1     frame flag, final with ``out_last``
``busy``              out 1     a frame is in flight, memories in use
``frame_dropped``     out 1     one-cycle pulse when a frame is cut short
``ecc_corrected``     out 9     one pulse per corrected read, per memory
``ecc_uncorrectable`` out 9     one pulse per uncorrectable read, per memory
===================== === ===== ==================================================

The bits of ``ecc_corrected`` and ``ecc_uncorrectable`` follow the memory
table below (bit 0 is the window table). They include scrub reads, so that
the error counts can be kept per memory outside the unit.

Frames
------

A frame starts in a cycle with ``in_valid`` and ``in_first`` both high. That
cycle carries sample 0, and the next 4,095 cycles must carry samples 1 to
4,095 with ``in_valid`` high. A new frame may start in the cycle after
sample 4,095 of the previous one, so the minimum gap between bursts is zero.
Any longer gap is allowed. Outside a frame ``in_valid`` is ignored.

``out_first`` is high 4,148 cycles after ``in_first``, both counted at the
rising edges that sample them. The frame's 4,096 bins follow in consecutive
cycles, ``out_last`` marks the last one, and ``out_valid`` stays high between
them. Output position j (0 to 4,095) carries bin ``bitrev12(j)``, which is the
value of ``out_bin``. The latency is the same for every frame and every gap.

Each frame keeps its own band, receiver tag and flag. ``out_frame_ok`` is low when
``in_frame_ok`` was low at the start, when a sample of the frame came without
``in_valid`` (that sample is taken as zero), or when any memory of the unit
gave an uncorrectable read while the frame was in flight. Because an error
can arrive while a frame is leaving, the flag may fall during the frame, and
its value with ``out_last`` is the one that counts.

A frame that is cut short by a new ``in_first`` before its sample 4,095 is
dropped. It produces no output, ``frame_dropped`` pulses, and the frame
before it and the new frame are transformed correctly.

While ``rst`` and ``rst_p`` are high the unit accepts no sample and emits no
bin. A reset ends every frame in flight, so a frame that is leaving at that
moment ends without ``out_last``. The first frame may start in the first cycle
after the reset ends. Both resets come from the same ``reset_sync_tmr`` and
are asserted together.

Arithmetic
----------

All roundings are to nearest with ties to even. Dropping ``s`` bits of ``v``
gives ``(v + 2**(s-1) - 1 + bit_s(v)) >> s`` with an arithmetic shift, which
has no bias where ties are frequent (trivial twiddles give a tie in every
second sample).

**Window.** The table holds ``T[r] = floor(32768 (1 - cos(2 pi r / 4096)) + 0.5)``
for r = 0 to 1,023 (15 bits, largest 32,718). For the sample index
n = 1024 q + r the coefficient ``w[n]`` (1.0 = 65,536) is

* 0, 32,768, 65,536, 32,768 for q = 0, 1, 2, 3 when r = 0,
* otherwise ``T[a]`` with a = r for even q and a = 1,024 - r for odd q,
  subtracted from 65,536 when q is 1 or 2.

So ``w[n] + w[n + 2048] = 65536`` exactly and ``w`` is symmetric. The
windowed sample is ``x[n] w[n]`` rounded by 12 bits, 20 bits wide with 4
fraction bits.

**Stages.** Stage s (1 to 6) transforms blocks of M = 4096 / 4^(s-1) stream
positions. Positions count from 0 at the first sample of a frame as it passes
the point concerned. Each stage has two butterflies and, for s < 6, a
rotation.

The first butterfly pairs position p of the first half of each block with
position p + M/2. It emits the sum at p and the difference at p + M/2. The
second butterfly does the same within each half block, with the element at
p + M/4 multiplied by -j first when it lies in the second half of the block
(-j (a + jb) = b - ja). Butterflies grow by one bit and do not round.

The rotation multiplies position p by ``W = c + jd``, the twiddle
``exp(-j 2 pi e / M)`` in Q16, with

    e = (p mod M/4) x {0, 2, 1, 3}[(p mod M) div (M/4)]

The twiddle is taken from one table of the quarter period, ``C[r]`` and
``S[r]`` = ``floor(65536 cos(2 pi r / 4096) + 0.5)`` and the same with sine,
for r = 0 to 1,023 (17 bits each). With u = e x 4^(s-1) (always below 3,072),
Q = u div 1,024 and r = u mod 1,024, the twiddle is (C, -S), (-S, -C) or
(-C, S) for Q = 0, 1, 2. The product uses three multiplications,

    k1 = c (a + b),  k2 = a (d - c),  k3 = b (c + d)

and the result ``(k1 - k3, k1 + k2)`` is rounded by 17 bits, so each rotation
coarsens the LSB by a factor of two. The unit splits each product at bit 17 of
the data operand into two 18 x 18 products, which is exact. It forms the
products with the first-quadrant twiddle (C, -S) only and applies the quarter
turn after the sums, as (re, im), (im, -re) or (-re, -im) for Q = 0, 1, 2.
The sums are then exactly those of the twiddle of quadrant Q, and because
rounding to even is symmetric, a negated result is rounded as the complement
of the kept bits plus the complement of the round bit. No twiddle term is
negated, so the coefficient logic needs two adders instead of six.

**Output.** The last butterfly's result (27 bits) is rounded by 2 bits and
saturated to 24 bits. The saturation is a guard. The bound given below is
reached only by a constant frame of -32,768, whose bin 0 is exactly -2^23.

======= =========== ============ =============== =============== ============
Stage   Input width Input LSB    After butterfly After butterfly Rotation out
                                 one             two
======= =========== ============ =============== =============== ============
1       20 (real)   2^-4         21 (real)       22              21, 2^-3
2       21          2^-3         22              23              22, 2^-2
3       22          2^-2         23              24              23, 2^-1
4       23          2^-1         24              25              24, 1
5       24          1            25              26              25, 2
6       25          2            26              27              24 at 8
======= =========== ============ =============== =============== ============

LSBs are in units of the input sample LSB. The output LSB is 8 input LSBs,
so ``out = round(X[k] / 8)`` where ``X[k]`` is the DFT of the windowed frame.

Word widths and scaling
-----------------------

The window sums to 2,048 and each pair of samples half a frame apart sums to
1, so a node after L butterfly levels combines 2^L samples whose window
values sum to at most 2^(L-1). Its magnitude is at most 2^(14+L) input LSBs,
and the outputs are at most 2^26 input LSBs, which is 2^23 at the output LSB.
Every rotation output carries one bit above that bound, for the rotation
gain of a rounded twiddle, and the butterflies grow by a bit each on top of
it, so no stage can overflow. ``pna.fft.transform(..., check=True)`` checks
every width, and the model tests run it on full-scale patterns.

The LSBs are set by the noise that each rounding adds. The receiver floor is
assumed to be white noise of at least 2 LSB rms at the frame sample in every
band, which is the level that the band gain shift is expected to set. Its
level in one bin is
2^2 x sum(w^2) = 4 x 1,536 = 6,144 input LSB squared. A rounding to LSB q
on both parts of a node after L levels adds q^2 / 6, and each bin gathers
2^(12-L) such nodes with unit weight.

============================= ===================== ======================
Rounding                      Added noise per bin   Input LSB squared
============================= ===================== ======================
window, q = 2^-4, real        4,096 q^2 / 12        1.3
each of five rotations        2^(12-2s) q^2 / 6     2.7 each, 13.3
output, LSB 2 to 8            (64 - 4) / 12 x 2     10.0
total                                               24.7
============================= ===================== ======================

The total is 24 dB under the floor. The model measures 27.7 input LSB
squared per bin over 128 frames of noise at 2 LSB rms, which is 23.5 dB, and
the worst block of 89 bins is 23.2 dB (``tests/model/test_fft.py``). The
20 dB margin therefore holds down to a
floor of 1.34 LSB rms. The output LSB is fixed by the 24-bit boundary and the
bound above, and its rounding is the largest single term.

Memories
--------

Delay lines of 256 samples and longer are block RAMs through ``ecc_ram``.
Delay lines of 4 to 128 samples are in LUT RAM, as a chain of segments of at
most 16 words on one pointer. Every segment but the last is read at the
address being written, before the write, and feeds the next one, so no read
multiplexer is needed. The last one is read one address ahead into a register,
and the delays of 2 and 1 are registers. The LUT RAM lines hold samples of the
frame in flight only, so an upset in them is a datapath upset that disturbs
one frame, and they carry no SECDED. The window table and the twiddle tables
of stages 1 and 2 are ``ecc_rom`` images. The tables of stages 3 to 5 (64, 16
and 4 entries) are logic. Each block RAM is read and written in every cycle
from a frame start until 16 cycles after its last access for the newest frame,
and its scrubber runs in the other cycles. Every memory and every rotation has
its own registered enable for this, so that no enable net spans the unit.

===== ===================== ===== ========= ========= ===
Bit   Memory                Words Data bits Code bits EBR
===== ===================== ===== ========= ========= ===
0     window table          1,024 15        21        2
1     stage 1, first delay  2,048 21        27        3
2     stage 1, second delay 1,024 44        51        3
3     stage 1 twiddles      1,024 34        41        3
4     stage 2, first delay  512   44        51        2
5     stage 2, second delay 256   46        53        2
6     stage 2 twiddles      256   34        41        2
===== ===================== ===== ========= ========= ===

Bits 7 and 8 of the error outputs stay low, because the stage 3 delays (128
and 64 samples) are in LUT RAM. The unit takes 17 EBR.

The first delay of stage 1 holds only real values, because the input is real.
Complex words hold the real part in the low half. Twiddle words hold C in
bits 16 to 0 and S in bits 33 to 17. The ROM images are
``rtl/fft/fft_window.hex`` and ``rtl/fft/fft_twiddle_1.hex`` and ``_2.hex``,
encoded with ``pna.secded``, and ``INIT_FILE`` paths are relative to the
repository root, where synthesis and the testbenches run.

``busy`` rises with a frame start and falls 8,244 cycles after the last one,
and every memory's enable falls earlier. A burst carries two frames, and the
enable of the largest memory (stage 1, first delay) falls 6,168 cycles after
the second frame starts, so one burst keeps it busy for 10,265 cycles. Two
bursts in a band 0 period of 32,768 cycles leave at least 12,238 idle cycles,
more than the 10,240 that a sweep of its 2,048 words takes at 5 cycles per
scrub step. The scheduler can put three bursts into one period (a lower-band
burst taken just before a band 0 frame completes, the band 0 burst and the
next lower-band burst), which can leave the stage 2 memories about 4,000 idle
cycles. Any two consecutive periods leave more than a sweep needs, so every
memory of the unit is swept within three band 0 periods, 819 us.

Pipeline and latency
--------------------

Each butterfly registers its output, so it emits stream position p at the
time of its input position p + D, one cycle later (D is its delay). A block RAM
delay is written one cycle after its input and read four addresses ahead of
its write pointer, which gives the same D-cycle loop as a register delay.
Every block RAM and ROM uses the four-cycle read of ``ecc_ram``
(``READ_LATENCY`` 4), which registers the raw word before the syndrome. The
window takes 8 cycles (address register, four for the table read,
coefficient, product, rounding). Each rotation takes 6 (operand sums,
operand registers at the multipliers, products, partial-product sums,
complex sums, rounding), with its table read issued five cycles ahead of its
input. The output rounding and the port register take 2.

=============== ==================================== ======
Element         Delay                                Cycles
=============== ==================================== ======
input register                                       1
window                                               8
butterflies     4,095 of delay plus 12 registers     4,107
rotations       5 x 6                                30
output                                               2
total           port to port                         4,148
=============== ==================================== ======

Sequencing
----------

The protected state is in ``fft_control``. Two frame slots hold the age of
the newest frame and of the one before it (cycles since ``in_first``, 14
bits, saturating), each with its band and flag, and an output sequencer holds
the output position with the band, receiver tag and flag of the frame that is
leaving. All of them are ``tmr_reg``. Every element restarts its own position count from a
registered one-cycle token that ``fft_control`` derives from the voted ages,
so a count or a token hit by an upset is put right by the next frame. A delay
RAM's read and write addresses both follow one free-running pointer, so an
upset in it only misplaces the words already stored. An upset in the
datapath therefore disturbs at most the two frames in flight.

Shared transform
----------------

``fft_shared`` (rtl/fft) holds the receiver select, the one ``fft`` instance
and the delay line of receiver A's bins. The frame scheduler streams each
burst as two frames back to back on the same band, receiver A's (pass A) and
then receiver B's (pass B), and its protected select chooses between the two
decimators' ``frame_data``. The select is also the frame's receiver tag.

Every bin of an A frame is written to a 4,096-word ``ecc_ram`` at its output
position j, with the frame flag beside it. Because the FFT's latency is the
same for every frame and pass B starts in the cycle after pass A ends, bin j
of the B frame leaves the FFT exactly 4,096 cycles after bin j of the A frame.
The write and the read are registered in front of the RAM, so its inputs
and the SECDED encoder start at flip-flops that feed nothing else. A bin is
therefore written one cycle after it leaves the FFT. The read request for
position j + 5 is made with the bin at position j, from A's last five bins on
through B's frame, and reaches the RAM one cycle later, so the word for
position j arrives with B's bin j and the read address never equals the
address written in the same cycle. The pair leaves through
one register, with B's band, index, first and last flags.

``out_frame_ok`` is high when both frame flags are high and every bin of the
B frame met a clean read of the delay line. A B frame that did not start in
the cycle after its A frame ended misses the reads of its first bins, so it
leaves with the flag low. So does a pair in which a delay-line read was
uncorrectable. An A frame without a B frame leaves nothing.

``out_first`` of a pair is high 4,149 cycles after ``in_first`` of its B frame,
which is 8,245 cycles after the A frame started.

===================== === ===== ==================================================
Port                  Dir Width Use
===================== === ===== ==================================================
``clk``, ``rst``,     in        as for ``fft``
``rst_p``
``in_valid``,         in  1     as for ``fft``, from the frame scheduler
``in_first``
``in_select``         in  1     receiver of the sample (0 for A, 1 for B),
                                protected in the scheduler
``in_data_a``,        in  16    frame samples of receivers A and B
``in_data_b``
``in_band``,          in        as for ``fft``
``in_frame_ok``
``out_valid``         out 1     bin pair present
``out_first``,        out 1     first and last bin pair of a frame
``out_last``
``out_re_a``,         out 24    receiver A bin, signed
``out_im_a``
``out_re_b``,         out 24    receiver B bin, signed
``out_im_b``
``out_bin``           out 12    natural index of the bin
``out_band``          out 2     band of the frame
``out_frame_ok``      out 1     both frames valid and paired, final with
                                ``out_last``
``busy``,             out 1     as for ``fft``
``frame_dropped``
``ecc_corrected``     out 10    bits 8 to 0 as for ``fft``, bit 9 the delay line
``ecc_uncorrectable`` out 10    same layout
``delay_sweeps``      out 16    completed scrub sweeps of the delay line
===================== === ===== ==================================================

In the DSP core's error vectors (``ecc_corrected`` and ``ecc_uncorrectable`` of
``dsp_core``), bit 16 is the OR of the FFT's nine flags and bit 17 is the
delay line. The vector keeps its width of 22 bits.

The delay line holds 4,096 words of 49 bits (48 data bits and the frame flag),
56 with the Hsiao code, in 14 EBR. Its scrubber reads in every cycle without a
user read, which leaves 4,096 busy cycles per burst. With two bursts in a
band 0 period, 24,576 cycles of every period are free, more than the 20,480
that a sweep of 4,096 words takes at 5 cycles per step. A period with three
bursts leaves exactly 20,480, and any two consecutive periods leave at least
24,500, so the delay line is swept within three band 0 periods (819 us). The testbench measured at most
28,667 cycles (239 us) between two sweeps under that load. The pointer of
the delay line is the FFT's output position, which comes from the protected
output sequencer, so the delay line has no state of its own to protect. An
upset in a stored word is corrected on the read, and an upset in the output
registers or in the flag that tracks the reads disturbs one pair.

Verification
------------

``tests/model/test_fft.py`` checks the model against ``numpy.fft`` on
full-scale random frames (error per part at most 1.5 output LSB rms and 8 at
the peak), the 20 dB processing margin at a 2 LSB floor over 128 frames, the
widths on five full-scale patterns, the window and twiddle tables, the tone
spur bound, that the committed table images equal a fresh generation, and
that a frame takes under 20 ms. Each of the first three checks has a
companion test that runs it on a known-bad variant (natural order taken as
output order, truncation instead of rounding, a stage one bit too narrow)
and expects it to fail.

``tests/unit/fft/test_fft_unit.py`` runs ``fft_tb`` (Verilator) against the
model, bit for bit on every bin, with the band, flag, index and framing of
every output and the latency. The frames are full-scale noise, noise at the
floor, a tone, constant -32,768, alternating full scale, a frame with a
missing sample, a frame with ``in_frame_ok`` low, a frame cut short, gaps
of 0, 1, 2, 20, 57 and 5,000 cycles, a reset while one frame leaves and the
next enters followed by a frame in the first cycle after the reset, one
flipped bit in every live word of the stage 1 delay RAM (corrected, output
exact) and two flipped bits in one word (``out_frame_ok`` low). Two further
tests plant a fault in a copy of the RTL (the RAM read four addresses ahead
becomes three, the quarter order of the twiddle exponent loses its bit
reversal) and expect the testbench to fail.

``tests/unit/fft/test_fft_shared.py`` runs ``fft_shared_tb`` (Verilator) on
bursts of two frames and compares every pair bit for bit with the model's
transform of each receiver's frame (``pna.fft.transform``), with the index,
band, framing, flag and the cycle in which each pair leaves. The frames are
band 0 frames of both receivers from the model's band decimation, full-scale
noise, noise at the floor, a tone, constant -32,768 and alternating full
scale, with the other receiver's input driven with noise. The cases are
back-to-back bursts, gaps of 1, 57 and 5,000 cycles, an A frame with
``in_frame_ok`` low, a B frame with a missing sample, a B frame alone, an A
frame alone, a B frame one cycle after its A frame (flag low), a pass A cut
short by the next burst, a reset while a pair leaves and the next burst
enters, a reset in a pass B with nothing leaving, one flipped bit in a stored
A word (corrected, pair exact) and two flipped bits (flag low). A run at two
bursts per band 0 period measures the delay line's sweep interval, and no
case may read a delay-line word in the cycle in which it is written. Four
further tests plant a fault in a copy of ``fft_shared`` (select inverted, the
delay line read four positions ahead instead of five, the delay line read at
the write address, the read check reset on every bin) and expect the
testbench to fail.

At the top level, the upset campaign's testbench (``tests/faults/tb_faults.v``
at 07c1b75) was run with one flipped bit in the delay line at 1,180 us, while
receiver A's bins of the first band 0 pair are held, once in a drawn word and
once in the last word written. Both words were corrected by a read, and the
record and log of each run equalled those of the run without an upset. The row ``fft_bin_delay`` of ``tests/faults/test_upsets_top.py``
repeats the first of these runs. The rest of that campaign (slow) was not
rerun with the shared transform.

``tests/unit/fft/test_fft_fourstate.py`` runs ``fft`` and ``fft_shared`` in
Icarus after six reset cycles and checks that no control output is unknown in
the 40 cycles that follow. Its companion runs without a reset must fail.

Not run yet are a simulation of the synthesized netlist, a scrub write-back
meeting a frame start, upsets in the twiddle and window ROMs and in the
protected registers, and the whole upset campaign with the shared transform.

Resources and timing
--------------------

The figures come from ``flow/ooc.sh fft 160`` (Yosys ``synth_ecp5
-nowidelut``, nextpnr-ecp5 out of context, placer static, seed 1) for one
instance. Logic cells are LUT4 plus two per CCU2C, from Yosys ``stat``, and
the 207 LUT RAM cells (TRELLIS_DPR16X4) are listed apart.

======================== ============ ============ ========== ========
Resource                 Before       After        Estimate   Commit
======================== ============ ============ ========== ========
logic cells              8,374        6,936        4,600      3a880ee
LUT RAM cells            207          207                     3a880ee
flip-flops               8,068        7,539                   3a880ee
EBR (DP16KD)             17           17           22         3a880ee
MULT18X18D               31           31           16         3a880ee
Fmax, 160 MHz target     167.17 MHz   162.89 MHz              3a880ee
======================== ============ ============ ========== ========

The before column is 106fd91, whose FFT sources are those of 9c42cf3. The
figures of 3a880ee include the ``ecc_ram`` of e00a668. Other seeds and both
instances placed together were not run.

``fft_shared`` was run with ``flow/ooc.sh fft_shared 160`` on seeds 1 to 3,
seed 1 at commit 5ebdd6a and seeds 2 and 3 at de58eaa, whose only difference
is the width of one constant of the same value. The unit contains the FFT,
the receiver select and the delay line.

==================== ========== ========== ========== ========
Resource             Seed 1     Seed 2     Seed 3     Commit
==================== ========== ========== ========== ========
logic cells          7,342                            5ebdd6a
LUT RAM cells        207                              5ebdd6a
flip-flops           7,941                            5ebdd6a
EBR (DP16KD)         31                               5ebdd6a
MULT18X18D           31                               5ebdd6a
Fmax, 160 MHz target 156.79 MHz 168.58 MHz 158.93 MHz 5ebdd6a
==================== ========== ========== ========== ========

Seeds 1 and 3 miss 160 MHz. Their worst paths start in the FFT, at the
position counts of ``bf2_3`` (seed 1) and ``bf2_5`` (seed 3), which select
the butterfly operands, as in the FFT's own run at 3a880ee. No worst path
runs through the select or the delay line. The unit is 406 logic cells and
402 flip-flops larger than the FFT alone, for the delay line's SECDED
wrapper, its read address and the output registers of receiver A.

At commit 8879326 the delay line's write and read come from registers in
front of the RAM. ``flow/ooc.sh fft_shared 160`` gave 164.37, 164.45 and
160.98 MHz on seeds 1 to 3, against 153.44 MHz on seed 1 at 862f7f4 (seeds 2
and 3 not run there). The worst path of 8879326 on seed 1 runs inside a
rotator (``rot_3``).

The -j butterflies add an operand that is zero in the first half of each
block, so their sums need no output multiplexer, and the sign of the rotated
operand and the carry-in are taken into the same LUT and an extra low bit.

The multiplier count follows from the widths. Every rotation needs data of 22
to 26 bits for the 20 dB margin, so each of its three products takes two
multipliers (30), and the window takes one.

Known limitations
-----------------

A tone near full scale leaves spurs from the twiddle quantization of stages
4 and 5, whose tables repeat every 64 and 16 positions. A tone at -0.2 dBFS
gives its largest spur at -105 dBc (bin 1,324, the tone plus 1,024), and
``tests/model/test_fft.py`` holds it under -100 dBc. That spur is 7 dB above
a 2 LSB floor in the same frame. Q17 twiddles in a four-product rotation for
these two stages would lower it by about 6 dB at a cost of four more
multipliers.

The per-memory error counters of ``ecc_ram`` are left unconnected (Verilator
PINCONNECTEMPTY), and only the error pulses leave the unit.
