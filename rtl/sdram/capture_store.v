`default_nettype none

module capture_store #(
    parameter INIT_WAIT = 20000,
    parameter LAP_MARGIN = 64
) (
    // residual pairs from the dsp domain
    input  wire        clk_dsp,
    input  wire [2:0]  rst_dsp_p,
    input  wire        rst_dsp,
    input  wire        capture_enable,
    input  wire        sample_valid,
    input  wire [31:0] residual_a,
    input  wire [31:0] residual_b,

    input  wire        clk,
    input  wire [2:0]  rst_p,
    input  wire        rst,

    // words towards the ethernet capture stream
    output reg         out_valid,
    output reg         out_gap,
    output reg  [63:0] out_data,
    input  wire [9:0]  out_level,

    output wire [15:0] write_block,
    output wire [15:0] read_block,
    output reg  [15:0] gaps,
    input  wire        gaps_clear,

    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [1:0]  sdram_dqm,
    output wire [15:0] dq_out,
    output wire        dq_oe,
    input  wire [15:0] dq_in
);

    // dsp side: the first word after a reset, an enable or a lost word is marked
    wire restart_pending;
    wire source_ready;
    wire source_write = sample_valid && capture_enable;

    tmr_reg #(.WIDTH(1), .INIT(1'b1)) restart_reg (
        .clk(clk_dsp), .rst_p(rst_dsp_p), .en(1'b1),
        .d(!capture_enable || (source_write ? !source_ready : restart_pending)), .q(restart_pending));

    wire        source_available;
    wire        source_read;
    wire        source_valid;
    wire        source_mark;
    wire [63:0] source_data;
    wire [9:0]  source_level;
    wire [9:0]  unused_wr_level;
    wire        unused_corrected, unused_uncorrectable;
    wire        unused_rst_dsp = rst_dsp;

    mark_fifo #(.ADDR_W(9)) crossing (
        .wr_clk(clk_dsp), .wr_rst_p(rst_dsp_p), .wr_valid(source_write), .wr_mark(restart_pending),
        .wr_data({residual_a, residual_b}), .wr_ready(source_ready), .wr_level(unused_wr_level),
        .rd_clk(clk), .rd_rst_p(rst_p), .rd_available(source_available), .rd_en(source_read),
        .rd_level(source_level), .rd_valid(source_valid), .rd_mark(source_mark), .rd_data(source_data),
        .rd_corrected(unused_corrected), .rd_uncorrectable(unused_uncorrectable));

    // four-word queue ahead of the controller. a read returns four cycles after it is issued
    // or never, so reads in flight are counted by age and not by their returns
    reg  [64:0] queue [0:3];
    wire [2:0]  queue_count;
    wire [3:0]  issued;
    wire        write_pop;
    wire        pop;
    wire [2:0]  in_flight = {2'd0, issued[0]} + {2'd0, issued[1]} + {2'd0, issued[2]} + {2'd0, issued[3]};
    wire [2:0]  after_pop = queue_count - {2'd0, pop};

    assign source_read = source_available && queue_count + in_flight < 3'd4;

    tmr_reg #(.WIDTH(7)) queue_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d({after_pop + {2'd0, source_valid}, issued[2:0], source_read}), .q({queue_count, issued}));

    always @(posedge clk) begin
        if (pop) begin
            queue[0] <= queue[1];
            queue[1] <= queue[2];
            queue[2] <= queue[3];
        end
        if (source_valid)
            queue[after_pop[1:0]] <= {source_mark, source_data};
    end

    // protected sequencing: block pointers, the block in progress and the gap list.
    // a gap entry is {block, word, hole}: hole entries end the valid words of a block
    wire [16:0] writes;
    wire [16:0] reads;
    wire        busy;
    wire        block_write;
    wire [6:0]  word_index;
    wire [16:0] active_block;
    wire        hole;
    wire        empty_seen;
    wire        mark_next;
    wire [2:0]  gap_count;
    wire [99:0] gap_list;

    reg  [16:0] writes_next;
    reg  [16:0] reads_next;
    reg         busy_next;
    reg         block_write_next;
    reg  [6:0]  word_index_next;
    reg  [16:0] active_block_next;
    reg         hole_next;
    reg         empty_seen_next;
    reg         mark_next_next;
    reg  [2:0]  gap_count_next;
    reg  [99:0] gap_list_next;
    reg         block_start;
    reg         gap_out;
    reg         word_out;

    tmr_reg #(.WIDTH(34)) pointer_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1), .d({writes_next, reads_next}), .q({writes, reads}));
    tmr_reg #(.WIDTH(29), .INIT(29'd1)) block_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1),
        .d({busy_next, block_write_next, word_index_next, active_block_next, hole_next, empty_seen_next, mark_next_next}),
        .q({busy, block_write, word_index, active_block, hole, empty_seen, mark_next}));
    tmr_reg #(.WIDTH(103)) gap_reg (
        .clk(clk), .rst_p(rst_p), .en(1'b1), .d({gap_count_next, gap_list_next}), .q({gap_count, gap_list}));

    wire        block_ready;
    wire        read_push;
    wire [63:0] read_word;
    // the scheduling conditions are registered off the pointer arithmetic. each can only be one
    // cycle late in the safe direction: words and room only grow while no block runs, and a
    // block ends one cycle before the next decision
    wire [16:0] backlog = writes - reads;
    wire [10:0] words_ready = {1'b0, source_level} + {8'd0, queue_count} + {8'd0, in_flight};
    wire [24:0] head = gap_list[24:0];
    wire [16:0] head_behind = reads - head[24:8];
    reg         enough;
    reg         room;
    reg         pending;
    reg         lapped;
    reg         head_stale;
    reg         settling;

    // the head entry's block is compared one cycle late. it only changes at a pop or a block
    // start, and the next record read comes at least four cycles later
    reg         head_block;

    always @(posedge clk) begin
        head_block <= gap_count != 3'd0 && head[24:8] == active_block;
        settling   <= busy;
        enough     <= words_ready >= 11'd130;
        room       <= out_level <= 10'd120;
        pending    <= backlog != 17'd0;
        lapped     <= backlog > 17'd65532;
        head_stale <= gap_count != 3'd0 && head_behind != 17'd0 && !head_behind[16];
    end
    wire        head_here = head_block && head[7:1] == word_index;

    // empty_seen covers the queue in every beat of the word being written, so the decision at
    // its pop needs no queue count
    assign pop = block_write && busy && write_pop && !hole && !empty_seen;

    // append to the gap list, which holds four entries
    task add_gap;
        input hole_entry;
        begin
            if (gap_count_next != 3'd4) begin
                gap_list_next[25 * gap_count_next[1:0] +: 25] = {active_block, word_index, hole_entry};
                gap_count_next = gap_count_next + 3'd1;
            end
        end
    endtask

    always @(*) begin
        writes_next       = writes;
        reads_next        = reads;
        busy_next         = busy;
        block_write_next  = block_write;
        word_index_next   = word_index;
        active_block_next = active_block;
        hole_next         = hole;
        empty_seen_next   = (empty_seen && !write_pop) || (after_pop + {2'd0, source_valid} == 3'd0);
        mark_next_next    = mark_next;
        gap_count_next    = gap_count;
        gap_list_next     = gap_list;
        block_start       = 1'b0;
        gap_out           = 1'b0;
        word_out          = 1'b0;

        if (!busy) begin
            if (head_stale && !settling) begin
                // entries of blocks that the reader skipped
                gap_list_next  = {25'd0, gap_list[99:25]};
                gap_count_next = gap_count - 3'd1;
            end else if (block_ready && queue_count == 3'd4 && enough && !settling) begin
                busy_next         = 1'b1;
                block_start       = 1'b1;
                block_write_next  = 1'b1;
                active_block_next = writes;
                word_index_next   = 7'd0;
                hole_next         = 1'b0;
                empty_seen_next   = 1'b0;
            end else if (block_ready && pending && room && !settling) begin
                if (lapped) begin
                    // the writer is about to overtake: skip ahead of it and mark the gap
                    reads_next     = writes - 17'd65536 + LAP_MARGIN;
                    mark_next_next = 1'b1;
                end else begin
                    busy_next         = 1'b1;
                    block_start       = 1'b1;
                    block_write_next  = 1'b0;
                    active_block_next = reads;
                    word_index_next   = 7'd0;
                    hole_next         = 1'b0;
                end
            end
        end else if (block_write) begin
            if (write_pop) begin
                // a word whose beats found the queue empty is lost, and so is the rest of the block
                word_index_next = word_index + 7'd1;
                if (!hole && empty_seen) begin
                    hole_next = 1'b1;
                    add_gap(1'b1);
                end else if (!hole && queue[0][64])
                    add_gap(1'b0);
                if (word_index == 7'd127) begin
                    busy_next   = 1'b0;
                    writes_next = writes + 17'd1;
                end
            end
        end else if (read_push) begin
            word_index_next = word_index + 7'd1;
            if (head_here) begin
                gap_list_next  = {25'd0, gap_list[99:25]};
                gap_count_next = gap_count - 3'd1;
                if (head[0])
                    hole_next = 1'b1;
            end
            if (!hole && !(head_here && head[0])) begin
                word_out = 1'b1;
                gap_out = mark_next || head_here;
                mark_next_next = 1'b0;
            end
            if (hole || (head_here && head[0]))
                mark_next_next = 1'b1;
            if (word_index == 7'd127) begin
                busy_next  = 1'b0;
                reads_next = reads + 17'd1;
            end
        end
    end

    assign write_block = writes[15:0];
    assign read_block = reads[15:0];

    always @(posedge clk) begin
        out_valid <= word_out && !rst;
        out_gap   <= gap_out;
        out_data  <= read_word;
        if (rst)
            gaps <= 16'd0;
        else if (gaps_clear)
            gaps <= {15'd0, word_out && gap_out};
        else if (word_out && gap_out && gaps != 16'hFFFF)
            gaps <= gaps + 16'd1;
    end

    sdram_ctrl #(.INIT_WAIT(INIT_WAIT)) controller (
        .clk(clk), .rst_p(rst_p), .rst(rst),
        .block_start(block_start), .block_write(block_write_next), .block_index(active_block_next[15:0]),
        .block_ready(block_ready),
        .write_word(queue[0][63:0]), .write_pop(write_pop),
        .read_word(read_word), .read_push(read_push),
        .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm),
        .dq_out(dq_out), .dq_oe(dq_oe), .dq_in(dq_in));

endmodule

`default_nettype wire
