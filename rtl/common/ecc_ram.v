`default_nettype none

module ecc_ram #(
    parameter DATA_W = 64,
    parameter ADDR_W = 9,
    parameter COUNT_W = 16,
    parameter INIT_FILE = "",
    parameter READ_LATENCY = 3,
    parameter BANK_BITS = 0,
    parameter WRITE_REGISTER = 0
) (
    input  wire               clk,
    input  wire               rst,

    input  wire               wr_en,
    input  wire [ADDR_W-1:0]  wr_addr,
    input  wire [DATA_W-1:0]  wr_data,

    input  wire               rd_en,
    input  wire [ADDR_W-1:0]  rd_addr,
    output wire               rd_valid,
    output wire [DATA_W-1:0]  rd_data,
    output wire               rd_corrected,
    output wire               rd_uncorrectable,

    input  wire               scrub_hold,
    output reg                err_corrected,
    output reg                err_uncorrectable,
    output reg  [COUNT_W-1:0] cnt_corrected,
    output reg  [COUNT_W-1:0] cnt_uncorrectable,
    output reg  [COUNT_W-1:0] scrub_sweeps
);


    localparam CHECK_W = ((DATA_W <= 4) ? 4 : (DATA_W <= 11) ? 5 : (DATA_W <= 26) ? 6 : (DATA_W <= 57) ? 7 : 8);
    localparam CODE_W = DATA_W + CHECK_W;
    localparam BANKS = 1 << BANK_BITS;
    localparam ROW_W = ADDR_W - BANK_BITS;
    localparam ROWS = 1 << ROW_W;
    localparam SELECT_W = BANK_BITS > 0 ? BANK_BITS : 1;
    localparam PIPE = READ_LATENCY > 3 ? 4 : 3;

    // storage
    // a read of the word being written in the same cycle returns undefined data in the EBR. No
    // bypass is built, users must not read a word as it is written, and a scrub read that does is void.
    // Banks of a deep memory sit side by side in one wide row, which Yosys maps to EBRs one
    // deep, so the bank multiplexer can follow a register instead of the EBR output.
    (* no_rw_check *)
    reg [BANKS*CODE_W-1:0] mem [0:ROWS-1];
    reg [BANKS*CODE_W-1:0] ram_q;

    integer i;
    initial begin
        if (INIT_FILE != "")
            $readmemh(INIT_FILE, mem);
        else
            for (i = 0; i < ROWS; i = i + 1)
                mem[i] = {BANKS*CODE_W{1'b0}};
    end

    wire [CODE_W-1:0] wr_word;

    secded_encode #(.DATA_W(DATA_W)) encoder (.data(wr_data), .codeword(wr_word));

    // scrubber state
    reg              scrub_reset;
    reg [ADDR_W-1:0] scrub_addr;
    reg              scrub_ready;
    reg              scrub_sent;
    reg [PIPE-2:0]   scrub_arrive;
    reg              scrub_dirty;
    reg              scrub_hit;
    reg              scrub_last;
    reg              wb_pending;
    reg              wb_write;
    reg [CODE_W-1:0] wb_word;

    // user write into the EBR
    // WRITE_REGISTER takes the encoded word to a register first, so the encoder no longer
    // drives the EBR inputs. The word is then written one cycle after wr_en, and a read of
    // that word in the cycle after wr_en is a read while it is written.
    wire              store_we;
    wire              store_busy;
    wire [ADDR_W-1:0] store_addr;
    wire [CODE_W-1:0] store_word;

    generate
        if (WRITE_REGISTER) begin : staged
            reg              stage_we;
            reg [ADDR_W-1:0] stage_addr;
            reg [CODE_W-1:0] stage_word;

            always @(posedge clk) begin
                if (rst)
                    stage_we <= 1'b0;
                else
                    stage_we <= wr_en;
                stage_addr <= wr_addr;
                stage_word <= wr_word;
            end

            assign store_we   = stage_we;
            assign store_busy = stage_we;
            assign store_addr = stage_addr;
            assign store_word = stage_word;
        end else begin : unstaged
            assign store_we   = wr_en && !rst;
            assign store_busy = wr_en;
            assign store_addr = wr_addr;
            assign store_word = wr_word;
        end
    endgenerate

    // port sharing
    // A scrub read goes out whenever the read port is free, also while the same word is written.
    // Such a read is void. scrub_hit reports it one cycle later, its result is dropped in front of
    // the decoder and the scrubber moves on, because the word was just rewritten. The write-back
    // waits for a cycle with both ports idle and is cancelled by any write that scrub_hit reports.
    wire scrub_issue = scrub_ready && !scrub_sent && !scrub_reset && !rd_en && !scrub_hold;
    wire wb_issue = wb_pending && !scrub_hit && !store_busy && !rd_en && !scrub_hold;

    // A write-back can go out again in the cycle after it, before wb_pending clears. It writes the
    // same word, because the port was not free for a user write in between. rst blocks the
    // write-back at the port only, to keep it out of the scrubber's logic.
    wire              ram_we = store_we || (wb_issue && !rst);
    wire [ADDR_W-1:0] ram_waddr = store_busy ? store_addr : scrub_addr;
    wire [CODE_W-1:0] ram_wdata = store_busy ? store_word : wb_word;
    wire [ADDR_W-1:0] ram_raddr = rd_en ? rd_addr : scrub_addr;

    generate
        if (BANK_BITS > 0) begin : bank_write
            wire [SELECT_W-1:0] ram_wbank = ram_waddr[ADDR_W-1:ROW_W];
            integer bank;

            always @(posedge clk) begin
                for (bank = 0; bank < BANKS; bank = bank + 1)
                    if (ram_we && ram_wbank == bank[SELECT_W-1:0])
                        mem[ram_waddr[ROW_W-1:0]][bank*CODE_W +: CODE_W] <= ram_wdata;
                ram_q <= mem[ram_raddr[ROW_W-1:0]];
            end
        end else begin : single_write
            always @(posedge clk) begin
                if (ram_we)
                    mem[ram_waddr] <= ram_wdata;
                ram_q <= mem[ram_raddr];
            end
        end
    endgenerate

`ifndef SYNTHESIS
    always @(posedge clk)
        if (rd_en && !rst && ram_we && rd_addr == ram_waddr)
            $display("WARNING %m: read of address %0d while it is written, data undefined in hardware", rd_addr);
