# butternut-pna

FPGA image of a four-ADC residual phase noise analyzer for an LFE5U-85F,
speed grade 8, CABGA381, built with the open flow (Yosys, nextpnr-ecp5,
ecppack, Verilator, Icarus Verilog).

Two receivers each digitize the input and the output of a device under test
with two 14-bit ADCs at 120 MS/s, form a residual phase after an adaptive
fractional-delay alignment and a 1/N ratio, and decimate it into four analysis
bands from 1 Hz to 1 MHz offset. One FFT transforms both residuals' frames,
receiver A's and then receiver B's, and the pairs are averaged as auto- and
cross-spectra, which are read out over gigabit
Ethernet. Raw residual captures go to an SDR SDRAM. The design is described in
`doc/specification.rst` and its reference sections in `doc/spec/`, the
host-visible behaviour in `doc/interface.rst`, the pins in `doc/pins.rst`, and
the faults found in the plan with the tests that cover them in
`doc/design_review.rst`.

## Build and test

| Command | What it does |
|---|---|
| `make test` | the test command: lint, model tests, unit and top-level testbenches, independent unit testbenches, pin and flow checks, planted faults, whole-design synthesis, packing and the three-copy netlist check; prints the totals |
| `make stats` | model statistics (source rejection, DUT recovery, carriers, offsets, frames, processing noise); about 20 minutes and 24 GB |
| `make ooc` | out-of-context place and route of every unit at 160 MHz |
| `make synth` | whole-design synthesis with Yosys |
| `make pnr` | place, route and pack the committed seed |
| `make seeds` | the committed seed and three others, side by side, with the timing report |
| `make release` | every full-size result from the committed files |

`.ci/run` installs the Python packages of `requirements.txt` (NumPy, pytest,
pytest-xdist, PyYAML, numba, SciPy), starts the whole-design synthesis and
runs `make test`. A test that fails on a known issue runs as a strict
expected failure (`xfail`, with the issue as its reason), so it is reported
as a known miss and fails the run if it starts to pass; the totals line
counts known misses apart. The tools must be on
the path: Yosys 0.69, nextpnr-ecp5 0.11, ecppack, Verilator 5.046 and Icarus
Verilog 13. `build/` holds every product and may be a link to a cache folder.
A stage reruns when the content of its inputs changes.

## Status

Figures name the commit or run record they come from.

| Item | State |
|---|---|
| Specification, interface, register map, pin plan, design review table | written; pin plan checked against the Trellis package table (`tests/test_pins.py`) |
| Bit-exact model of every unit and the whole chain | written; every unit's RTL matches it bit for bit in its own testbench |
| Model statistics (`runs/model_statistics.md`, `runs/model_statistics.txt`, 1c1adfa) | 69 of 74 rows met: source rejection 73.2 dB worst (target 60 dB), DUT recovery within 0.20 dB in bands 0 to 2, carriers without phase jumps, half-cycle offsets unchanged, frames contiguous, processing noise 37.1 dB or more under the floor in every band, DDC and CORDIC noise 24.2 and 22.6 dB under it (target 20 dB); band 3 recovery and band 3 noise at 20 and 40 dB not shown |
| Delay-loop study (`runs/align_study.md`) | 60 dB met at fractions 0, 1/4, 1/2 and ratios 1, 1/5, 1/64 from 114 Hz to 1 MHz (worst 70.1 dB); DUT within 0.51 dB from 1 kHz to 1 MHz |
| Units out of context at 160 MHz | met: DDC 181.0 (seeds 1 to 6, 3c51803), four-channel CORDIC 178.1 (a88a3ff), alignment 167.2 (seeds 1 to 3), band decimation 170.7, 165.6 and 174.0 (seeds 1 to 3, 6c3ddd1), capture 165.5, frame scheduler with two passes 164.6 (seed 1, 57d327a); missed: shared FFT 156.8 and 158.9 on seeds 1 and 3 (168.6 on seed 2, ad0dad0), accumulators 116.3, SECDED RAM at latency 3 130.7 (latency 4 190.6), register file 108.7 (59d514d; its clock is 40 MHz), Ethernet transmit 126.9 against 166 (its clock is 125 MHz) |
| Whole-design synthesis (`runs/full_design_fit.md`, dd32bb8) | 45,452 LUT4, 7,736 CCU2C, 776 LUT RAM, 61,216 FF, 171 EBR, 89 MULT18X18D; 69,291 of 83,640 logic cells (82%) and 61,216 flip-flops (73%) after packing; every one of 4,740 crossing endpoints synchronized (`scripts/cdc_check.py`) |
| Whole-design place and route | not reached: at 82% the heap placer's first legalization had not finished after 86 minutes on seed 1 and 58 minutes on seeds 2 and 3 (`runs/full_design_fit.md`), so no Fmax, hold figure, placement picture or bitstream exists |
| Planted faults (`tests/mutations.yaml`) | 7 of 7 caught |
| Upset injection (`doc/spec/upsets.rst`, 7edb80f) | every copy of all 636 protected registers flipped at 7 moments, and 174 words in all 39 SECDED RAMs and ROMs plus the FIFO words, left every residual, bin, accumulator word and Ethernet byte unchanged; at dd32bb8 the netlist check finds all three copies of 618 protected registers (4,675 bits per copy) and 123 triplicated synchronizer groups; the campaign was not rerun after the shared FFT |
| CI (`.ci/run` on a clean export of 3d427f1) | 573 passed, 0 failed, 5 known misses (strict expected failures, listed below) in 17 minutes, whole-design synthesis, packing and the three-copy netlist check included |
| Top-level testbench (`tests/top/test_top_short.py`, dd32bb8) | 103 of 104 checks pass: ADC lanes bit by bit with skew and drift, registers over Ethernet, every DDC input sample, phase word and residual of both receivers, and the band 0 snapshot and its datagrams bit for bit against the model, with one FFT for both receivers |

