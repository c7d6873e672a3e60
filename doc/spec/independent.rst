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

PHY management master
---------------------

``tb_mdio.v`` runs ``mdio_master`` alone at 40 MHz with a clause 22 PHY
model on the line. The line is open drain with the pin's pull-up, so it reads
1 whenever neither side drives. The PHY samples the line at every rising
``eth_mdc`` edge, counts the preamble ones, takes a 0 after at least 32 of
them as the start of a frame and decodes the 32 frame bits one by one. A
read to its own address is answered with the second turnaround bit low and
the register value, each bit driven a set delay after the rising edge that
ends the bit before. A write to its own address is stored. Every decoded
frame, with its preamble count and its 32 bits as seen on the line, is
compared with the list that ``mdio_reference.py`` writes.

``mdio_reference.py`` transcribes the frame table of "Control domain",
section PHY management port, and the frame rules of "Host interface", section
Serial ports. It runs the same PHY on the levels that the master drives, so
it gives the frames that the PHY must decode, the status word of every whole
frame and the effect of a frame cut by a reset. A cut frame is completed by
the PHY with ones from the next preamble, which shortens the next preamble
and can store ones in the low data bits of a cut write.

A cycle monitor checks, in every frame:

* ``eth_mdc`` high for exactly 8 and low for exactly 8 control cycles
  (2.5 MHz), low whenever ``busy`` is low, and 96 rising edges per frame;
* ``busy`` set in the cycle after ``start`` and held for 1,536 to 1,538
  cycles (1,536 were seen in every frame);
* the master's level on the pin (``eth_mdio_oe``, and ``eth_mdio_out`` while
  driven) changing only in the cycle in which ``eth_mdc`` falls, which gives
  200 ns of setup and 200 ns of hold at every rising edge;
* the pin released during bit 0 and from bit 78 of a read on, and driven in
  every other bit;
* never the master and the PHY driving at once;
* ``mdio_status.data`` and ``no_answer`` in the first cycle after ``busy``
  falls;
* ``eth_mdc``, ``eth_mdio_oe`` and ``busy`` low in the cycle after a reset
  edge.

``tb_mdio_registers.v`` runs ``ctl_top`` and reaches the port through the
register bus, so the refusal by the register file is seen as the host sees
it.

=================================== ==================================================
Test                                Content
=================================== ==================================================
``test_mdio_frames``                40 commands at PHY addresses 5, 0 and 31 with
                                    PHY output delays of 1, 100, 200 and 299 ns:
                                    writes and reads of 0x0000, 0xFFFF and 0x8001,
                                    registers 0 and 31, reads and writes to absent
                                    addresses (``no_answer`` set, data 0xFFFF),
                                    commands 0 to 40 cycles after ``busy`` falls,
                                    six frames cut by a reset after bits 5 to 94 and
                                    2 to 15 cycles after the rising edge, with the
                                    next command in the first cycle after the reset
``test_mdio_read_cut_after_``       an answered read cut after bit 77 or 80, then a
``address``                         write and a read of the written register, with
                                    no two drivers on the line (strict expected
                                    failure)
``test_mdio_sample_point_early_``   read bits that change 55 ns before the rising
``edge``                            edge (a delay of 345 ns) are taken
``test_mdio_registers``             a write frame, a second command refused with
                                    ``err`` while ``mdio_status.busy`` is set and the
                                    frame on the line unchanged by it,
                                    ``mdio_command`` reading zero, an answered and
                                    an unanswered read in ``mdio_status``, a control
                                    reset in mid-frame with the pin released and a
                                    command accepted in the first cycle after it
reference                           the bit order of a write and a read frame, the
                                    status of an answered and an absent PHY, a write
                                    cut after data bit 8 storing 0x007F and leaving
                                    57 preamble ones
planted faults                      read bits that change 45 ns before the rising
                                    edge (355 ns), a flipped status bit, a flipped
                                    frame bit, a preamble count 32 short, a wrong
                                    ``no_answer``, the master's pin one cycle late,
                                    a wrong PHY answer at the register bus, missing
                                    files
