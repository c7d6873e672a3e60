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
| Units out of context at 160 MHz | met: DDC 181.0 (seeds 1 to 6, 3c51803), four-channel CORDIC 178.1 (a88a3ff), alignment 167.2 (seeds 1 to 3), band decimation 170.7, 165.6 and 174.0 (seeds 1 to 3, 6c3ddd1), capture 171.6, 172.4 and 160.6 (seeds 1 to 3, 634df46), frame scheduler with two passes 164.6 (seed 1, 57d327a), management port 172.9 (its clock is 40 MHz); Ethernet at 782d032: `clk_dsp` 205.2, 193.8 and 190.1, `clk_sdram` 176.1, 167.0 and 149.4 against 133, `clk_ctl` met; missed: shared FFT 156.8 and 158.9 on seeds 1 and 3 (168.6 on seed 2, ad0dad0), accumulators 145.9, 145.5 and 139.7 (b6ba1f5, heap placer), Ethernet `clk_eth_tx` 148.9, 148.9 and 153.4 against 166 and `clk_eth_rx` 157.2 on seed 1 (170.2 and 175.0 on seeds 2 and 3), SECDED RAM at latency 3 130.7 (latency 4 190.6), register file 108.7 (59d514d; its clock is 40 MHz) |
| Whole-design synthesis (`runs/whole_design_pnr.md`, f4c2fc3) | 46,115 LUT4, 7,761 CCU2C, 776 LUT RAM, 62,835 FF, 171 EBR, 89 MULT18X18D; 70,025 of 83,640 logic cells (83%) and 62,835 flip-flops (75%) after packing; the flip-flops' control sets need 7,963 of 10,455 logic tiles (76.2%, `scripts/control_sets.py`); synchronous resets of nets under 16 flip-flops are built into LUTs (658 flip-flops on 197 nets); every crossing endpoint synchronized (`scripts/cdc_check.py`) |
| Whole-design place and route (`runs/whole_design_pnr.md`) | not reached: the first placement pass of the two-pass flow completes (d9df261, heap placer 1,576 to 1,722 s and refinement about 1,070 s on seeds 1 and 101), but its routing and the second pass did not finish; the placer estimates `clk_dsp` at 44.0 MHz against 120; no routed Fmax, hold figure, placement picture or bitstream exists |
| Planted faults (`tests/mutations.yaml`) | 7 of 7 caught |
| Upset injection (`doc/spec/upsets.rst`, 7edb80f) | every copy of all 636 protected registers flipped at 7 moments, and 174 words in all 39 SECDED RAMs and ROMs plus the FIFO words, left every residual, bin, accumulator word and Ethernet byte unchanged; at f4c2fc3 the netlist check finds all three copies of 699 protected registers (4,901 bits per copy) and 128 triplicated synchronizer groups; the campaign was not rerun after the shared FFT and later changes, and the RTL-level copy comparison of the control domain covers 699 copies (d37ba67) |
| CI (`.ci/run` on a clean export of f5406d3, later commits change documents only) | 659 passed, 0 failed, 2 known misses (strict expected failures, listed below) in 16 minutes, whole-design synthesis, packing and the three-copy netlist check included |
| Top-level testbench (`tests/top/test_top_short.py`) | every check passes (CI at 044d63a): ADC lanes bit by bit with skew and drift, registers over Ethernet including a read sent as the control reset ends, every DDC input sample, phase word and residual of both receivers, and the band 0 snapshot and its datagrams bit for bit against the model, with one FFT for both receivers; the slow three-frame case passed at a6bb6a4 and was not rerun after the last crossing changes |
| Four-state check (`tests/top/test_four_state.py`, Icarus) | met: all 40 control outputs known 2,000 control cycles after the control reset, with carrier-check samples required in the window (d40805a) |
| Independent unit testbenches (`tests/independent/`, written from the specification) | CORDIC, accumulators, capture, shared FFT, frame flags and management port; one disagreement left, the management port's cut read (known issue 8) |

## Known issues

Each stays until it is fixed; no target has been eased.

1. The whole design has not been placed and routed, so no whole-design Fmax,
   hold figure, placement picture or bitstream exists
   (`runs/whole_design_pnr.md`). The cause is nextpnr-ecp5's legalizer, which
   gives the eight flip-flops of a tile one clock and one LSR net but places
   them without regard to control sets: it placed the same few hundred
   flip-flops of small control sets and small clock domains again and again.
   Synchronous resets of small nets are now built into LUTs, and the
   pre-place script places the copies and the own flip-flops of the capture,
   SDRAM and Ethernet domains in tiles of their own beside their pins; with
   that the heap placer's passes end (all 17 in 19 minutes on the 819f15f
   netlist with the other copies in stripe regions). Region constraints then
   make nextpnr's annealing refinement crawl (no fifth iteration in
   78 minutes), so `flow/pnr.sh` now places in two passes and the script puts
   every copy into its stripe beside its first-pass location. With that flow
   (d9df261) the first placement pass completes (heap placer 1,576 to
   1,722 s, refinement about 1,070 s, seeds 1 and 101); routing that
   placement had 117,023 to 122,021 overused wires after two router
   iterations of about 4 minutes when stopped, and the second pass, the
   routing and the region check have not run. The placer's own estimate
   after the first pass is 44.0 MHz for `clk_dsp` against 120, 58 to 78 MHz
   for the Ethernet, SDRAM and capture clocks, and 46.6 MHz for `clk_ctl`
   against 40; the limiting paths were not analysed.
