Independent unit testbenches
============================

The testbenches in tests/independent are written from the unit sections of
this specification alone, without the unit's RTL or its author's testbench.
Each expected value comes from a Python transcription of the section's own
rules and arithmetic, not from the bit-exact model, so that an error shared
by the model and the RTL shows up as a failure. Every testbench prints
``PASS`` or ``FAIL`` and is compiled by ``verilate()`` from tests/conftest.py.
Stimulus and expected words are written under build/independent and are not
kept.

Phase extraction
----------------

``cordic_reference.py`` transcribes the fold, the 26 iterations with ``y``
carried as ``y 2**k``, the angle table and the rounding of ``mag`` from
"Phase extraction", section Arithmetic. It raises an error if ``x`` or ``y``
leaves 32 bits.

``tb_cordic.v`` reads one stimulus line per cycle and holds the expected
output of every sample in the slot of the cycle in which it is due. Any
``out_valid`` without a sample due, or a due sample without ``out_valid``,
fails.

======================================= ==================================================
Check                                   Content
======================================= ==================================================
angle table and gain                    ``A[0]``, ``A[25]``, 1.6467602, the magnitude
                                        6,907,013 for ``2**22``
reference accuracy                      phase and magnitude limits of the accuracy table
                                        at four radii, ``y`` below ``2**29.2``, ``mag``
                                        saturation
reference against ``pna.cordic``        3,000 inputs
RTL, 1,574 samples                      every corner of ``-2**23``, -1, 0, 1 and
                                        ``2**23 - 1`` on both inputs, radii ``2**23 - 1``
                                        down to 1, runs at the 16-cycle minimum and gaps
                                        up to 37 cycles, ``out_valid`` exactly 44 cycles
                                        after ``in_valid``
RTL resets                              24 resets from 1 to 43 cycles after a sample,
                                        46 samples in flight dropped, ``in_valid`` high
                                        during the reset ignored, a sample in the first
                                        cycle after the reset
planted faults                          a wrong angle constant, a wrong expected phase,
                                        an expected latency of 43 or 45, a missing file
======================================= ==================================================

Accumulators
------------

``accum_reference.py`` reads the point of every bin from the table document
"Bin-to-point table", applies the rounding, saturation and products of
"Spectrum accumulators", section Arithmetic, and keeps both buffers, the frame
counts, the flags, the snapshot number and the deferred count by the rules of
sections Frames and counts, Swap and clear, and Readout format. It writes an
operation list for ``tb_accum.v``. Each request is placed so that its outcome
follows from the rules alone: a swap is asked for while the unit is idle or
while a readout surely runs, and no frame straddles the end of a readout. The
testbench waits on ``standby_ready`` and ``sweeping`` where the section leaves
the timing to the unit, compares every word taken at the output in order,
checks ``out_first``, the valid and ready rule, ``active_buffer`` and
``snapshot``, and fails on any ECC error pulse or count.

Frames carry their bins in bit-reversed order. Operands span the full 24-bit
range, with the largest unsaturated and the smallest saturating value of each
band's shift, and bins from 2,048 up carry data that must not be summed.

================================ ===========================================================
Test                             Content
================================ ===========================================================
``test_accum_rtl``               12 snapshots with random readout stalls: frames of every
                                 band, frames during a readout and a restart sweep, a
                                 frame with ``fft_frame_ok`` low, one whose flag falls,
                                 ``fft_frame_invalid``, saturation, a stray bin, a frame
                                 cut after 1,024 bins, clears between frames, inside a
                                 frame and during a readout, swaps by frame count with
                                 the next frame 1, 2 and 3 cycles after the last bin,
                                 deferred requests and their saturation at 255, stale
                                 words of a reused buffer
``test_accum_rtl_always_ready``  the same sequence without stalls
``test_accum_rtl_resets``        resets inside a frame during a readout, with a swap and
                                 then a clear in the first cycle after the reset, a frame
                                 that starts during the initial clear, a reset outside a
                                 readout
``test_accum_rtl_count_limit``   4,194,303 frames of two dropped bins (positions 0 and 1)
                                 bring band 1 to the limit, the next band 1 frame is not
                                 summed and sets flag 3, a band 2 frame still is
``test_accum_rtl_swap_meets_``   a swap asked for while a clear waits on a sweep
``clear``
table and rounding               the table document's 2,042 rows, the 64-bin blocks, the
                                 64-cycle spacing of every point, the rounding rule
planted faults                   a bad table row, one flipped expected bit, a snapshot
                                 that the unit never sends
================================ ===========================================================

Capture
-------

