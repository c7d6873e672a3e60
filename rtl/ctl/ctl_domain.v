`default_nettype none

module ctl_domain (
    input  wire         clk_ctl,
    input  wire [2:0]   rst_ctl_p,
    input  wire         rst_ctl,
    input  wire         clk_dsp,
    input  wire [2:0]   rst_dsp_p,

    // register bus
    input  wire         req,
    input  wire         we,
    input  wire [15:0]  addr,
    input  wire [31:0]  wdata,
    output wire         ack,
    output wire         err,
    output wire [31:0]  rdata,

    // domain state, control clock
    input  wire         dsp_held,
    input  wire [3:0]   cap_held,
    input  wire         sdram_held,
    input  wire         eth_held,
    input  wire         dsp_locked,
    input  wire         clock_lost,
    input  wire [4:0]   clock_active,
    input  wire [2:0]   clock_state,
    input  wire [7:0]   clock_losses,
    input  wire [7:0]   clock_pll_resets,
    input  wire [31:0]  clock_relock_cycles,
    output wire         shadow_idle,

    // lanes, control clock
    output wire [223:0] lane_taps,
    output wire [3:0]   lane_frame_slip,
    output wire [3:0]   lane_train,
    output wire [3:0]   lane_reload,
    input  wire [3:0]   train_result_valid,
    input  wire [271:0] train_result,
    input  wire [31:0]  lane_frame_errors,
    input  wire [31:0]  lane_align,

    // status of the other domains, control clock
    input  wire [7:0]   dsp_status,
    input  wire [31:0]  snapshot,
    input  wire [15:0]  sdram_write_block,
    input  wire [15:0]  sdram_read_block,
    input  wire [15:0]  sdram_gaps,
    input  wire [15:0]  eth_frames_good,
    input  wire [15:0]  eth_frames_bad,
    input  wire [15:0]  eth_replays,

    // SECDED counters of RAMs 0 to 30, control clock (RAM 31 is the event log)
    input  wire [495:0] ecc_corrected,
    input  wire [495:0] ecc_uncorrectable,
    input  wire         ecc_alarm_set,
    input  wire         restart_request,

    // events, control clock
    input  wire [7:0]   event_pulse,
    input  wire [63:0]  event_arg,
    input  wire [3:0]   mismatch_event,
    input  wire [3:0]   frame_error_event,
    input  wire [3:0]   slip_event,

    // counter clears, control clock
    output wire [3:0]   lane_frame_errors_clear,
    output wire [30:0]  ecc_clear,
    output wire         sdram_gaps_clear,
    output wire         eth_frames_clear,
    output wire         eth_replays_clear,

    // ADC serial port
    output wire         adc_spi_sck,
    output wire         adc_spi_sdio_out,
    output wire         adc_spi_sdio_oe,
    input  wire         adc_spi_sdio_in,
    output wire [3:0]   adc_spi_cs_n,

    // PHY management port
    output wire         eth_mdc,
    output wire         eth_mdio_out,
    output wire         eth_mdio_oe,
    input  wire         eth_mdio_in,

    // settings and commands, DSP clock
    output wire         cmd_swap,
    output wire         cmd_clear,
    output wire         cmd_restart,
    output wire [191:0] nco_word,
    output wire [13:0]  ratio_n,
    output wire [3:0]   lane_edge_edge,
    output wire [3:0]   lane_edge_valid,
    output wire [7:0]   lane_edge_rotate,
    output wire [3:0]   nco_dither_enable,
    output wire [19:0]  delay_samples,
    output wire [9:0]   lms_step_shift,
    output wire [47:0]  threshold_magnitude,
    output wire [7:0]   band_gain_band0,
    output wire [7:0]   band_gain_band1,
    output wire [7:0]   band_gain_band2,
    output wire [7:0]   band_gain_band3,
    output wire [7:0]   lms_shift_error,
    output wire [7:0]   lms_shift_instrument,
    output wire [35:0]  seed_delay,
    output wire [21:0]  swap_count_frames,
    output wire [1:0]   swap_band_band,
    output wire [2:0]   accum_shift_band0,
    output wire [2:0]   accum_shift_band1,
    output wire [2:0]   accum_shift_band2,
    output wire [2:0]   accum_shift_band3,
    output wire         capture_enable
);

    wire [9:0]  log_count;
    wire [15:0] log_lost;
    wire [47:0] log_time;
    wire [15:0] log_event;
    wire        log_pop, log_clear;
    wire [15:0] log_corrected, log_uncorrectable;
    wire        log_alarm;

    wire [3:0]  spi_select;
    wire [7:0]  spi_divider;
    wire        spi_start, spi_busy;
    wire [23:0] spi_word;
    wire [7:0]  spi_received;

    wire        mdio_start, mdio_busy, mdio_no_answer;
    wire [26:0] mdio_word;
    wire [15:0] mdio_data;
    wire [3:0]  train_failed;
    wire        log_ecc_clear;

    wire        shadow_valid, shadow_ready, shadow_link_busy;
    wire [55:0] shadow_data;
    wire        update_valid;
    wire [55:0] update_data;

    regfile registers (
        .clk(clk_ctl), .rst_p(rst_ctl_p),
        .req(req), .we(we), .addr(addr), .wdata(wdata), .ack(ack), .err(err), .rdata(rdata),
        .dsp_held(dsp_held), .cap_held(cap_held), .sdram_held(sdram_held), .eth_held(eth_held),
        .dsp_locked(dsp_locked), .clock_lost(clock_lost),
        .ecc_alarm_set(ecc_alarm_set || log_alarm), .restart_request(restart_request),
        .lane_taps(lane_taps), .lane_frame_slip(lane_frame_slip), .lane_train(lane_train),
        .lane_reload(lane_reload), .train_result_valid(train_result_valid), .train_result(train_result),
        .lane_frame_errors(lane_frame_errors), .lane_align(lane_align),
        .dsp_status(dsp_status), .snapshot(snapshot),
        .sdram_write_block(sdram_write_block), .sdram_read_block(sdram_read_block), .sdram_gaps(sdram_gaps),
        .eth_frames_good(eth_frames_good), .eth_frames_bad(eth_frames_bad), .eth_replays(eth_replays),
        .ecc_corrected({log_corrected, ecc_corrected}),
        .ecc_uncorrectable({log_uncorrectable, ecc_uncorrectable}),
        .clock_active(clock_active), .clock_state(clock_state), .clock_losses(clock_losses),
        .clock_pll_resets(clock_pll_resets), .clock_relock_cycles(clock_relock_cycles),
        .log_count(log_count), .log_lost(log_lost), .log_time(log_time), .log_event(log_event),
        .log_pop(log_pop), .log_clear(log_clear),
        .spi_select(spi_select), .spi_divider(spi_divider), .spi_start(spi_start), .spi_word(spi_word),
        .spi_busy(spi_busy), .spi_received(spi_received),
        .mdio_start(mdio_start), .mdio_word(mdio_word), .mdio_busy(mdio_busy), .mdio_data(mdio_data),
        .mdio_no_answer(mdio_no_answer),
        .lane_frame_errors_clear(lane_frame_errors_clear), .ecc_clear({log_ecc_clear, ecc_clear}),
        .sdram_gaps_clear(sdram_gaps_clear), .eth_frames_clear(eth_frames_clear),
        .eth_replays_clear(eth_replays_clear), .train_failed(train_failed),
        .shadow_valid(shadow_valid), .shadow_ready(shadow_ready), .shadow_data(shadow_data),
        .shadow_link_busy(shadow_link_busy), .shadow_idle(shadow_idle));

    // log slots: the eight inputs, then edge mismatch, frame lane error, capture slip and failed
    // training of ADC 0 to 3, each slot with its event code
    localparam [191:0] EVENT_CODES = {{4{8'd14}}, {4{8'd6}}, {4{8'd5}}, {4{8'd4}},
                                      8'd11, 8'd10, 8'd9, 8'd8, 8'd7, 8'd2, 8'd3, 8'd1};
    localparam [31:0]  ADC_NUMBERS = {8'd3, 8'd2, 8'd1, 8'd0};

    event_log #(.SOURCES(24), .CODES(EVENT_CODES)) events (
        .clk(clk_ctl), .rst_p(rst_ctl_p), .rst(rst_ctl),
        .event_pulse({train_failed, slip_event, frame_error_event, mismatch_event, event_pulse}),
        .event_arg({{4{ADC_NUMBERS}}, event_arg}),
        .pop(log_pop), .clear(log_clear), .ecc_clear(log_ecc_clear),
        .count(log_count), .lost(log_lost), .head_time(log_time), .head_event(log_event),
        .ecc_corrected(log_corrected), .ecc_uncorrectable(log_uncorrectable), .ecc_alarm(log_alarm));

    adc_spi spi (
        .clk(clk_ctl), .rst_p(rst_ctl_p),
        .start(spi_start), .word(spi_word), .select(spi_select), .divider(spi_divider),
        .busy(spi_busy), .received(spi_received),
        .sck(adc_spi_sck), .sdio_out(adc_spi_sdio_out), .sdio_oe(adc_spi_sdio_oe),
        .sdio_in(adc_spi_sdio_in), .cs_n(adc_spi_cs_n));

    mdio_master mdio (
        .clk(clk_ctl), .rst_p(rst_ctl_p),
        .start(mdio_start), .word(mdio_word), .busy(mdio_busy), .data(mdio_data), .no_answer(mdio_no_answer),
        .mdc(eth_mdc), .mdio_out(eth_mdio_out), .mdio_oe(eth_mdio_oe), .mdio_in(eth_mdio_in));

    // settings into the DSP domain
    cdc_handshake #(.WIDTH(56)) shadow_link (
        .src_clk(clk_ctl), .src_rst_p(rst_ctl_p),
        .src_valid(shadow_valid), .src_ready(shadow_ready), .src_data(shadow_data),
        .src_busy(shadow_link_busy),
        .dst_clk(clk_dsp), .dst_rst_p(rst_dsp_p),
        .dst_valid(update_valid), .dst_data(update_data));

    dsp_shadow shadows (
        .clk(clk_dsp), .rst_p(rst_dsp_p), .in_valid(update_valid), .in_data(update_data),
        .cmd_swap(cmd_swap), .cmd_clear(cmd_clear), .cmd_restart(cmd_restart),
        .nco_word(nco_word), .ratio_n(ratio_n),
        .lane_edge_edge(lane_edge_edge), .lane_edge_valid(lane_edge_valid), .lane_edge_rotate(lane_edge_rotate),
        .nco_dither_enable(nco_dither_enable),
        .delay_samples(delay_samples), .lms_step_shift(lms_step_shift),
        .threshold_magnitude(threshold_magnitude),
        .band_gain_band0(band_gain_band0), .band_gain_band1(band_gain_band1),
        .band_gain_band2(band_gain_band2), .band_gain_band3(band_gain_band3),
        .lms_shift_error(lms_shift_error), .lms_shift_instrument(lms_shift_instrument),
        .seed_delay(seed_delay), .swap_count_frames(swap_count_frames), .swap_band_band(swap_band_band),
        .accum_shift_band0(accum_shift_band0), .accum_shift_band1(accum_shift_band1),
        .accum_shift_band2(accum_shift_band2), .accum_shift_band3(accum_shift_band3),
        .capture_enable(capture_enable));

endmodule

`default_nettype wire
