# ADC capture, control sets out of context

Runs of `flow/ooc.sh capture 160` and `flow/ooc.sh lane 160` (Yosys 0.69
`synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11, LFE5U-85F, speed grade 8,
`--placer static`) at commit 43667a4 and at commit 634df46, with the control
sets counted by `python3 scripts/control_sets.py build/ooc/capture/capture.json`.

Yosys turns every conditional hold of a register into a flip-flop clock
enable and every conditional constant into a synchronous set or reset. At
43667a4 the lane trainer held its per-lane registers (`data_start`,
`data_low`, `data_high`, `found`, `closed`, `in_run`) and `remaining` in the
lane receiver under a clock enable of their own for each lane and value, and
the clears on `idle`, the stability, frame and word flags, the error lanes,
the hold count, the MOVE register and the saturated limits of the eye centre
became set/reset nets of 1 to 23 flip-flops. nextpnr-ecp5 gives each clock and
set/reset combination its own logic tiles and each clock enable its own
slices, so one capture unit needed 135 tiles for 921 flip-flops that fit in
116.

    flip-flops                      921
    clock/LSR sets                   25
    clock/LSR sets under 8 FFs       12 (25 flip-flops)
    slice sets (clock enable)        84
    tiles with the control sets     135 of 10455 (1.3%)

At 634df46 the trainer keeps the seven data lanes' trackers as records in a
ring that turns once per cycle of a seven-cycle step, so one update serves
every lane under one clock enable, and the eye centres are read from the head
of the ring instead of through 7-to-1 multiplexers. The other holds and clears
are written as and/or terms, the move counts load or count down in every
cycle, and the buffer's DSP-side flags and detector toggle take their reset
through the data input.

    flip-flops                      918
    clock/LSR sets                   12
    clock/LSR sets under 8 FFs        3 (4 flip-flops)
    slice sets (clock enable)        15
    tiles with the control sets     120 of 10455 (1.1%)

| Figure | 43667a4 | 634df46 |
|---|---|---|
| `adc_capture` clock/LSR sets | 25 | 12 |
| `adc_capture` clock-enable sets | 84 | 15 |
| `adc_capture` tiles with the control sets | 135 | 120 |
| `adc_capture` flip-flops | 921 | 918 |
| `adc_capture` LUT4, CCU2C, TRELLIS_DPR16X4 (Yosys) | 1,001, 123, 5 | 852, 119, 5 |
| `adc_capture` TRELLIS_COMB after packing | 1,403 | 1,242 |
| `adc_capture` `clk_cap` Fmax, seeds 1, 2, 3 | 164.6, 152.7, 156.9 MHz | 171.6, 172.4, 160.6 MHz |
| `adc_capture` `clk_dsp` Fmax, seed 1 | 217.0 MHz | 210.7 MHz |
| `lane_rx` clock/LSR sets, clock-enable sets | 8, 16 | 5, 5 |
| `lane_rx` LUT4, flip-flops | 199, 168 | 196, 168 |
| `lane_rx` `clk_cap` Fmax, seed 1 | 201.1 MHz | 197.9 MHz |

The capture clock's critical paths lie in the trainer in both versions, mostly
from its protected sequencer (voter, state and cycle decode, next tap or next
state) and once from the eye-centre adder, and the spread between seeds is
about 12 MHz. At 43667a4 seeds 2 and 3 miss 160 MHz. Seed 3 on the netlist of
634df46 gave 160.6 MHz in three runs and 164.4 MHz in one, so the placer is
not fully repeatable for a given seed either. Registering the two eye checks
that end a sweep (`best_length < MIN_EYE`, any `data_bad`) gave 162.9, 169.2
and 160.6 MHz and was not kept.

Two intermediate versions failed. The first registered the DELAYF controls
from the loader's next state with the moves owed taken from the tap target,
so the path ran from the trainer's sequencer through the target multiplexer
and a 7-input OR per lane into the loader's next state and the MOVE register:

    ERROR: Max frequency for clock   'clk_cap': 118.33 MHz (FAIL at 160.00 MHz)

The moves owed are now taken from the counts, which are filled in the first
cycle of LOADN. The next version reached 154.1, 165.6 and 158.1 MHz on seeds 1
to 3. Its ring update still assigned constant flags, which left a set/reset
net on three flip-flops. The final version writes those flags as and/or terms
and gives the figures in the table.

Trained taps, frame slip, failing lanes, the latency and the stream checks of
`tests/unit/lane/tb_lane_rx.v` were compared between 43667a4 and 634df46 in 60
training runs with random skews up to 2.2 ns, insertion delays over a whole
period and IDDRX1F windows of 0 to 900 ps, and were identical. These runs had
no jitter and an IDDRX1F model that reads 0 instead of a random bit inside the
window, which the model now does with `+iddr_window_zero`. Twelve of the cases
are committed as known answers in `tests/cases/lane/training.yaml`. With the
committed model the random draws follow the timing of the DELAYF controls, so
the tap load that is one cycle shorter already changed trained taps by one or
two in 7 of 11 runs, and no comparison is possible there. A training run now
takes 45,594 to 45,961 capture cycles in those runs, against 44,309 to 44,677
before.

The short top-level testbench (`tests/top/test_top_short.py` with
`--runxfail`) gives 103 of 104 checks and the same messages, line for line,
at 43667a4 and at 19f0a49. Its one failure is the known unanswered register
read. At 634df46 the test set without the whole-design synthesis
(`pytest -m "not slow" --ignore tests/test_synthesis.py --deselect
tests/test_cdc_check.py::test_whole_design`) gave 572 passed and 3 expected
failures.

Not run: the whole-design synthesis and its control-set count, the clock
crossing check on the whole design, the place and route check of
`tests/unit/lane/test_capture_pnr.py` with other seeds, and the slow upset
campaign.
