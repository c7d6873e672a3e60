`timescale 1ps/1ps
`default_nettype none

module tb_faults;

    tb_top bench ();

    // record of the compared outputs
    integer record = 0;
    reg [8*256-1:0] record_path;
    initial
        if ($value$plusargs("record=%s", record_path)) begin
            record = $fopen(record_path, "w");
            if (record == 0)
                $display("FAIL cannot write the record %0s", record_path);
        end

    integer cycle = 0;
    integer k_byte;

    always @(negedge bench.clk_dsp) begin
        cycle = cycle + 1;
        if (record != 0) begin
            if (bench.dut.chain.restart)
                $fwrite(record, "restart %0d %0t\n", cycle, $time);
            if (bench.dut.chain.frame_valid && bench.dut.chain.frame_first)
                $fwrite(record, "frame_start %0d %0t %0d\n", cycle, $time, bench.dut.chain.frame_band);
            if (bench.dut.chain.bin_valid) begin
                $fwrite(record, "bin 0 %0d %b %h %h %h\n", cycle, bench.dut.chain.bin_first,
                        bench.dut.chain.bin_index, bench.dut.chain.bin_re_a, bench.dut.chain.bin_im_a);
                $fwrite(record, "bin 1 %0d %b %h %h %h\n", cycle, bench.dut.chain.bin_first,
                        bench.dut.chain.bin_index, bench.dut.chain.bin_re_b, bench.dut.chain.bin_im_b);
            end
            if (bench.dut.chain.aligner[0].unit.out_valid)
                $fwrite(record, "residual 0 %0d %b %h\n", cycle, bench.dut.chain.aligner[0].unit.out_invalid,
                        bench.dut.chain.aligner[0].unit.residual);
            if (bench.dut.chain.aligner[1].unit.out_valid)
                $fwrite(record, "residual 1 %0d %b %h\n", cycle, bench.dut.chain.aligner[1].unit.out_invalid,
                        bench.dut.chain.aligner[1].unit.residual);
            if (bench.dut.spectrum_valid && bench.dut.spectrum_ready)
                $fwrite(record, "spectrum %0d %b %h\n", cycle, bench.dut.spectrum_first, bench.dut.spectrum_data);
        end
    end

    always @(bench.phy.frames)
        if (record != 0 && bench.phy.frames > 0) begin
            $fwrite(record, "frame %0t %0d ", $time, bench.phy.frame_length);
            for (k_byte = 0; k_byte < bench.phy.frame_length; k_byte = k_byte + 1)
                $fwrite(record, "%h", bench.phy.frame[k_byte]);
            $fwrite(record, "\n");
        end

    always @(bench.phy.bad_frames)
        if (record != 0 && bench.phy.bad_frames > 0)
            $fwrite(record, "bad_frame %0t %0d\n", $time, bench.phy.bad_frames);

    final
        if (record != 0) begin
            $fwrite(record, "end %0t\n", $time);
            $fclose(record);
        end

    // datapath upsets, which the design does not mask: an NCO phase bit of ADC0, a filter tap
    // bit of receiver A or a lane delay tap, at the first falling DSP edge after the given time
    reg [63:0] datapath_at;
    integer    datapath_bit;

    initial
        if ($value$plusargs("nco_upset_at=%d", datapath_at)) begin
            datapath_bit = 47;
            if ($value$plusargs("nco_upset_bit=%d", datapath_bit)) ;
            #(datapath_at);
            @(negedge bench.clk_dsp);
            bench.dut.chain.channel[0].down.nco.phase = bench.dut.chain.channel[0].down.nco.phase ^ (48'd1 << datapath_bit);
            $display("datapath upset nco phase bit %0d at %0t cycle %0d", datapath_bit, $time, cycle);
        end

    initial
        if ($value$plusargs("tap_upset_at=%d", datapath_at)) begin
            datapath_bit = 18 * 3 + 17;
            if ($value$plusargs("tap_upset_bit=%d", datapath_bit)) ;
            #(datapath_at);
            @(negedge bench.clk_dsp);
            bench.dut.chain.aligner[0].unit.fir_taps = bench.dut.chain.aligner[0].unit.fir_taps ^ (126'd1 << datapath_bit);
            $display("datapath upset filter tap bit %0d at %0t cycle %0d", datapath_bit, $time, cycle);
        end

    // lane 2 of ADC0 moves by 64 taps, as an upset in bit 6 of the DELAYF tap counter would
    initial
        if ($value$plusargs("lane_tap_upset_at=%d", datapath_at)) begin
            #(datapath_at);
            @(negedge bench.clk_dsp);
            bench.dut.capture[0].unit.receiver.lane_in[2].io.delay.tap =
                bench.dut.capture[0].unit.receiver.lane_in[2].io.delay.tap ^ 64;
            $display("datapath upset lane tap bit 6 at %0t cycle %0d", $time, cycle);
        end

    // FIFO words: async_fifo keeps its own array, so a word is flipped here. The flip waits until
    // the FIFO holds a word and hits it between two read clock edges, so that it is read. The
    // decoder flags every cycle's head word, so only a flag with rd_valid counts.
    reg [63:0] fifo_at;
    integer    fifo_bit;
    integer    fifo_seed = 1;

    initial
        if ($value$plusargs("fifo_upset_at=%d", fifo_at)) begin
            if ($value$plusargs("fifo_upset_seed=%d", fifo_seed)) ;
            fork
                request_upset;
                spectrum_upset;
                capture_upset;
            join
        end

    task request_upset;
        reg [4:0] at;
        begin
            #(fifo_at);
            @(negedge bench.dut.ethernet.request_crossing.rd_clk);
            while (bench.dut.ethernet.request_crossing.wr_bin == bench.dut.ethernet.request_crossing.rd_bin)
                @(negedge bench.dut.ethernet.request_crossing.rd_clk);
            at = bench.dut.ethernet.request_crossing.rd_bin;
            fifo_bit = {$random(fifo_seed)} % 72;
            bench.dut.ethernet.request_crossing.mem[at[3:0]][fifo_bit] = ~bench.dut.ethernet.request_crossing.mem[at[3:0]][fifo_bit];
            $display("fifo upset request_crossing word %0d bit %0d at %0t", at[3:0], fifo_bit, $time);
            @(negedge bench.dut.ethernet.request_crossing.rd_clk);
            while (!(bench.dut.ethernet.request_crossing.rd_valid && bench.dut.ethernet.request_crossing.rd_corrected))
                @(negedge bench.dut.ethernet.request_crossing.rd_clk);
            $display("fifo upset request_crossing corrected at %0t", $time);
        end
    endtask

    task spectrum_upset;
        reg [4:0] at;
        begin
            #(fifo_at);
            @(negedge bench.dut.ethernet.spectrum_source.crossing.halves.rd_clk);
            while (bench.dut.ethernet.spectrum_source.crossing.halves.wr_bin ==
                   bench.dut.ethernet.spectrum_source.crossing.halves.rd_bin)
                @(negedge bench.dut.ethernet.spectrum_source.crossing.halves.rd_clk);
            at = bench.dut.ethernet.spectrum_source.crossing.halves.rd_bin;
            fifo_bit = {$random(fifo_seed)} % 41;
            bench.dut.ethernet.spectrum_source.crossing.halves.mem[at[3:0]][fifo_bit] =
                ~bench.dut.ethernet.spectrum_source.crossing.halves.mem[at[3:0]][fifo_bit];
            $display("fifo upset spectrum_source word %0d bit %0d at %0t", at[3:0], fifo_bit, $time);
            @(negedge bench.dut.ethernet.spectrum_source.crossing.halves.rd_clk);
            while (!(bench.dut.ethernet.spectrum_source.crossing.halves.rd_valid && bench.dut.ethernet.spectrum_source.crossing.halves.rd_corrected))
                @(negedge bench.dut.ethernet.spectrum_source.crossing.halves.rd_clk);
            $display("fifo upset spectrum_source corrected at %0t", $time);
        end
    endtask

    task capture_upset;
        reg [9:0] at;
        begin
            #(fifo_at);
            @(negedge bench.dut.store.crossing.halves.rd_clk);
            while (bench.dut.store.crossing.halves.wr_bin == bench.dut.store.crossing.halves.rd_bin)
                @(negedge bench.dut.store.crossing.halves.rd_clk);
            at = bench.dut.store.crossing.halves.rd_bin;
            fifo_bit = {$random(fifo_seed)} % 41;
            bench.dut.store.crossing.halves.mem[at[8:0]][fifo_bit] = ~bench.dut.store.crossing.halves.mem[at[8:0]][fifo_bit];
            $display("fifo upset capture_store word %0d bit %0d at %0t", at[8:0], fifo_bit, $time);
            @(negedge bench.dut.store.crossing.halves.rd_clk);
            while (!(bench.dut.store.crossing.halves.rd_valid && bench.dut.store.crossing.halves.rd_corrected))
                @(negedge bench.dut.store.crossing.halves.rd_clk);
            $display("fifo upset capture_store corrected at %0t", $time);
        end
    endtask

endmodule

`default_nettype wire