`endif

    // decode
    reg  read_valid;
    reg  read_scrub;
    wire dec_valid;
    wire dec_scrub;
    wire [CODE_W-1:0] dec_word;
    wire dec_corrected;
    wire dec_uncorrectable;

    always @(posedge clk) begin
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= rd_en || scrub_issue;
        read_scrub <= scrub_issue;
    end

    wire read_kept = read_valid && !(read_scrub && scrub_hit);

    // bank select
    wire              raw_valid;
    wire              raw_scrub;
    wire [CODE_W-1:0] raw_word;

    generate
        if (BANK_BITS > 0 && READ_LATENCY > 3) begin : banked
            reg [SELECT_W-1:0]     read_bank;
            reg                    capture_valid;
            reg                    capture_scrub;
            reg [SELECT_W-1:0]     capture_bank;
            reg [BANKS*CODE_W-1:0] capture_word;

            always @(posedge clk) begin
                read_bank     <= ram_raddr[ADDR_W-1:ROW_W];
                capture_valid <= read_kept && !rst;
                capture_scrub <= read_scrub;
                capture_bank  <= read_bank;
                capture_word  <= ram_q;
            end

            assign raw_valid = capture_valid;
            assign raw_scrub = capture_scrub;
            assign raw_word  = capture_word[capture_bank*CODE_W +: CODE_W];
        end else if (BANK_BITS > 0) begin : select
            reg [SELECT_W-1:0] read_bank;

            always @(posedge clk)
                read_bank <= ram_raddr[ADDR_W-1:ROW_W];

            assign raw_valid = read_kept;
            assign raw_scrub = read_scrub;
            assign raw_word  = ram_q[read_bank*CODE_W +: CODE_W];
        end else begin : direct
            assign raw_valid = read_kept;
            assign raw_scrub = read_scrub;
            assign raw_word  = ram_q;
        end
    endgenerate

    secded_decode #(.DATA_W(DATA_W), .TAG_W(1), .CAPTURE(READ_LATENCY > 3 && BANK_BITS == 0)) decoder (
        .clk(clk),
        .rst(rst),
        .in_valid(raw_valid),
        .in_tag(raw_scrub),
        .in_word(raw_word),
        .out_valid(dec_valid),
        .out_tag(dec_scrub),
        .out_data(rd_data),
        .out_word(dec_word),
        .out_corrected(dec_corrected),
        .out_uncorrectable(dec_uncorrectable)
    );

    wire result_valid = dec_valid && !rst;

    assign rd_valid = result_valid && !dec_scrub;
    assign rd_corrected = dec_corrected;
    assign rd_uncorrectable = dec_uncorrectable;

    // address compare
    // the pair results are kept, otherwise ABC chains the compare five LUTs deep where it has slack
    localparam PAIRS = (ADDR_W + 1) / 2;
    (* keep *) wire [PAIRS-1:0] pair_equal;

    genvar pair;
    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : compare
            if (2 * pair + 1 < ADDR_W) begin : two
                assign pair_equal[pair] = store_addr[2*pair +: 2] == scrub_addr[2*pair +: 2];
            end else begin : one
                assign pair_equal[pair] = store_addr[2*pair] == scrub_addr[2*pair];
            end
        end
    endgenerate

    // scrub sequence
    // The scrubber is reset from a registered copy of rst and takes its decisions from registers
    // only. It issues no read in the cycle of that copy, because the read would outlive the reset.
    // scrub_arrive follows the read to the decoder output, which rst has already emptied.
    // scrub_addr holds for at least one cycle before every done, so scrub_last is current there.
    wire scrub_void = scrub_sent && scrub_hit;
    wire scrub_result = scrub_arrive[PIPE-2];
    wire scrub_keep = dec_corrected && !scrub_dirty && !scrub_hit;
    wire scrub_done = scrub_void || (scrub_result && !scrub_keep) || (wb_pending && (scrub_hit || wb_write));

    always @(posedge clk)
        scrub_reset <= rst;

    always @(posedge clk) begin
        if (scrub_reset) begin
            scrub_addr   <= {ADDR_W{1'b0}};
            scrub_ready  <= 1'b1;
            scrub_sent   <= 1'b0;
            scrub_arrive <= {PIPE-1{1'b0}};
            scrub_dirty  <= 1'b0;
            scrub_hit    <= 1'b0;
            scrub_last   <= 1'b0;
            wb_pending   <= 1'b0;
            wb_write     <= 1'b0;
            scrub_sweeps <= {COUNT_W{1'b0}};
        end else begin
            scrub_hit    <= store_busy && &pair_equal;
            scrub_sent   <= scrub_issue;
            scrub_arrive <= {scrub_arrive[PIPE-3:0], scrub_sent && !scrub_hit};
            scrub_last   <= &scrub_addr;
            wb_write     <= wb_issue;

            if (scrub_sent)
                scrub_dirty <= 1'b0;
            else if (scrub_hit)
                scrub_dirty <= 1'b1;

            if (scrub_sent && !scrub_hit)
                scrub_ready <= 1'b0;

            if (scrub_result && scrub_keep) begin
                wb_pending <= 1'b1;
                wb_word    <= dec_word;
            end

            if (scrub_done) begin
                scrub_ready <= 1'b1;
                wb_pending  <= 1'b0;
                scrub_addr  <= scrub_addr + 1'b1;
                if (scrub_last)
                    scrub_sweeps <= scrub_sweeps + 1'b1;
            end
        end
    end

`ifndef SYNTHESIS
    // testbench view: a scrub was issued and its address will still move on
    wire scrub_busy = scrub_sent || !scrub_ready;
