Butternut residual phase noise analyzer: FPGA specification
============================================================

The image runs on an LFE5U-85F, speed grade 8, CABGA381. Four 14-bit ADCs
sample the input and the output of a device under test (DUT) at 120 MS/s.
Receiver A uses ADC0 (DUT input) and ADC2 (DUT output), receiver B uses ADC1
and ADC3. Each receiver turns its two ADCs into phase, aligns the input phase
to the output phase with an adaptive fractional delay, scales it by the
programmed ratio 1/N and subtracts. The two residual phases are decimated into
four analysis bands, transformed by one FFT that takes receiver A's frame and
then receiver B's, and averaged as auto- and cross-spectra, so that noise
which the receivers do not share averages away.

Conventions
-----------

RTL is Verilog-2005 with ``default_nettype none``. Every module has one
clock, except the crossings (``cdc_handshake``, ``async_fifo``, the capture
buffer, which also samples on ``clk_dsp90``), the lane receiver (both edges
of its data clock) and the wrappers that hold them (``adc_capture``,
``ctl_domain``, ``eth_core``, ``capture_store``, ``pna_top``).
Resets are active high and synchronous to the module's clock; their assertion
may be asynchronous at the domain's reset synchronizer, never inside a unit.

Signed values are two's complement. A phase is a fraction of one carrier cycle:
an unsigned 32-bit phase ``p`` stands for ``p / 2**32`` cycle and wraps modulo
one cycle. A signed 32-bit residual has the same LSB (``2**-32`` cycle).

All units after the down-converters run in the DSP domain at 120 MHz and carry
one sample in every 16 cycles. The strobe generator makes the sample strobe
``stb`` (one cycle high in 16). It is the only divider in the domain. Every
unit that works at 7.5 MS/s takes a one-cycle ``in_valid`` pulse and produces a
one-cycle ``out_valid`` pulse at a fixed latency, stated in DSP cycles in the
unit's section. Data is only defined in the cycle in which its valid is high.

Clock domains
-------------

======== ========= ==========================================================
Domain   Frequency Clock and reset signal names
======== ========= ==========================================================
cap0..3  120 MHz   ``clk_cap[k]``, ``rst_cap[k]``: ADC k data clock
dsp      120 MHz   ``clk_dsp``, ``rst_dsp``; ``clk_dsp90`` for the detector
eth_tx   125 MHz   ``clk_eth_tx``, ``rst_eth_tx``
eth_rx   125 MHz   ``clk_eth_rx``, ``rst_eth_rx``
sdram    100 MHz   ``clk_sdram``, ``rst_sdram``
ctl      40 MHz    ``clk_ctl``, ``rst_ctl``
======== ========= ==========================================================

Each domain's reset comes from one ``reset_sync_tmr`` instance. It makes three
independently synchronized copies ``rst_p[2:0]`` for the three copies of
protected registers, and their majority ``rst`` for datapath logic, so that an
upset in one synchronizer flop resets nothing.

Unit boundaries
---------------

The formats below are fixed. A unit may add status and setting ports, but
changes to these signals change this table first.

================================ ============================================ =========================================
Boundary                         Signals                                      Format
================================ ============================================ =========================================
lane receiver to capture buffer  ``sample[13:0]`` each capture cycle          14-bit two's complement
capture buffer to DDC            ``adc_sample[13:0]`` each DSP cycle          14-bit two's complement
DDC to CORDIC                    ``i[23:0]``, ``q[23:0]``, valid              signed, full-scale carrier gives
                                                                              magnitude near ``2**22``
CORDIC to alignment              ``phase[31:0]``, ``mag[23:0]``, valid        unsigned phase (cycle fraction),
                                                                              unsigned magnitude
alignment to band decimation     ``residual[31:0]``, valid                    signed, LSB ``2**-32`` cycle
frame scheduler to FFT           ``data[15:0]``, valid, first, select,        signed 16-bit frame sample, one per
                                 ``band[1:0]``                                cycle during a burst, A's frame then B's
FFT to accumulator               ``re[23:0]``, ``im[23:0]`` per receiver,     signed, bins in bit-reversed order,
                                 ``bin[11:0]``, ``band[1:0]``, valid, first,  ``bin`` is the natural bin index
                                 last, ``frame_ok``, ``frame_invalid``
accumulator to readout FIFO      ``data[63:0]``, valid, ready, first          one 64-bit word, ``first`` marks a
                                                                              snapshot's first header word
register bus (ctl domain)        ``req``, ``we``, ``addr[15:0]``,             one request outstanding; ``ack`` or
                                 ``wdata[31:0]``, ``ack``, ``err``,           ``err`` pulses once per ``req``
                                 ``rdata[31:0]``
================================ ============================================ =========================================

Shared primitives
-----------------

Every protected register is a ``tmr_reg`` and every block RAM an ``ecc_ram``.
Both are used from the start, so that every timing figure includes them.

