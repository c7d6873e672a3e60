`timescale 1ps/1ps
`default_nettype none

module tb_four_state;

    localparam PERIOD = 8320;
    localparam SETTLE_CYCLES = 2000;
    localparam WATCH_CYCLES = 2000;

    reg samp_clk = 1'b0;
    always #(PERIOD / 2) samp_clk = ~samp_clk;

    reg clk25 = 1'b0;
    always #20000 clk25 = ~clk25;

    // data clocks with a quarter-period lag, frame lanes high for the first half of a sample
    reg dco = 1'b0;
    reg fco = 1'b0;
    initial begin
        #(PERIOD / 4);
        forever #(PERIOD / 2) dco = ~dco;
    end
    always @(posedge samp_clk) fco <= 1'b1;
    always @(negedge samp_clk) fco <= 1'b0;

    wire       eth_rxc, eth_rx_ctl, eth_txc, eth_tx_ctl;
    wire [3:0] eth_rxd, eth_txd;
    reg        rxc = 1'b0;
    always #4000 rxc = ~rxc;
    assign eth_rxc = rxc;
    assign eth_rxd = 4'd0;
    assign eth_rx_ctl = 1'b0;

    wire        adc_spi_sck, adc_spi_sdio, eth_mdc, eth_mdio, eth_rst_n;
    wire [3:0]  adc_spi_cs_n, led;
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba, sdram_dqm;
    wire [12:0] sdram_a;
    wire [15:0] sdram_dq;

    pullup (adc_spi_sdio);
    pullup (eth_mdio);

    pna_top dut (
        .adc0_d(7'd0), .adc0_fco(fco), .adc0_dco(dco),
        .adc1_d(7'd0), .adc1_fco(fco), .adc1_dco(dco),
        .adc2_d(7'd0), .adc2_fco(fco), .adc2_dco(dco),
        .adc3_d(7'd0), .adc3_fco(fco), .adc3_dco(dco),
        .samp_clk(samp_clk),
        .adc_spi_sck(adc_spi_sck), .adc_spi_sdio(adc_spi_sdio), .adc_spi_cs_n(adc_spi_cs_n),
        .clk25(clk25),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
        .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm),
        .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
        .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
        .eth_mdc(eth_mdc), .eth_mdio(eth_mdio), .eth_rst_n(eth_rst_n), .eth_int_n(1'b1),
        .led(led));

    // outputs that must always be driven, by name
    wire [47:0] driven = {led, adc_spi_cs_n, adc_spi_sck, eth_rst_n, eth_mdc, eth_tx_ctl, eth_txd, eth_txc,
                          sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba,
                          sdram_a, sdram_dqm, 8'd0};
    reg [8*16-1:0] names [0:47];
    reg [8*16-1:0] name;
    integer k;
    initial begin
        for (k = 0; k < 4; k = k + 1) begin
            $sformat(name, "led[%0d]", 3 - k);
            names[47 - k] = name;
            $sformat(name, "adc_spi_cs_n[%0d]", 3 - k);
            names[43 - k] = name;
        end
        names[39] = "adc_spi_sck";
        names[38] = "eth_rst_n";
        names[37] = "eth_mdc";
        names[36] = "eth_tx_ctl";
        for (k = 0; k < 4; k = k + 1) begin
            $sformat(name, "eth_txd[%0d]", 3 - k);
            names[35 - k] = name;
        end
        names[31] = "eth_txc";
        names[30] = "sdram_clk";
        names[29] = "sdram_cke";
        names[28] = "sdram_cs_n";
        names[27] = "sdram_ras_n";
        names[26] = "sdram_cas_n";
        names[25] = "sdram_we_n";
        names[24] = "sdram_ba[1]";
        names[23] = "sdram_ba[0]";
        for (k = 0; k < 13; k = k + 1) begin
            $sformat(name, "sdram_a[%0d]", 12 - k);
            names[22 - k] = name;
        end
        names[9] = "sdram_dqm[1]";
        names[8] = "sdram_dqm[0]";
        for (k = 0; k < 8; k = k + 1)
            names[k] = "";
    end

    // watch window: from SETTLE_CYCLES control cycles after the control reset ends
    integer cycles = 0;
    integer unknown_cycles = 0;
    reg [47:0] unknown_seen = 48'd0;
    reg watching = 1'b0;
    reg ctl_released = 1'b0;
    integer k_bit;

    // phase samples that receiver A's carrier check took inside the window, so that a pass
    // cannot come from a chain that never ran
    integer carrier_samples = 0;

    always @(posedge dut.clk_dsp)
        if (watching && dut.chain.aligner[0].unit.in_valid === 1'b1)
            carrier_samples = carrier_samples + 1;

    always @(posedge dut.clk_ctl) begin
        if (dut.rst_ctl === 1'b0)
            ctl_released = 1'b1;
        if (ctl_released) begin
            cycles = cycles + 1;
            watching = cycles > SETTLE_CYCLES && cycles <= SETTLE_CYCLES + WATCH_CYCLES;
            if (watching)
                for (k_bit = 8; k_bit < 48; k_bit = k_bit + 1)
                    if (driven[k_bit] !== 1'b0 && driven[k_bit] !== 1'b1) begin
                        if (!unknown_seen[k_bit])
                            $display("FAIL %0s is %b in control cycle %0d after the control reset",
                                     names[k_bit], driven[k_bit], cycles);
                        unknown_seen[k_bit] = 1'b1;
                    end
        end
    end

    integer limit_us = 400;
    integer elapsed_us = 0;
    integer unknown_count;

    initial begin
        while (cycles <= SETTLE_CYCLES + WATCH_CYCLES && elapsed_us < limit_us) begin
            #(1_000_000);
            elapsed_us = elapsed_us + 1;
        end
        if (cycles <= SETTLE_CYCLES + WATCH_CYCLES)
            $display("FAIL control reset did not end, or the control clock stopped, within %0d us", limit_us);
        unknown_count = 0;
        for (k_bit = 8; k_bit < 48; k_bit = k_bit + 1)
            if (unknown_seen[k_bit])
                unknown_count = unknown_count + 1;
        $display("%0d of 40 control outputs unknown in control cycles %0d to %0d after the control reset",
                 unknown_count, SETTLE_CYCLES + 1, SETTLE_CYCLES + WATCH_CYCLES);
        $display("receiver A's carrier check took %0d phase samples in the window", carrier_samples);
        if (carrier_samples == 0)
            $display("FAIL the carrier check took no sample in the window");
        $display("%0d passed, %0d failed", 40 - unknown_count, unknown_count);
        if (unknown_count == 0 && carrier_samples > 0 && cycles > SETTLE_CYCLES + WATCH_CYCLES)
            $display("PASS");
        $finish;
    end

endmodule

`default_nettype wire