=================================== ==================================================

The two sample-point runs place the point at which read data is taken
between 55 and 45 ns before the rising edge, which agrees with the 50 ns of
the section.

Band saturation frame flags
---------------------------

``tb_frame_flags.v`` drives ``frame_flags`` alone from a list of events. The
saturation flags, ``transform_busy`` and ``rst`` are levels that hold from one
line to the next, and ``frame_done``, ``burst_start`` and ``bin_start`` are
one-cycle pulses. The output is checked only in the cycle of ``bin_start``,
where the accumulator takes it, 2 ns before the rising edge.

``frame_flags_reference.py`` transcribes "Band decimation and frame
scheduler", sections Saturation flags, Bursts and Restart and refill, and the
burst timing of "4,096-point FFT", section Shared transform. A band's flag is
the OR of its two receivers' flags in the cycle of its ``frame_done`` pulse,
a burst start queues the flag of its band, the first bin takes the oldest
queued flag, and the queue empties in reset and whenever ``transform_busy``
is low. Its random sequences follow the stated limits:

* bursts start at least 8,193 cycles apart, at least 10 cycles after the
  frame they take, band 0 first and one lower band (2, 1, 3) after each band
  0 burst;
* the first bin comes 8,245 cycles after the burst start, and
  ``transform_busy`` is high from the burst start to 8,244 cycles after the
  start of pass B, so a second burst is often queued before the first bin of
  the one before it;
* saturation flags rise at random and clear one cycle after a restart, a
  restart drops the pending frames and may come with a ``frame_done`` of its
  own, and flags never change within two cycles of their band's
  ``frame_done``;
* 4% of bursts have no pass B and give no first bin. The section accepts a
  wrong flag until the transform is next idle, so first bins in that busy
  period are not checked, and those after it are.

=========================================== ==========================================
Test                                        Content
=========================================== ==========================================
``test_frame_flags_random``                 four sequences of 3,020,000 cycles, each
                                            with about 200 bursts of all four bands,
                                            62 to 79 second bursts queued before the
                                            first bin of the one before, 4 to 11
                                            frames whose band saturated between
                                            ``frame_done`` and the burst, 10 to 14
                                            that saturated between the burst and the
                                            first bin, ``frame_done`` of the same
                                            band during a burst, 2 to 4
                                            ``frame_done`` pulses in a restart cycle
                                            with the flag still set, two or three
                                            resets, at least one with a frame in
                                            flight, and 66 to 95 flagged frames out
                                            of 179 to 195 checked
``test_frame_flags_flag_at_frame_done``     a flag of receiver B rising 3 or 1 cycles
                                            before, in, or 1 or 3 cycles after the
                                            cycle of ``frame_done``
``test_frame_flags_busy_after_burst_start`` the random sequence with
                                            ``transform_busy`` rising one cycle after
                                            the burst start
reference                                   the rule at ``frame_done``, the content
                                            of the random sequence (burst spacing,
                                            two frames in flight, late saturations)
planted faults                              one flagged frame expected clear, one
                                            clear frame expected flagged, the flag of
                                            the first bin expected instead of the one
                                            at ``frame_done``
=========================================== ==========================================

Results
-------

Commands, from the repository root:

.. code-block:: sh

   python3 -m pytest -p no:cacheprovider tests/independent

=================================== ======= ===================================
Unit                                Result  Failing tests
=================================== ======= ===================================
``cordic``                          pass
``accum``                           pass
``adc_capture``                     pass
``mdio_master``                     miss    ``test_mdio_read_cut_after_``
                                            ``address``
``frame_flags``                     pass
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
   the unit does. A swap and a clear together in the first cycle after a
   reset give the same result, so ``test_accum_rtl_resets`` sends them in
   separate resets. The testbench's reading was wrong: the swap-and-clear
   rule and the model both give the flag to the buffer that the swap
   activates, and the flag table of "Spectrum accumulators" now says so. The
   reference model of the testbench follows it and the test passes.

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

