Whole-chain model and statistics
================================

The whole-chain model (``pna.system``) connects the unit models in the order
of the top level and produces the expected values for the top-level
testbench. It contains no arithmetic of its own. Four ADC streams at
120 MS/s pass through four DDCs (``pna.ddc``) and four CORDICs
(``pna.cordic``), then through the two alignment units (``pna.align``), the
band decimators (``pna.decim``), the frame scheduler (``pna.sched``), the FFT
of each receiver's frames (``pna.fft``) and the accumulators (``pna.accum`` with the table of
``pna.points``). The synthetic inputs come from ``pna.generator`` and are
described by case files in ``tests/cases``. ``pna.stats`` runs the model
statistics.

Chain
-----

=============================== ============================ =============================================
Stage                           Function                     Wiring
=============================== ============================ =============================================
down-conversion                 ``ddc.ddc``                  ADC0 and ADC1 on the input NCO word, ADC2 and
                                                             ADC3 on the output word, one dither seed per
                                                             ADC, common strobe phase
phase extraction                ``cordic.cordic``            one per ADC
alignment and ratio, receiver A ``align.align``              input ADC0, output ADC2, instrument ADC1
alignment and ratio, receiver B ``align.align``              input ADC1, output ADC3, instrument ADC0
band decimation                 ``decim.decimate``           starts at the first residual that the
                                                             alignment marks valid
frames                          ``sched.Scheduler``          bursts and ring contiguity
FFT                             ``fft.spectrum``             one per receiver, natural bin order
accumulation                    ``accum.Accumulator``        ``frame`` per band 0 frame, then ``swap``
=============================== ============================ =============================================

The band decimators start at the first valid residual, because the
residuals before the alignment's refill are not defined and a step there
would sit in every band's DC-removal state for many time constants.

Host settings are derived in ``system.settings_for`` as a host would set
them from its calibration:

* The integer delay is the whole part of the DUT delay, and the seed is the
  calibration seed for the fractional part (``system.seed_setting``). The
  statistics seed the exact delay and leave adaptation running, so every
  figure is taken with a filter at its own steady state. Convergence from a
  wrong seed is outside this section.
* The error shift brings the residual increments of a receiver whose ADCs
  sit at -150 dBc/Hz to about 2\ :sup:`12` LSB at the low-pass input, and the
  instrument shift does the same for the source increments, so that neither
  saturates the 16-bit input.
* The LMS step shift is 22 - log\ :sub:`2`\ N.
* Each band's gain shift is the largest that keeps the frame samples of the
  frames in use under half of the 16-bit range. The accumulator operand
  shift is the smallest that keeps every bin of those frames inside 18 bits.

Input cases
-----------

A case file is one YAML mapping. Phase noise levels are L(f) in dBc/Hz.

====================== ====================================================== ================
Field                  Meaning                                                Default
====================== ====================================================== ================
``name``               case name                                              required
``note``               free text                                              empty
``carrier_mhz``        input carrier, 1 to 55 MHz, sampled directly           required
``ratio``              N of the ratio 1/N, 1 to 64; the DUT output carrier    1
                       is the input carrier divided by N
``delay``              DUT delay, either ``samples`` (at 7.5 MS/s, integer    required
                       and fractional part) or ``ns``
``source``             common source phase noise as a sum of terms: ``white`` required, terms
                       (dBc/Hz), ``white_fm`` (1/f\ :sup:`2`, dBc/Hz at 1 Hz) optional
                       and ``flicker_fm`` (1/f\ :sup:`3`, dBc/Hz at 1 Hz)
``dut.white``          additive DUT phase noise, white, dBc/Hz                off
``dut.offset``         static DUT phase, cycles                               0
``receiver.floor``     phase noise floor of each ADC from thermal noise,      required, may be
                       dBc/Hz, one value or four                              empty
``receiver.jitter_fs`` aperture jitter of each ADC, fs rms, one value or      off
                       four
``amplitude``          carrier amplitude as a fraction of 14-bit full scale   0.9
``seed``               seed of every random term                              required
``dither_seeds``       four NCO dither seeds                                  fixed set
====================== ====================================================== ================

The input NCO word is the carrier rounded to 48 bits and then to a multiple
of N, so that the output word is exact. The generated carriers are exactly
the NCO frequencies. A case whose output carrier falls outside 1 to 55 MHz
(``divider_64``, 859 kHz) is refused on the 120 MS/s path and loads only for
the phase-domain path.