## Known issues

Each stays until it is fixed; no target has been eased.

1. The whole design has not been placed. Six reductions without a change of
   result took it from 108% to 82% of the logic cells after packing
   (dd32bb8): 69,291 of 83,640, with 61,216 flip-flops (73%). At 82% the
   heap placer's strict legalization did not finish its first pass within
   86 minutes on seed 1 and 58 minutes on seeds 2 and 3. The same flip-flops
   are ripped up and placed again thousands of times: those of the four capture domains
   (copies included), which must share the slice groups beside their ADC
   banks with the DSP logic, and single flip-flops with control sets of their
   own (scrub and pending flags). Building the sync resets into LUTs costs
   2,474 LUT4 for the reset nets under 64 flip-flops and 10,680 for all of
   them, and neither diagnostic edits of the netlist that tie off small
   control sets nor runs without the region script let the first pass
   finish. No
   whole-design Fmax, hold figure, placement picture or bitstream exists.
   The next steps are fewer flip-flops (about 4,000 sit beside MULT18X18D
   blocks that have registers of their own), fewer distinct clock enables and
   resets, and room kept for the capture domains beside their banks.
2. Out-of-context misses at 160 MHz: the shared FFT 156.8 and 158.9 MHz on
   seeds 1 and 3 (position counters of two butterfly stages), accumulators
   116.3 MHz (two block-RAM cascades and the scrub write enables inside the
   SECDED wrapper; the static placer does not converge on its 72 block RAMs),
   register file 108.7 MHz (address decode; the register file runs at
   40 MHz), Ethernet transmit 126.9 MHz against 166.
3. Relock time: with the ECP5 PLL lock time of 15 ms, assumed and not
   confirmed from the data sheet, the relock takes about 15.1 ms against the
   10 ms requirement.
4. DUT recovery in band 3 and source rejection below 114 Hz are not shown:
   the runs are too short.
5. Top-level testbench: a register read sent in the first cycles after a
   control-domain reset ends is not answered, because the Ethernet request
   crossing still refuses writes while its reset link settles and the request
   is dropped. The host interface requires that access to be served. Frame
   samples that saturate at the 16-bit rounding do not flag the frame
   invalid, because the decimator's band saturation flag stays set from a
   restart until each band's first sample.
6. Four-state check under Icarus (`tests/top/test_four_state.py`): 39 of 40
   control outputs are known 2,000 control cycles after the control reset;
   `led[2]`, receiver A's carrier light, becomes unknown at control cycle
   3,118. The unknown capture samples of the first microseconds reach the
   carrier check through the DDC filters before the first restart clears
   them. Before the fix of the testbench's bit order the check read only 32
   of the 40 outputs and named the wrong pins.
7. Datapath upsets (`tests/faults/test_upsets_top.py`, slow): a flipped
   NCO phase MSB still changes the first three residuals after the next
   restart, which come from samples in the DDC and CORDIC pipelines at the
   restart; a flipped DELAYF tap bit 6 changed no output in the short case,
   so the reload that repairs it was not exercised.
8. Independent testbenches (`tests/independent/`): three disagreements stay
   as failing tests: which buffer carries the clear flag when a swap meets a
   pending clear, a requested DELAYF load one cycle longer than specified, and
   a reload in the first cycle after a capture reset that starts a second
   load.
9. Review of the changes to the plan (`doc/design_review.rst`, R3): the loop's
   speed depends on the source level (R3-2), the 18-bit operands limit one
   bin to about 86 dB above the smallest floor (R3-7), back-to-back snapshots
   starve the capture stream (R3-9), and the scrub intervals in the upset
   protection section assume a 4-cycle step where the RAMs take 5 (R3-4).
10. Capture slips, edge mismatches and failed training are counted and shown
   in registers but not written to the event log. Counters cannot be cleared
   by a write, which the host interface describes.
11. The ECC event counters in the control domain count two events closer than
    the synchronizer latency as one.
12. PHY management port: the 50 ns by which read data is taken ahead of the
    rising `eth_mdc` edge does not allow for the round trip through the pads
    and the board, and whether a LUT voting `eth_mdc` stays free of glitches
    was not analysed.
13. One FFT for both receivers: the scrub bound of three band 0 periods for
    the FFT memories and the bin delay (review row R4-8) is arithmetic only,
    because no test drives three bursts into one period, and the slow upset
    campaign was not rerun after the change; a flipped delay-line bit was
    injected in two manual top-level runs only.
14. Resources exceed the requirements' estimates in most units (see the run
    record); the estimates are not a target.
15. PHY management port (`tests/independent/test_independent_mdio.py`): a
    control reset that cuts a read after the PHY has taken its own address
    leaves the PHY driving its turnaround and data bits into the next frame,
    whose preamble the master drives from its second bit on, so the two drive
    the line against each other for up to 17 bits. The interface describes
    only the cut write.