Read cut after its address
   A control reset that cuts a read which the PHY has already recognized as
   its own leaves the PHY driving the second turnaround bit and the 16 data
   bits into the next frame, whose preamble the master drives from bit 1 on.
   With a cut after bit 77 the two drive the line against each other in bits
   1 to 17 of the next frame, and after bit 80 in bits 1 to 14. The PHY model
   then reports both drivers at once, and nothing else differs, because the
   model lets the master's level win. The sections describe only the cut
   write, whose completion with ones is harmless, so the random command lists
   cut reads only where the completed frame is not answered. A read cut
   after bit 67, whose PHY address the ones complete to 31, puts the answer
   as late as bits 11 to 27. Releasing the first 28 preamble bits instead of
   only the first would leave every such answer on a released line and still
   give the PHY 36 ones of preamble. The interface should state the case
   either way.

Note that in Verilator 5.046 two intra-assignment delayed non-blocking
assignments pending on one variable gave wrong lane data, so each lane of
``tb_capture.v`` is driven by its own timed loop instead.

Points the sections leave open
------------------------------

The testbenches of the management master and of the frame flags check only
what the sections state. Where a section is silent, the case is either
left unchecked or checked under the reading given here.

``start`` while ``busy`` at the master
   The control section gives the refusal to the register file, which never
   passes a command on while a frame runs. A ``start`` pulse at the unit
   while it is busy is therefore not driven in ``tb_mdio.v``, and the refusal
   is checked through the register bus only.

``no_answer`` after a write
   The register map describes the flag as belonging to the last read frame,
   and the control section says that the second turnaround bit sets it at the
   end of a read. Whether a write frame clears it is not stated, so the flag
   is checked after reads only. ``mdio_status.data`` during a frame and after
   a frame cut by a reset is not stated either and is not checked.

Start and end of a frame
   The sections give 96 periods of ``eth_mdc`` (38.4 us) but not the cycles
   from ``start`` to the first bit or from the last bit to the fall of
   ``busy``. The testbench accepts 1,536 to 1,538 cycles of ``busy``.

The flag at ``frame_done``
   The decimator section flags a frame by the band's flag at the word write
   that completed it, and ``frame_flags`` keeps the flag as it stood at the
   ``frame_done`` pulse, which is registered. The testbench follows the
   second rule and takes the flag in the cycle of the pulse, so a flag that
   rises in that cycle marks the frame and one that rises a cycle later does
   not.

``transform_busy`` at a burst start
   The transform's ``busy`` rises "with a frame start", which can be read as
   the cycle of the burst start or the one after it. The random sequence is
   run with both, and in both the queued flag of that burst is kept.

Other cases
   The reset value of the kept flags, the output away from ``bin_start``, a
   ``frame_done`` of a band in the cycle of its own burst start and a third
   frame in flight are not stated and not driven.

Not covered
-----------

Upsets of protected registers, ECC errors and the scrub collision, the
``LATENCY`` = 3 build of ``accum``, the sweep time of a restart and the
twelve-cycle start of a readout, the flag of a saturated operand in a bin that
is dropped (the section does not say), requests in the exact cycle of a swap,
training, setup and hold windows, the routed delays a and b, lost capture
edges and ``align_error`` are not exercised by these testbenches. The frame
count limit is reached with frames of two bins, not full frames.

The management testbenches model no delay of the ``eth_mdc`` and ``eth_mdio``
pads or of the board, use PHY output delays of 1 and 299 ns for the ends of
the 0 to 300 ns range to keep clear of a zero-delay race at the clock edge,
and do not upset the voted state or the synchronizer. A frame count that an
upset has put wrong in ``frame_flags`` is stood in for by bursts without a
pass B, and no run drives the flags from the decimators or takes them into
the accumulator.