``tmr_reg #(WIDTH, INIT)``: ports ``clk``, ``rst_p[2:0]``, ``en``,
``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``. Copy ``k`` loads ``INIT`` while
``rst_p[k]`` is high, ``d`` when ``en`` is high, and the voted ``q``
otherwise. ``q`` is the bitwise majority of the three copies. Each copy is a
separate kept-hierarchy instance named ``copy0``, ``copy1`` and ``copy2``.

``ecc_ram #(DATA_W, ADDR_W, READ_LATENCY)``: one write port and one read
port on one clock. Ports ``clk``, ``rst``, ``wr_en``, ``wr_addr``,
``wr_data[DATA_W-1:0]``, ``rd_en``, ``rd_addr``, ``rd_valid``,
``rd_data[DATA_W-1:0]``, ``rd_corrected``, ``rd_uncorrectable``,
``scrub_hold``, plus error pulses and the scrubber's counters. Data is
encoded on write with a Hsiao SECDED code and decoded over two pipeline
stages, so ``rd_valid`` follows ``rd_en`` by ``READ_LATENCY`` cycles, 3 or 4.
Every unit that must close at 160 MHz out of context uses 4, because the
block RAM's clock-to-output time leaves no room for the syndrome in the same
cycle. The scrubber uses cycles in which the read and write ports are idle.
``ecc_rom`` is the same with an initial image and no user write port; its
scrubber writes corrected words back. ``cdc_handshake`` has a ``src_busy``
output, and ``async_fifo`` has fill levels on both sides. The section
"Shared primitives" of the primitives reference gives every port.

Clock-domain crossings use only ``sync_level``, ``cdc_handshake``,
``async_fifo`` and the capture buffer.

Top-level ports
---------------

The top module is ``pna_top``. Differential inputs are declared by their true
pin only and the complement is implied by the LVDS25 standard. The ADC banks
run at 2.5 V. The LPF names the type ``LVDS``, because nextpnr accepts
``LVDS25`` too but then leaves the bank's differential reference unset.

=================================== ===== ========= ================================
Port                                Dir   Standard  Use
=================================== ===== ========= ================================
``adcK_d[6:0]`` (K = 0..3)          in    LVDS25    ADC K data lanes, DDR
``adcK_fco``                        in    LVDS25    ADC K frame clock lane
``adcK_dco``                        in    LVDS25    ADC K data clock, 120 MHz
``samp_clk``                        in    LVDS25    sample clock, 120 MHz, to the DSP PLL
``adc_spi_sck``                     out   LVCMOS25  ADC serial port clock
``adc_spi_sdio``                    inout LVCMOS25  ADC serial port data
``adc_spi_cs_n[3:0]``               out   LVCMOS25  ADC serial port selects
``clk25``                           in    LVCMOS33  local 25 MHz oscillator
``sdram_clk``                       out   LVCMOS33  SDRAM clock
``sdram_cke``, ``sdram_cs_n``       out   LVCMOS33  SDRAM control
``sdram_ras_n``, ``sdram_cas_n``,   out   LVCMOS33  SDRAM command
``sdram_we_n``
``sdram_ba[1:0]``,                  out   LVCMOS33  SDRAM bank and address
``sdram_a[12:0]``
``sdram_dq[15:0]``                  inout LVCMOS33  SDRAM data
``sdram_dqm[1:0]``                  out   LVCMOS33  SDRAM byte masks
``eth_txc``, ``eth_tx_ctl``,        out   LVCMOS33  RGMII transmit
``eth_txd[3:0]``
``eth_rxc``, ``eth_rx_ctl``,        in    LVCMOS33  RGMII receive
``eth_rxd[3:0]``
``eth_mdc``, ``eth_mdio``           out,  LVCMOS33  PHY management
                                    inout
``eth_rst_n``, ``eth_int_n``        out,  LVCMOS33  PHY reset and interrupt
                                    in
``led[3:0]``                        out   LVCMOS33  status
=================================== ===== ========= ================================

Reference sections
------------------

Each unit and each cross-cutting rule has its own reference document. The
signal chain is described, in order, in "ADC capture", "Digital
down-converter", "Phase extraction", "Fractional-delay alignment and ratio",
"Band decimation and frame scheduler", "4,096-point FFT" and "Spectrum
accumulators", with the mapping of bins to points in "Bin-to-point table".
The host side is in "Ethernet and register bridge", "SDRAM capture",
"Control domain", "Register map" and "Host interface". Clocking, resets and
protection are in "PLLs and clocks", "Clocks and resets", "Shared
primitives", "Upset protection" and "Timing sign-off", the pins in "Pin
and bank plan" and the placement rules in "Floorplan". "Budgets" derives the resources, rates and latencies.
"Whole-chain model and statistics" describes the bit-exact model and its
statistics, "Top-level verification" the top-level testbench and "Upset
injection" the upset campaigns. The
"Design review" lists the faults found in the plan and the test or run that
covers each.