`endif

    // error counters
    always @(posedge clk) begin
        if (rst) begin
            err_corrected     <= 1'b0;
            err_uncorrectable <= 1'b0;
            cnt_corrected     <= {COUNT_W{1'b0}};
            cnt_uncorrectable <= {COUNT_W{1'b0}};
        end else begin
            err_corrected     <= dec_valid && dec_corrected;
            err_uncorrectable <= dec_valid && dec_uncorrectable;
            if (dec_valid && dec_corrected && !(&cnt_corrected))
                cnt_corrected <= cnt_corrected + 1'b1;
            if (dec_valid && dec_uncorrectable && !(&cnt_uncorrectable))
                cnt_uncorrectable <= cnt_uncorrectable + 1'b1;
        end
    end

`ifdef UPSET_INJECTION
    // simulation only. +ram_upset_at flips one bit of one stored codeword in every RAM whose
    // path contains +ram_upset_name (every RAM without it, $ anchors it at the end), at the
    // first falling clock edge after that time in ps. The word is +ram_upset_addr, the last
    // one written (+ram_upset_recent) or drawn from +ram_upset_seed, and the bit is
    // +ram_upset_bit or drawn.
    reg [8*256-1:0] upset_self;
    reg [8*256-1:0] upset_name;
    reg [63:0]       upset_at;
    integer          upset_seed;
    integer          upset_value;
    integer          upset_bit;
    reg [ADDR_W-1:0] upset_addr;
    integer          upset_row;
    reg [ADDR_W-1:0] upset_recent;
    reg              upset_written;
    reg              upset_live;
    reg              upset_decoded;
    reg              upset_read;

    function upset_contains;
        input [8*256-1:0] text;
        input [8*256-1:0] part;
        integer text_len, part_len, i, j;
        reg same;
        reg anchored;
        begin
            text_len = 0;
            part_len = 0;
            for (i = 0; i < 256; i = i + 1) begin
                if (text[8*i +: 8] != 8'd0)
                    text_len = i + 1;
                if (part[8*i +: 8] != 8'd0)
                    part_len = i + 1;
            end
            // a trailing $ anchors the pattern at the end of the path
            anchored = part_len > 0 && part[7:0] == "$";
            if (anchored) begin
                part = part >> 8;
                part_len = part_len - 1;
            end
            upset_contains = part_len == 0;
            for (i = 0; i + part_len <= text_len && part_len > 0 && !(anchored && i > 0); i = i + 1) begin
                same = 1'b1;
                for (j = 0; j < part_len; j = j + 1)
                    if (text[8*(i+j) +: 8] != part[8*j +: 8])
                        same = 1'b0;
                if (same)
                    upset_contains = 1'b1;
            end
        end
    endfunction

    // the upset time is given in ps. With the time format set to ps, one time unit of this module
    // prints as its length in ps. The field width stays at its default of 20 characters.
    function [63:0] upset_delay;
        input [63:0] ps;
        reg [8*24-1:0] text;
        reg [63:0] unit;
        integer i;
        begin
            $timeformat(-12, 0, "", 20);
            $sformat(text, "%0t", 64'd1);
            unit = 64'd0;
            for (i = 23; i >= 0; i = i - 1)
                if (text[8*i +: 8] >= "0" && text[8*i +: 8] <= "9")
                    unit = unit * 10 + text[8*i +: 8] - "0";
            upset_delay = ps / (unit == 64'd0 ? 64'd1 : unit);
        end
    endfunction

    initial begin
        upset_written = 1'b0;
        upset_live = 1'b0;
        upset_decoded = 1'b0;
        upset_read = 1'b0;
        $sformat(upset_self, "%m");
        if ($test$plusargs("upset_list"))
            $display("ecc_ram %0s %0d %0d", upset_self, ROWS * BANKS, CODE_W);

        upset_name = {8*256{1'b0}};
        if ($value$plusargs("ram_upset_at=%d", upset_at)) begin
            if ($value$plusargs("ram_upset_name=%s", upset_name)) ;
            if (upset_contains(upset_self, upset_name)) begin
                upset_seed = 1;
                if ($value$plusargs("ram_upset_seed=%d", upset_seed)) ;
                for (upset_value = 0; upset_value < 256; upset_value = upset_value + 1)
                    upset_seed = upset_seed * 31 + upset_self[8*upset_value +: 8];

                #(upset_delay(upset_at));
                @(negedge clk);
                upset_addr = $random(upset_seed);
                if ($value$plusargs("ram_upset_addr=%d", upset_value))
                    upset_addr = upset_value;
                else if ($test$plusargs("ram_upset_recent") && upset_written)
                    upset_addr = upset_recent;
                upset_bit = {$random(upset_seed)} % CODE_W;
                if ($value$plusargs("ram_upset_bit=%d", upset_value))
                    upset_bit = upset_value % CODE_W;

                upset_row = upset_addr % ROWS;
                mem[upset_row] = mem[upset_row] ^ ({{BANKS*CODE_W-1{1'b0}}, 1'b1} << (upset_addr / ROWS * CODE_W + upset_bit));
                upset_live = 1'b1;
                $display("ram upset %0s word %0d bit %0d at %0t", upset_self, upset_addr, upset_bit, $time);
            end
        end
    end

    // outcome of the flipped word: decoded by a read or the scrubber, then rewritten
    wire user_wr = wr_en && !rst;

    always @(posedge clk) begin
        if (user_wr)
            upset_recent <= wr_addr;
        if (user_wr)
            upset_written <= 1'b1;

        if (upset_live) begin
            if (ram_we && ram_waddr == upset_addr) begin
                $display("ram upset %0s word %0d rewritten by %0s at %0t", upset_self, upset_addr,
                         user_wr ? (upset_read ? "the user" : "the user before any read") : "the scrubber",
                         $time);
                upset_live <= 1'b0;
            end
            if ((rd_en && !rst || scrub_issue) && ram_raddr == upset_addr)
                upset_read <= 1'b1;
        end
        if (result_valid && (dec_corrected || dec_uncorrectable) && !upset_decoded && (upset_live || upset_read)) begin
            $display("ram upset %0s word %0d %0s by %0s at %0t", upset_self, upset_addr,
                     dec_uncorrectable ? "uncorrectable" : "corrected", dec_scrub ? "the scrubber" : "a read",
                     $time);
            upset_decoded <= 1'b1;
        end
    end
`endif

endmodule

`default_nettype wire
