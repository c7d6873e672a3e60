Fractional-delay alignment and ratio
====================================

The alignment unit (``align``, rtl/align) delays the input phase of a
receiver so that it lines up with the output phase, scales it by 1/N and
subtracts it from the output phase. The delay is an integer part of 0 to
1,023 samples, taken from a block-RAM ring, and a fractional part, applied
by an 8-tap FIR. An instrumental-variable loop adapts the fractional part
once per block of 16 samples. Two instances are used:

========== ================ ================= ==================
Receiver   ``in_phase``     ``out_phase``     ``inst_phase``
========== ================ ================= ==================
A          ADC0 (DUT input) ADC2 (DUT output) ADC1
B          ADC1 (DUT input) ADC3 (DUT output) ADC0
========== ================ ================= ==================

The bit-exact model is ``pna.align``. The loop statistics come from
``pna.align_study`` (``python3 -m pna.align_study`` from model/), and the
run that decided the loop design is recorded in runs/align_study.md.

The loop adapts a single delay word, and the tap engine recomputes the seven
stored FIR taps from it in every block. A loop that adapts the seven taps
directly was built and measured first. Its convergence is set by the
eigenvalues of the instrument-regressor correlation matrix, which span a
range of 8.6 x 10\ :sup:`5` with the error low-pass below, so a
0.02-sample calibration error was still visible after half a second and the
best source rejection at 1 MHz was 59 dB. The delay loop has one eigenvalue
and converges in a few milliseconds.

Ports
-----

All ports are in the dsp domain.