=================== =========================================================
Case                Use
=================== =========================================================
``amplifier_12mhz`` amplifier, 7.25-sample delay; base of the rejection,
                    recovery, offset and path-agreement runs
``divider_5``       divide-by-5 from 50 MHz, 12.25-sample delay
``divider_64``      divide-by-64 from 55 MHz, phase-domain path only
``divider_16_1mhz`` divide-by-16 from 16 MHz to 1 MHz with jitter and unequal
                    floors; base of the carrier runs
``short_frames``    every term on, short run for the top-level testbench
=================== =========================================================

Generators
----------

``generator.adc_streams`` makes the four ADC streams at 120 MS/s. Every term
is drawn from its own random stream, so turning one term off leaves the
others unchanged. The source phase is synthesized in the frequency domain
over the whole record and delayed there by the DUT delay, so the delay is
exact at every offset. ADC0 and ADC1 carry the source phase, and ADC2 and
ADC3 carry the source phase delayed and divided by N, plus the DUT phase and
the DUT's static phase. Each ADC adds its own white thermal noise, with a
density N\ :sub:`0` = L A\ :sup:`2` for the case's floor L and the carrier
amplitude A, and its own aperture jitter as a white phase term. Samples are
rounded and clipped to 14-bit two's complement.

The source and DUT modulation is kept below 4 MHz offset (and below 0.9 of
the distance of either carrier from 0 Hz and 60 MHz). Sidebands further out
would fold at 0 Hz or at 60 MHz and return near the carrier with their
phase reversed, so the residual would depend on the static carrier phase.
The analog front end removes them, and the DDC passes nothing beyond 2 MHz.

``generator.phase_streams`` makes the four CORDIC phase words at 7.5 MS/s
directly. Every term is shaped by the DDC's magnitude response and added at
the phase level, and the result is rounded to 32 bits. The CORDIC magnitude
is not generated, and the alignment's carrier threshold is off in these
runs.

The phase-domain path is used wherever a run must be longer than the
120 MS/s path allows, which is every band 1 to 3 figure. It is sound because
the DDC and the CORDIC are linear in the phase at the offsets concerned and
identical on the four ADCs, so they act on the phase noise as the DDC's
magnitude response does, and their own noise is far below a receiver's
floor. The 120 MS/s runs support this with three figures in the run record:
the band 0 residual level of the same case on both paths, the DDC and
CORDIC noise against a floating-point DDC on the same samples, and the
largest phase step at every carrier. The phase-domain path leaves out the
DDC and CORDIC noise, which the 120 MS/s figure bounds for band 0 and which
is white, so its level in bands 1 to 3 is the same.

Vector files
------------

``system.write_vectors`` writes the files for the top-level testbench into a
folder under ``build/``, and ``python3 -m pna.system --case short_frames --out
build/model/vectors`` does so for a case, with the band gains and the
operand shift derived from the run. Every file holds one value per line in lower-case
hexadecimal without a prefix, the first sample first.

======================= ============================================================
File                    Line
======================= ============================================================
``adc0.hex`` to         one 14-bit ADC sample, two's complement, 4 digits
``adc3.hex``
``residual_a.hex``,     32-bit residual (8 digits), a space, and the invalid flag
``residual_b.hex``      (1 digit), one line per 7.5 MS/s sample from the first slot
                        after reset
``snapshot.hex``        one 64-bit snapshot word (16 digits), in readout order: the
                        four header words, then four sums per point
======================= ============================================================

Residual sample m is emitted in the slot of sample m + 2, so a stream of
``count`` slots gives ``count - 2`` residuals. The snapshot holds the band 0
frames that start at the first valid residual and every 2,048 samples after
it, with one swap after the last frame.

Statistics
----------

``make stats`` runs ``python3 -m pna.stats --out runs/model_statistics.txt``
with ``model/`` on the path. The first line of the output names the commit,
and the second line gives a digest of every unit model in use, because unit
models can be newer than the commit. Every row states a value, the target
and one of met, missed, not shown (the run is too short to reach it) or not
run (a unit model is missing). The command exits with status 1 unless every
row is met.