``tb_capture.v`` drives the seven data lanes and the frame lane bit by bit
as "ADC capture", section ADC lanes, describes them, with sample ``s``
centred on capture edge ``s``. Each lane leaves the ADC early by its own tap
(19 to 121 taps of 25 ps on the data lanes, 10 on the frame lane), so the
data is correct only when every DELAYF holds its setting. Samples follow
``s 40503 + 12345`` modulo ``2**14``, which lets the testbench recover the
number of every sample on ``adc_sample``. A monitor bound to every DELAYF
finds its lane from the data on its input and checks each load: LOADN low for
two cycles, one MOVE pulse per tap with DIRECTION low, MOVE never high for two
cycles in a row.

The clocks carry no routed delays, so a and b of section Alignment are zero.
The expected quadrant, edge and N then follow from the phase θ and the
rotation r alone. Eight phases, at odd multiples of T/16 so that no edge
meets a quadrant boundary, are run at each of the four rotations. Every valid
sample must arrive in order and from the N-th ``clk_dsp`` rising edge after
R + 5T.

==================== =============================================================
Test                 Content
==================== =============================================================
``phase``            32 runs: quadrant, measured and used edge, N for every valid
                     sample, an inverted frame bit (one ``frame_error``, one load,
                     the datapath held for at least the load and three cycles), a
                     ``reload`` pulse, a DSP reset alone with ``align`` in the
                     first cycle after it, a capture reset alone with ``reload``
                     in the first cycle after it (``slip`` set, ``adc_valid``
                     low), each followed by alignment with the stored edge
``stored_edge``      a stored edge opposite to the measured one at four phases:
                     ``edge_used``, ``edge_mismatch`` and N of the stored edge
``frame_slip``       lanes half a period late with the frame slip at 1, four phases
``loads``            the length of ``loading`` and the number of loads, with taps
                     up to 121 and with every tap at 0
planted faults       two data lanes swapped, a frame slip setting that disagrees
                     with the lanes, a wrong N, a wrong quadrant
==================== =============================================================

Results
-------

Commands, from the repository root:

.. code-block:: sh

   python3 -m pytest -p no:cacheprovider tests/independent

=================================== ======= ===================================
Unit                                Result  Failing tests
=================================== ======= ===================================
``cordic``                          pass
``accum``                           miss    ``test_accum_rtl_swap_meets_clear``
``adc_capture``                     pass
=================================== ======= ===================================

Flag 5 after a swap that meets a clear
   A clear and then a swap are asked for while a restart sweep runs. At the
   end of the sweep the unit swaps, and the next snapshot, of the buffer that
   the swap activated, carries flag 5 (word 0 is 0x504E012000000002 where
   0x504E010000000002 is expected, cycle 36,961 of the run). The flag table
   defines bit 5 as a restart by a clear, with an interval that did not start
   at a swap, and this interval started at a swap. The sentence "The restarted
   buffer carries flag bit 5", which follows the rule for a swap that meets a
   clear, can also be read the unit's way, and ``pna.accum`` sets the flag as
   the unit does. The section should state which buffer carries the flag. A
   swap and a clear together in the first cycle after a reset give the same
   result, so ``test_accum_rtl_resets`` sends them in separate resets.

Length of a requested load
   A load started by ``frame_error`` or by a ``reload`` pulse kept
   ``loading`` high for 253 cycles with a largest tap of 121 (11 with every
   tap at 0), one cycle more than 2 + 2 x (largest tap) + 8. The unit was
   wrong. Its DELAYF controls were registered from the loader's state, so
   LOADN fell one cycle after ``loading`` rose, and a last cycle with no move
   was spent before settling. The controls are now registered from the next
   state, the last MOVE pulse is followed directly by the eight settling
   cycles, and the loader's reset state gives the load after a release the
   same LOADN pulse. Every load now takes 2 + 2 x (largest tap) + 8 cycles
   (252 with a largest tap of 121, 10 with every tap at 0), and both tests
   pass.

Reload in the first cycle after a capture reset
   The section says that such a ``reload`` is served by the load that follows
   the release, and the unit ran that load and then a second full one. The
   unit was wrong. It now takes the moves from the settings until the end of
   the first LOADN cycle and keeps only the requests that come later, which
   the section now states. ``test_capture_loads`` sees four loads in all.

Note that in Verilator 5.046 two intra-assignment delayed non-blocking
assignments pending on one variable gave wrong lane data, so each lane of
``tb_capture.v`` is driven by its own timed loop instead.

Not covered
-----------

Upsets of protected registers, ECC errors and the scrub collision, the
``LATENCY`` = 3 build of ``accum``, the sweep time of a restart and the
twelve-cycle start of a readout, the flag of a saturated operand in a bin that
is dropped (the section does not say), requests in the exact cycle of a swap,
training, setup and hold windows, the routed delays a and b, lost capture
edges and ``align_error`` are not exercised by these testbenches. The frame
count limit is reached with frames of two bins, not full frames.