=========================== === ===== ===============================================
Port                        Dir Width Use
=========================== === ===== ===============================================
``clk``                     in  1     DSP clock, 120 MHz
``rst``                     in  1     datapath reset
``rst_p``                   in  3     reset of the three protected copies
``in_valid``                in  1     sample strobe, one cycle in 16
``in_phase``                in  32    DUT input phase, unsigned cycle fraction
``out_phase``               in  32    DUT output phase
``inst_phase``              in  32    instrument phase (the other receiver's input)
``in_mag``, ``out_mag``,    in  24    carrier magnitudes of the three ADCs
``inst_mag``
``delay``                   in  10    integer delay D, 0 to 1,023 samples
``ratio``                   in  7     divider N, 1 to 64
``mu_shift``                in  5     step shift of the delay loop
``error_shift``             in  4     right shift of the error difference
``inst_shift``              in  4     right shift of the instrument difference
``threshold``               in  24    carrier-present threshold
``seed``                    in  18    calibrated fractional delay, Q1.16 sample
``reseed``                  in  1     one-cycle request to reload the seed
``out_valid``               out 1     residual present
``residual``                out 32    signed residual, LSB 2\ :sup:`-32` cycle
``out_invalid``             out 1     residual must not be counted, with ``out_valid``
``carrier_ok``              out 1     all three magnitudes at or above the threshold
``adapting``                out 1     loop adapting (refill complete, carrier present)
``delay_fault``             out 1     delay register outside its range
``delay_word``              out 32    delay register, Q2.30 sample
``ecc_corrected``           out 1     ring read corrected
``ecc_uncorrectable``       out 1     ring read uncorrectable
``ecc_corrected_count``     out 16    corrected ring reads
``ecc_uncorrectable_count`` out 16    uncorrectable ring reads
``scrub_sweeps``            out 16    completed scrub sweeps of the ring
=========================== === ===== ===============================================

Settings are static while the unit runs, except ``reseed``. A ratio outside
1 to 64 gives an undefined residual, so the register file must refuse it.

Timing
------

The unit works in slots. A slot starts with ``in_valid`` and has 16 cycles
(step 0 to 15). Every stage of the unit does its work for one sample within
one slot, and passes the sample to the next stage at a slot boundary.
``in_valid`` pulses must be at least 16 cycles apart. The outputs do not
depend on the spacing, but the latency does.

========= ================================================================
Slot      Work on sample m
========= ================================================================
m         ring write and read, instrument difference, clipping
m + 1     fractional-delay FIR, instrument low-pass
m + 2     ratio, residual (``out_valid`` at step 15)
m + 3     error difference and clipping
m + 4     error low-pass
m + 5     correlation with the instrument slope
========= ================================================================

With ``in_valid`` exactly every 16 cycles, ``out_valid`` for a sample is high
47 cycles after its ``in_valid``. The first two slots after reset produce no
output, and the last two samples before a reset are never emitted.

Arithmetic
----------

Phases and residuals are 32-bit words. A modular difference is the 32-bit
difference read as signed. Shifts of signed values are arithmetic, and
clipping saturates to the signed range of the stated width. Slot n is
counted from the first ``in_valid`` after reset.

Ring
~~~~

The ring holds 1,024 words of 47 bits: the input phase x[n] in bits 31..0
and the instrument word q[n-2] in bits 46..32. It is one ``ecc_ram`` with
four cycles of read latency (54-bit codewords, three DP16KD). The word is
taken into a register beside the RAM in step 1 of its slot, written in step 2
and read in step 3, so that the RAM's inputs come from flip-flops that feed
nothing else. The word read in slot n is the one written in slot n - D. Until D words have been written
since reset, the read gives zero, so that the unit is deterministic after
every reset.

Fractional-delay FIR
~~~~~~~~~~~~~~~~~~~~

The window holds w\ :sub:`k` = x[n-D-k], k = 0 to 7. The stored taps h\
:sub:`k` (k = 0, 1, 2, 4, 5, 6, 7) are 18-bit Q2.16. The centre tap is never
stored, because the filter works on differences from the centre sample and
its value is one minus the sum of the others. With d\ :sub:`k` the modular
difference w\ :sub:`k` - w\ :sub:`3`, split into a signed high half d\
:sub:`k` >> 16 and an unsigned low half d\ :sub:`k` & 0xFFFF:

    a[n] = w\ :sub:`3` + Σ h\ :sub:`k` (d\ :sub:`k` >> 16)
    + ((Σ h\ :sub:`k` (d\ :sub:`k` & 0xFFFF) + 2\ :sup:`15`) >> 16)   (mod 2\ :sup:`32`)

This equals w\ :sub:`3` plus Σ h\ :sub:`k` d\ :sub:`k` / 2\ :sup:`16`
rounded half up. A phase wrap inside the window does not matter as long as
the phase moves less than half a cycle between any window sample and the
centre. The FIR delay is 3.5 + u samples, where u is the loop's delay word.

Ratio
~~~~~

The increment Δa[n] = a[n] - a[n-1] (modular) is divided by N with the
remainder carried:

    q = floor(Δa / N), r = Δa - qN,
    t = r + R[n-1], c = (t ≥ N), R[n] = t - cN,
    s[n] = s[n-1] + q + c   (mod 2\ :sup:`32`)

so s[n] is exactly floor(A[n] / N), where A is the sum of all increments
since reset, and never drifts. The hardware divides with a radix-8 digit
recurrence over 11 cycles. The residual is

    e[n] = z[n-3] - s[n]   (modular, signed)

where z is ``out_phase``. The three-sample delay of z matches the FIR
centre, so that the total alignment is D + 0.5 + u samples. Registers a, s,
R, e and the z delay line are cleared by reset.

Error and instrument paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both paths take a first difference, shift it right, clip it to 16 bits and
low-pass it with the same 21-tap symmetric FIR (sum 65,536):

    -240, -684, -473, 956, 1981, -32, -4024, -3693, 5823, 19840, 26628,
    19840, 5823, -3693, -4024, -32, 1981, 956, -473, -684, -240

The filter is flat within 0.3 dB to 1 MHz and at least 47 dB down from 2 MHz
to 3.75 MHz, which keeps the fit where offsets are reported. A boxcar
cascade droops 17.6 dB at 1 MHz, so the loop hardly sees errors there.

============= ===== ===================================================
Quantity      Width Definition
============= ===== ===================================================
u\ :sub:`e`   16    clip16((e[n] - e[n-1]) >> error_shift)
ε             18    clip18((Σ c\ :sub:`j` u\ :sub:`e`\ [n-j]) >> 13)
u\ :sub:`v`   16    clip16((v[n] - v[n-1]) >> inst_shift)
q             15    clip15((Σ c\ :sub:`j` u\ :sub:`v`\ [n-j]) >> 15)
ι             16    q[m-4-D] - q[m-3-D]
============= ===== ===================================================

v is ``inst_phase``. ι is the slope of the instrument at the FIR centre,
taken from the ring together with the input phase.

Loop
~~~~

The gradient of block b is g = Σ ε[m] ι[m] over m = 16b - 5 to 16b + 10
(38 bits, exact). In slot 16(b+1), if an update is allowed, the 32-bit delay
register becomes

    u ← clip(u + clip(g >> mu_shift, -2\ :sup:`21`, 2\ :sup:`21`), -2\ :sup:`30`, 2\ :sup:`30` - 1)

in Q2.30, so the fractional delay stays within -1 to +1 sample of 3.5 and
moves by at most 2\ :sup:`-9` sample per block. The loop gain scales with
2\ :sup:`-(error_shift + mu_shift)`, and error_shift + mu_shift = 18 gives
a time constant near 1,000 blocks (2 ms). The host sets ``error_shift`` so
that the differenced residual, which includes the source left above 2 MHz,
has an rms near 2\ :sup:`12` after the shift, and ``inst_shift`` so that the
differenced instrument has the same.

The tap engine then evaluates the Lagrange interpolator for a delay of 3.5
+ u by Horner's rule. With the slope word t = u[30:13] (18 bits, Q1.17) and
y = C\ :sub:`k,7`, each of the seven steps p = 6 down to 0 is

    y ← wrap18(((y t + 2\ :sup:`16`) >> 17) + C\ :sub:`k,p`)

and the tap is the final y. The coefficients C (Q2.16) are:

===== ======= ======= ======== ======== ======= ======= ===== =====
Tap   p = 0   1       2        3        4       5       6     7
===== ======= ======= ======== ======== ======= ======= ===== =====
0     -160    46      737      -210     -398    114     46    -13
1     1568    -627    -7097    2839     3356    -1343   -228  91
2     -7840   5227    33254    -22170   -7680   5120    410   -273
4     39200   78400   -26894   -53788   4722    9444    -228  -455
5     -7840   -5227   33254    22170    -7680   -5120   410   273
6     1568    627     -7097    -2839    3356    1343    -228  -91
7     -160    -46     737      210      -398    -114    46    13
===== ======= ======= ======== ======== ======= ======= ===== =====

The engine runs every block, updated or not, and the FIR takes the new taps
at the start of slot 16(b+1) + 4. Sample n is filtered with the taps latched
in the last slot of the form 16b + 4 at or before n + 1. The Lagrange taps
leave an in-band error under -70 dB up to 1 MHz for every u from -1 to 1,
with the coefficients rounded as above.

Control
-------

The control state is protected (``tmr_reg``): block counter, ring pointer,
fill count, refill count, carrier-lost flag, seed request, update window and
update permission. The delay register is protected too, because it is the
only state of the loop that lasts. The step strobes within a slot are a
delay line of ``in_valid``, so an upset there misplaces one step of one slot
and then shifts out. The control is
evaluated in step 2 of every slot n:

* ok[n]: all three magnitudes are at or above ``threshold``.
* An event is a ``reseed`` pulse seen since step 2 of the last slot, a delay
  register outside its range (``delay_fault``), or ok[n] after a slot
  without carrier.
* The refill count goes to zero on an event or while ok[n] is low, and
  otherwise counts up to 1,056.
* adapt[n] is ok[n] with the count at 1,056. ``adapting`` shows it, and
  ``out_invalid`` of sample n is its inverse.
* An event requests the seed. Reset requests it too and clears the count.

In slot 16b, the tap engine loads the seed (``seed`` saturated to the range
of -65,536 to 65,535, one sample either way, and shifted left by 14) if it is
requested, and otherwise applies the update if adapt[m] was high for
every slot m of the gradient window (16b - 21 to 16b - 6). A carrier loss
therefore freezes the loop at once and flags the average, and its return
reloads the seed and waits for the refill.

The refill count covers everything behind the carrier check. ε[m] and ι[m]
depend on inputs back to slot m - 28 - D, so with D = 1,023 they are all
valid 1,051 slots after an event. The count of 1,056 keeps five slots of
margin.

Upsets
------

The delay register is voted, and the taps are recomputed from it in every
block. The other registers of the unit are not protected.

============================== =============================================
Upset                          Effect and recovery
============================== =============================================
one copy of a protected        masked by the vote and rewritten from it in
register                       the next cycle
tap register, MSB or other     replaced at the next latch, at most 16
                               samples filtered with it
gradient, step or limit flag   one update, a delay step of at most 2\ :sup:`-9`
                               sample, corrected by the loop
low-pass or window register    a disturbance of the next few samples and at
                               most one update
ratio remainder                returns below N within 64 samples
scaled phase s                 a static residual step, absorbed by the
                               unwrap and DC removal after the average
============================== =============================================

If the voted delay word itself changes (two copies upset), the range check
catches bits 31 and 30. The seed is reloaded at the next block start, and
the loop is frozen and the residual flagged for at most 1,072 slots
(143 us). A change of a lower bit is a step of less than one sample, which
the loop removes like a wrong seed. The study (runs/align_study.md) gives
the time to come back within 0.001 sample for such steps and for seeds up
to 1.49 samples off.

Ring words carry SECDED, so a flipped bit in the ring is corrected on the
read.

Resources and timing
--------------------

The unit uses three DP16KD for the ring and six MULT18X18D: two for the FIR
(high and low halves of the difference), one per low-pass, one for the
correlation and one for the tap engine. The two 21-tap low-pass delay lines
hold 672 of its flip-flops. Out-of-context results at 160 MHz are kept in
runs/align_study.md.

The step limit and the ring inputs start at flip-flops (commit 8879326). The
step's synchronous clear comes from a registered compare, one LUT level where
the synthesized netlist of 862f7f4 has five from ``fine``, and the ring's
data inputs are five LUT levels of SECDED encoder from a register that feeds
only the RAM. ``flow/ooc.sh align 160`` gave:

=========== ========== ========== ==========
Commit      Seed 1     Seed 2     Seed 3
=========== ========== ========== ==========
862f7f4     158.05 MHz 171.97 MHz not run
8879326     176.24 MHz 168.12 MHz 174.76 MHz
=========== ========== ========== ==========

The seed 1 figure of 8879326 was taken on 52c59ab, whose aligner RTL is the
same. The worst paths of both commits on seed 1 run in the ratio divider.
