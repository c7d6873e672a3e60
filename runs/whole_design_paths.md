# Whole design: limiting paths, routing congestion and the first fixes

## Runs

The two-pass flow of `flow/pnr.sh` was run on the netlist of dd95532 (the
RTL of f4c2fc3 with the Ethernet declaration fix), with nextpnr-ecp5 0.11.1,
the heap placer and `--timing-allow-fail` so that a report would be written.

| Step | Seeds | Time |
|---|---|---|
| first pass, placement only | 1, 101, 202 | 2,881, 2,708 and 2,829 s (heap placer 1,687, 1,543 and 1,858 s, refinement 1,117, 1,083 and 894 s) |
| second pass, every copy placed in its stripe | 101, 1 | heap placer 686 and 488 s, refinement 728 and 755 s |
| second pass, router2 | 101, 1 | stopped after 4 and 2 iterations of about 10 minutes each |
| first-pass placement of seed 101 routed alone (router2, congestion maps) | 101 | stopped after 4 iterations |

Both passes now finish on every seed tried, so the flow places the whole
design with every copy in its own stripe. The router does not converge:

| Placement | Overused wires after iteration 1, 2, 3, 4 |
|---|---|
| second pass, seed 101 | 152,534, 132,854, 128,245, 133,889 |
| second pass, seed 1 | 153,701, 135,951 |
| first pass, seed 101 | 145,510, 116,813, 106,666, 107,768 |

Out of about 1.5 million wires in use, the overused ones are of every general
routing type (the length-2 wires most, then the length-6 and length-1 wires),
and the congestion map of the first-pass routing spreads over the whole die,
with two to three times the average in the top left, where the Ethernet and SDRAM
domains sit beside their pins. No run reached a routed design, so there is
still no routed Fmax, hold figure or bitstream.

The placement of the first pass (seed 101), one colour per unit, protected
copies in red, is `runs/whole_design_first_pass.png`.

## Limiting paths

nextpnr reports critical paths only after routing, so `scripts/path_estimate.py`
was written to read them from a placed netlist: it walks every register-to-register
path of each clock with nextpnr's own distance prediction for the wires (0.25 ns
plus 0.1 ns per tile) and rough speed-8 cell delays (0.3 ns per LUT). On the
first-pass placement of seed 101 its Fmax lies between 4% above and 21%
below the placer's own estimate, lowest for `clk_ctl`:

| Clock | Placer estimate | Path estimate | Endpoints over the period |
|---|---|---|---|
| `clk_dsp` (120 MHz) | 44.0 MHz | 37.5 MHz | 17,424 of 53,773 |
| `clk_ctl` (40 MHz) | 46.6 MHz | 37.0 MHz | 23 of 11,366 |
| `clk_eth_tx` (125 MHz) | 58.5 MHz | 49.5 MHz | 834 of 4,139 |
| `eth_rxc` (125 MHz) | 70.8 MHz | 59.9 MHz | 384 of 1,269 |
| `clk_sdram` (100 MHz) | 57.9 MHz | 50.0 MHz | 759 of 2,037 |
| `adc0_dco` to `adc3_dco` (120 MHz) | 74.4 to 81.1 MHz | 63.9 to 77.8 MHz | 260 to 480 of 1,102 each |

Every unit met or nearly met its clock out of context. The paths that fail
only in the whole design have three causes.

The voted DSP reset was one LUT with a fan-out of 5,415 pins (4,719 LSR and
about 700 LUT inputs) over the whole die. Nearly every worst `clk_dsp` path
started at a reset synchronizer, crossed 60 to 100 tiles to that voter, and
then passed through logic in the unit: the ECC RAM scrubber
(`scrub_collision`, `scrub_issue`, `scrub_dirty`), the decimators' FIR
history write, the DDC restart. A first version of the estimate, with the
voter's output taken as a start point beside its loads, counted less than
half as many failing `clk_dsp` endpoints.

Protected registers put their copies 10 to 20 rows apart, so a path from a
copy through its voter and next-state logic back to the copies crosses the
stripes twice. Where such a path also held 7 to 11 LUT levels the result was
far over the period: the handshake crossings' `dst_valid` decoded into the
capture receiver's state (10 levels, 16.9 ns on `adc0_dco`), the SDRAM
controller's state through the store's room, stale-head and gap-list
decisions to the address pins (11 levels), the control shadows' load enable
(7 levels), the accumulator's commit into its frame registers (10 levels).