Spectra are taken as in the instrument: frames of 4,096 samples with 50%
overlap, the Hann window, and points of the bin-to-point table. A band's
first frame starts after a settle interval of 2\ :sup:`20` samples at
7.5 MS/s (140 ms) and after the band's refill. At most 200 frames are used
per band.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Statistic
     - Measurement
     - Run
   * - Source rejection
     - Receiver A with the DUT and receiver noise off. The ratio of the
       input ADC's phase spectrum to the residual's, per point, both taken
       from the band words before the 16-bit frame rounding, because in a
       noise-free residual the leak in bands 2 and 3 is below the frame LSB
       even at the largest gain shift. The worst point from 1 Hz to 1 MHz
       must be at least 60 dB. Fractional delays 0, 1/4 and 1/2 sample at
       N = 1, 5 and 64.
     - phase-domain, 144,703,488 samples (19.3 s) each
   * - DUT recovery
     - Both receivers, white source 0, 20 and 40 dB above one receiver's
       floor (two ADCs at -150 dBc/Hz), DUT 10 dB under it. Re of the
       cross-spectrum from the bit-exact FFT and accumulator, averaged over
       the band's points with their bin counts as weights, against the DUT
       level times the DDC and decimator responses. Within 1 dB. A band
       whose two-sigma spread exceeds 1 dB is not shown.
     - phase-domain, 19.3 s at 0 dB, 4.47 s at 20 and 40 dB
   * - Processing noise, bands
     - The bit-exact accumulator operands less a floating-point replay of
       DC removal, gain, window and FFT from the same band words, per point,
       against one receiver's floor times the band's response. The worst
       point must be at least 20 dB under the floor.
     - the DUT recovery runs
   * - Processing noise, DDC and CORDIC
     - The bit-exact phase of ADC0 and ADC2 less the phase of
       ``ddc.ddc_float`` on the same samples, highest level from 93.75 kHz
       to 1 MHz, against one receiver's floor.
     - 120 MS/s, 1,048,576 ADC samples, ``amplifier_12mhz`` and
       ``divider_16_1mhz``
   * - Carriers
     - ADC streams at 1, 2.5, 3.25, 30 and 55 MHz on all four ADCs, and the
       ``divider_16_1mhz`` case with 1 MHz on ADC2 and ADC3. The source is
       white at -130 dBc/Hz, so ordinary steps stay near 2 x 10\ :sup:`-4`
       cycle. Largest sample-to-sample phase step of the four CORDIC outputs
       (under 10\ :sup:`-3` cycle) and the lowest magnitude over the median.
     - 120 MS/s, 131,072 ADC samples each
   * - Residual offsets
     - The DUT's static phase is moved so that receiver A's static residual
       is 0.499 and then 0.5 cycle. Band 0 and 1 spectra must stay within
       0.1 dB of the spectra at the case's own offset. On the phase-domain
       path the residual moves by a constant, so the spectra should come out
       equal. On the 120 MS/s path the band 0 level is compared.
     - phase-domain, 4,194,304 samples; 120 MS/s, 1,442,816 ADC samples
   * - Path agreement
     - Band 0 residual level of receiver A for ``amplifier_12mhz`` on both
       paths, within 0.5 dB.
     - as the 120 MS/s offset run
   * - Frames contiguous
     - The scheduler model with word writes in which bands 1, 2 and 3 each
       complete a frame 4,096 or 64 cycles before, with, or 64 or 4,096
       cycles after band 0, 125 schedules. Every burst must pass
       ``sched.ring_check`` and the scheduler's own slack check, with no
       overrun.
     - scheduler model

Run lengths
-----------

Band 3 starts its first frame at sample 32 of the band (the settle
interval), so one frame needs (32 + 4,096) x 32\ :sup:`3` = 135,266,304
samples at 7.5 MS/s after the first valid residual, which is 18.0 s. The long
runs use 144,703,488 samples (19.3 s). One band 3 frame has 1,621 bins in
reported points. The spread of the DUT estimate is about
(1 + 10) / sqrt(M) of the DUT level for M bin-frames, because each receiver
sees its floor plus the DUT, 10 dB under it. A two-sigma spread under 1 dB
needs M of at least 7,300, which is five band 3 frames, or
(32 + 4,096 + 4 x 2,048) x 32\ :sup:`3` samples (54 s). The DUT recovery in
band 3 is therefore not shown by these runs.
