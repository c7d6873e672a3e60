PLLs and clocks
===============

The module ``clocks`` holds the three PLLs of the image. The DSP PLL runs from
the sample clock and makes ``clk_dsp`` and its 90 degree copy. Its feedback is
taken from the ``clk_dsp`` net after the clock tree, so ``clk_dsp`` at the
flops is aligned with ``samp_clk`` at the PLL input. The Ethernet PLL runs from
the 25 MHz oscillator and makes the RGMII transmit clock and the SDRAM clocks.
The control PLL runs from the same oscillator and makes the 40 MHz control
clock, because no VCO frequency between 400 and 800 MHz divides to 40, 100 and
125 MHz together.

Clocks
------

================== ========= ====================== ===========================================
Clock              Frequency Source                 Phase
================== ========= ====================== ===========================================
``samp_clk``       120 MHz   LVDS25 input           reference of the DSP PLL
``clk_dsp``        120 MHz   DSP PLL, CLKOP         aligned with ``samp_clk``
``clk_dsp90``      120 MHz   DSP PLL, CLKOS         2.083 ns (90 degrees) after ``clk_dsp``
``clk_cap[k]``     120 MHz   ``adck_dco`` PCLK pin  fixed but unknown to ``clk_dsp``, measured
                                                    by the capture buffer's detector
``clk25``          25 MHz    LVCMOS33 input         reference of the other two PLLs
``clk_eth_tx``     125 MHz   Ethernet PLL, CLKOP    aligned with ``clk25``
``clk_sdram``      100 MHz   Ethernet PLL, CLKOS    aligned with ``clk25``
``clk_sdram_pin``  100 MHz   Ethernet PLL, CLKOS2   ``SDRAM_CLK_PHASE`` after ``clk_sdram``,
                                                    180 degrees (5 ns) by default
``clk_eth_rx``     125 MHz   ``eth_rxc`` pin        set by the PHY, which adds its own delay
``clk_ctl``        40 MHz    control PLL, CLKOP     aligned with ``clk25``
================== ========= ====================== ===========================================

The PHY adds the RGMII clock delays in both directions, so no shifted copy of
``clk_eth_tx`` is made. ``clk_sdram_pin`` is meant for the ``sdram_clk`` pin,
and ``SDRAM_CLK_PHASE`` can be set in steps of 9 degrees (0.25 ns).

PLL settings
------------

========= ========== ======== ========= ================= ======= =======
PLL       Input      CLKI_DIV CLKFB_DIV Feedback          PFD     VCO
========= ========== ======== ========= ================= ======= =======
dsp_pll   120 MHz    1        1         CLKOP, clock tree 120 MHz 600 MHz
eth_pll   25 MHz     1        5         CLKOP             25 MHz  500 MHz
ctl_pll   25 MHz     5        8         CLKOP             5 MHz   600 MHz
========= ========== ======== ========= ================= ======= =======

========= ======= === ====== ====== =================
PLL       Output  DIV CPHASE FPHASE Clock
========= ======= === ====== ====== =================
dsp_pll   CLKOP   5   2      0      ``clk_dsp``
dsp_pll   CLKOS   5   3      2      ``clk_dsp90``
eth_pll   CLKOP   4   2      0      ``clk_eth_tx``
eth_pll   CLKOS   5   2      0      ``clk_sdram``
eth_pll   CLKOS2  5   4      4      ``clk_sdram_pin``
ctl_pll   CLKOP   15  7      0      ``clk_ctl``
========= ======= === ====== ====== =================

CPHASE counts VCO cycles and FPHASE eighths of a VCO cycle. The feedback output
carries half its divider in CPHASE, rounded down, as ``ecppll`` writes it.
Another output's delay after the feedback output is the difference of its
CPHASE + FPHASE/8 from the feedback output's, in VCO cycles. For ``clk_dsp90``
that is 1.25 cycles of 1.667 ns, and for ``clk_sdram_pin`` 2.5 cycles of 2 ns.

The DSP and control settings are those that ``ecppll`` gives for the same
frequencies and phase. For the Ethernet PLL ``ecppll`` picks the VCO from the
125 MHz output alone (625 MHz), from which 100 MHz cannot be divided, so the
VCO was set to 500 MHz (125 MHz x 4 and 100 MHz x 5) and the dividers and
phases follow the same conventions.

The DSP PLL has its reset enabled on ``pll_dsp_reset``, which the supervisor
asserts only when lock has not come back within its time-out after a lost
sample clock. The other two PLLs run from the local oscillator and have no
reset. Each PLL's lock output is a port: ``dsp_locked``, ``eth_locked`` and
``ctl_locked``.

Sample strobe
-------------

``strobe_gen`` makes the 7.5 MS/s strobe ``stb``, high for one DSP cycle in
16. Its four-bit phase counter and the strobe bit are one five-bit
``tmr_reg``, so ``stb`` leaves through a voter with no decode behind it. The
strobe is high in the first cycle after ``rst_dsp`` ends and in the cycle after
every ``restart`` pulse, and every 16 cycles after that. It is low during the
reset.

========== ===== =========================================
Port       Dir   Use
========== ===== =========================================
clk_dsp    in    DSP clock
rst_dsp_p  in    three protected reset copies
restart    in    pulse, strobe in the next cycle
stb        out   sample strobe
========== ===== =========================================

Simulation models
-----------------

``sim/ecp5/`` holds behavioural models of EHXPLLL, DELAYF and IDDRX1F for
Verilator with ``--timing`` and for Icarus. They are used only in simulation,
and synthesis maps to the device primitives.

The EHXPLLL model starts its outputs on a CLKI rising edge once the input has
run with a steady period for the lock time, given by the plusarg
``pll_lock_ns`` (1,000 ns by default). Output periods and phases follow the
divider and phase parameters, with the feedback output aligned with CLKI and
no clock tree delay. If no input edge comes for 2.5 input periods, or RST is
high, every output stops and LOCK drops. The outputs are ideal clocks with a
50% duty cycle.

The DELAYF model delays its input by the tap times 25 ps (plusarg
``delayf_step_ps``) over 128 taps. LOADN low returns the tap to DEL_VALUE and
each rising edge of MOVE steps one tap, up when DIRECTION is low. The IDDRX1F
model registers the rising-edge bit on Q0 and the falling-edge bit that
follows on Q1, both on the next rising edge. A data edge within the setup or
hold time of a clock edge (plusargs ``iddr_setup_ps`` and ``iddr_hold_ps``)
gives a random bit, or 0 with the plusarg ``iddr_window_zero``, so that a run
can be repeated after a change of the design's timing. The step size and the
control behaviour are assumed figures, as stated in the capture section.

Verification
------------

``tests/unit/clock/test_clocks.py`` reads the PLL settings from
``rtl/clock/clocks.v`` and checks every output frequency and phase, the VCO
range (400 to 800 MHz), the lowest PFD frequency (3.125 MHz) and that each
feedback input is the net of its feedback output. It compares the DSP and
control settings with the output of ``ecppll``. Three planted errors in a copy
of the source (a divider, a phase and a feedback net) must each be reported,
and are. It simulates ``clocks`` under Verilator and under Icarus and checks
the periods, the ``clk_dsp90`` and ``clk_sdram_pin`` delays, the lock time,
the loss and return of ``samp_clk`` with only the DSP PLL unlocking, and the
PLL reset. It also runs the ``strobe_gen`` testbench, which checks every
strobe through resets, restarts and upsets of single copies.

No PLL was run in hardware, and the lock time of the device is not modelled
beyond the plusarg.