Nets that serve both ends of a crossing pulled their voter between the two.
The Ethernet capture FIFO's read pointer was voted 60 columns from its copies
because the voted value also fed the write side's synchronizer beside the
SDRAM pins (20.4 ns on `clk_eth_tx`).

## Fixes

| Change | Commit | Effect measured |
|---|---|---|
| reset tree: every unit takes its reset from its own triplicated stage, two levels in the DSP domain | 269b543 | synchronizer outputs drive only stage inputs; `rst_dsp` 5,300 loads to none (elaboration count) |
| capture control: commands registered at the unit, one-hot sequencers, flags one cycle ahead | 8878981 | no capture path from or to a protected copy over 4 LUT levels (306 endpoints before); capture out of context 183.3, 178.1 and 183.5 MHz |
| ECC RAM scrubber decided from registers, the reset only through a registered copy | 6dba906 | scrub state 5 to 6 LUT levels to 3 |
| SDRAM store and controller: registered block decisions, one-hot controller, pins from flip-flops | 861bd31 | 7 to 4 LUT levels to the address pins; out of context 176.2, 175.2 and 180.0 MHz |
| handshake and reset-link outputs from registers, DSP shadows loaded from a registered decode | 4f443bf | `dst_valid` 4 LUT levels to 1, shadow load 5 to 2 |
| async FIFO with per-copy pointer synchronizers, one-hot framer and parser, registered stream decisions | 765aebb | receive clock out of context 183.9, 190.0 and 180.7 MHz; transmit 157.9, 152.2 and 159.2 MHz against 166 |
| DSP units: aligner step clear from a flip-flop, registered RAM inputs in the FFT delay line and FIR history, accumulator restart from one vote | 22fb9e0 | shared FFT out of context 164.4, 164.5 and 161.0 MHz, alignment 176.2, 168.1 and 174.8 MHz, accumulators 144.7, 146.0 and 152.4 MHz |

## After the fixes

The fixes add control sets, and the first placement pass no longer gets
through the heap placer's first legalization:

| Netlist | Flip-flops | Clock and LSR sets | Tiles the control sets need | First pass |
|---|---|---|---|---|
| dd95532 | 62,835 | 184 | 7,963 (76.2%) | completes, 2,708 to 2,881 s |
| 4f443bf (reset tree, capture, scrubber, SDRAM, crossings) | 66,002 | 341 | 8,425 (80.6%) | first legalization still running after 28 minutes, stopped |
| 22fb9e0 (and Ethernet, DSP units) | 66,955 | 340 | 8,550 (81.8%) | no legal place after 10,001 attempts for `chain.aligner[1].unit.lost_reg.copy0` (seed 1) and `chain.channel[1].down.cic.newer_4` (seed 101) |
| 494b38b (copy resets shared per domain) | 66,841 | 247 | 8,498 (81.3%) | first legalization still running after 17 minutes, stopped |

Per-unit copy resets had given the copies of every small unit a control set
of their own (27 sets under 8 flip-flops). With one copy reset per domain
(494b38b) the small sets are back to 9, but the tiles needed rose from 76.2%
to 81.3% with the 4,006 flip-flops the fixes added (66,841 against 62,835). A `--debug-placer` run of
494b38b showed the legalizer placing the control reset's synchronizer chains
(`ctl_reset.chainK`, nine flip-flops with an asynchronous set of their own)
and the first aligner's flip-flops again and again, as in the first record.
With those chains placed by the pre-place script beside the die centre (a
trial, not committed) the legalizer moved on to the DDC channels'
`slot_counter` copies and the second aligner's `correlation` flip-flops
within six minutes, so the shortage is one of tiles for the DSP domain's
control sets in general, not of one set.
No placement of the fixed design exists yet, so the effect of the fixes on
the whole-design paths has not been measured; the figures in the table above
are out of context.

## Not done

The fixed design was not placed. The next steps are to bring the flip-flop
count and the number of control sets back down where the fixes duplicated
registers or gave a few flip-flops a reset of their own (the ECC wrappers'
registered scrub reset, the per-unit voted resets of small units), and to
give the legalizer the DSP domain's small sets ready-made, as the pre-place
script does for the small clock domains. No run finished routing. The router's congestion was not reduced: it stalls
at about 107,000 to 134,000 overused wires whatever the placement, and what
would let it converge (lower density near the pinned small domains, fewer
long nets, a different router setting) has not been tried. The path
estimate is not a sign-off and its cell delays are rough. The slow upset
campaign and the slow three-frame top-level run were not rerun after the
fixes.