2. Out-of-context misses at 160 MHz: the shared FFT 156.8 and 158.9 MHz on
   seeds 1 and 3 (position counters of two butterfly stages); the
   accumulators 145.9, 145.5 and 139.7 MHz (b6ba1f5), limited by control
   chains of four to six LUTs (swap and take decisions, the scrub write-back
   decision, the count step) and by EBR outputs that the placer spreads over
   the die; the Ethernet transmit clock 148.9 to 153.4 MHz against 166 (the
   framer sequencer into the header loads, the spectrum source's fill state)
   and the receive clock 157.2 MHz on seed 1 (the parser's byte index); the
   register file 108.7 MHz (address decode; it runs at 40 MHz). The capture
   unit meets 160 MHz on seed 3 by 0.6 MHz, and one of four repeats of that
   seed gave 164.4 MHz, so nextpnr is not repeatable for a fixed seed.
3. Relock time: with the ECP5 PLL lock time of 15 ms, assumed and not
   confirmed from the data sheet, the relock takes about 15.1 ms against the
   10 ms requirement.
4. DUT recovery in band 3 and source rejection below 114 Hz are not shown:
   the runs are too short.
5. Register access around a control reset: a request that arrives while the
   control domain is in reset is still dropped, and frames that arrive while
   a request waits for the request queue to leave its reset hold (about
   1 us) are dropped without being counted, as the host interface now
   states. The wait has no time-out, so a control clock that stops without a
   reset holds the request and drops every later frame, ARP included.
6. Event log: capture slips, edge mismatches, frame-lane errors and failed
   training are logged with their interface codes, but the log keeps a
   48-bit control-clock time, 8-bit arguments and 512 entries, where the
   host interface describes a 32-bit microsecond time, 24-bit arguments and
   256 entries; codes 7 to 13 are never logged; an entry's time is taken
   when it is written, up to 23 cycles after the event, and entries of
   different sources can come out of order. Two frame errors within one
   control cycle can be logged as one.
7. Datapath upsets (`tests/faults/test_upsets_top.py`, slow): a flipped
   NCO phase MSB still changes the first three residuals after the next
   restart, which come from samples in the DDC and CORDIC pipelines at the
   restart; a flipped DELAYF tap bit 6 changed no output in the short case,
   so the reload that repairs it was not exercised. The campaign was not
   rerun after the shared FFT, the accumulator and crossing changes and the
   management port.
8. PHY management port (`tests/independent/test_independent_mdio.py`, a
   strict expected failure): a control reset that cuts a read after the PHY
   has taken its own address leaves the PHY driving its turnaround and data
   bits into the next frame, whose preamble the master drives from its
   second bit on, so the two drive the line against each other for up to 17
   bits. The 50 ns by which read data is taken ahead of the rising `eth_mdc`
   edge does not allow for the pads and the board, a write frame cut by a
   control reset can leave ones in the PHY register, and whether the LUT
   voting `eth_mdc` stays free of glitches was not analysed.
9. Review of the changes to the plan (`doc/design_review.rst`, R3): the loop's
   speed depends on the source level (R3-2), the 18-bit operands limit one
   bin to about 86 dB above the smallest floor (R3-7), back-to-back snapshots
   starve the capture stream (R3-9), and the scrub intervals in the upset
   protection section assume a 4-cycle step where the RAMs take 5 (R3-4).
10. Counters cleared by a write: the clears through the top level, the
    1 us bound for the SDRAM and Ethernet receive counters, the event codes
    and the management port are tested in unit testbenches only, not in the
    top-level testbench; a clear that arrives while its domain is in reset
    is lost (that reset zeroes the count anyway).
11. The ECC event counters in the control domain count two events closer than
    the synchronizer latency as one.
12. Accumulators: a counted frame must now be at least four bins long, which
    every transform frame is but no test shows for a shorter one; a bin of a
    point found just after that point's sweep step can read it while the
    sweep's write lands, and no test forces that case.
13. One FFT for both receivers: the scrub bound of three band 0 periods for
    the FFT memories and the bin delay (review row R4-8) is arithmetic only,
    because no test drives three bursts into one period; a flipped delay-line
    bit was injected in two manual top-level runs only.
14. Resources exceed the requirements' estimates in most units (see the run
    record); the estimates are not a target.
15. Band saturation flags: no run drives a saturating frame from the
    decimators through `frame_flags` to the accumulator, and `frame_flags`
    relies on the FFT's fixed latency and on no frame being dropped.
16. Lane training: after a capture reset in the middle of a step, the
    leftover taps reported for lanes that fail training can differ from
    earlier releases, and no test covers it. Training now takes about
    46,000 capture cycles (0.38 ms).
17. Crossing primitives (`async_fifo`, `cdc_reset_link`): after a pause a
    write can find a FIFO full with one word still free, levels lag one cycle
    more, a reset hold ends one cycle later, and the stream crossings fetch
    one word in 7 (spectrum) or 8 (capture) cycles instead of 6. The slow
    three-frame top-level run was not repeated after the last two changes to
    them.
