// Output link transmitter with its block buffer, framing and 4:1 DDR output stage.
module tx_link
    import link_pkg::*;
    import gray_pkg::*;
#(
    parameter logic [11:0] BANK3_LANES = 12'h380,    // lanes in bank 3: 0 to 9 data, 10 frame, 11 clock
    parameter int          OUTPUTS = 512             // 256 gives the pilot block layout for loopback tests
) (
    // CORE SIDE
    input  logic        core_clk,
    input  logic        rst_core,
    output logic [7:0]  ob_free,
    input  logic [1:0]  ob_we,
    input  logic [2:0]  ob_slot0,
    input  logic [2:0]  ob_slot1,
    input  logic [9:0]  ob_word0,
    input  logic [9:0]  ob_word1,
    input  logic [31:0] ob_wdata0,
    input  logic [31:0] ob_wdata1,
    input  logic        ob_commit,
    output logic [3:0]  ob_sent,
    output logic        ob_ready,
    output logic        ob_flush,
    output logic        ob_overrun,         // sticky, a write queue overflowed and a word was lost

    // TRANSMIT CLOCKS
    input  logic        pll_eclk,
    input  logic        pll_eclk90,
    input  logic        rst_tx_async,
    output logic        tx_clk,
    output logic        rst_tx,

    // PINS
    output logic        ol_clk,
    output logic        ol_frame,
    output logic [9:0]  ol_data,

    // COUNTERS, TX_CLK
    output logic [31:0] tx_cnt_blocks
);

    localparam int QUEUE_DEPTH = 4;
    localparam int CRC_WORD = OUTPUTS + 1;
    localparam int GROUPS = (OUTPUTS + 2 + 4) / 5;

    // ---------------------------------------------------------------------------------------
    // CLOCKS AND RESET
    // ---------------------------------------------------------------------------------------

    logic eclk_bank2;
    logic eclk_bank3;
    logic eclk_shifted;

    ECLKSYNCB edge_bank2 (.ECLKI(pll_eclk), .STOP(1'b0), .ECLKO(eclk_bank2));
    ECLKSYNCB edge_bank3 (.ECLKI(pll_eclk), .STOP(1'b0), .ECLKO(eclk_bank3));
    ECLKSYNCB edge_clock_lane (.ECLKI(pll_eclk90), .STOP(1'b0), .ECLKO(eclk_shifted));

    // The divider runs through a tx reset, so the reset synchronizer and every tx flop see
    // clock edges while the reset is held. One divider serves every lane, so no two
    // dividers need a common phase.
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk_bank2), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(tx_clk));

    reset_sync tx_reset (.clk(tx_clk), .rst_async(rst_tx_async), .rst(rst_tx));

    // ---------------------------------------------------------------------------------------
    // FLUSH HANDSHAKE
    // ---------------------------------------------------------------------------------------

    logic core_flush;
    logic core_clear;
    logic core_pending;
    logic core_ready;
    logic tx_want;
    logic tx_ack;
    logic tx_clear;
    logic tx_ready;
    logic tx_idle;

    flush_master core_side (
        .clk(core_clk), .rst(rst_core), .want_async(tx_want), .ack_async(tx_ack), .can_flush(1'b1),
        .flush(core_flush), .start(ob_flush), .clear(core_clear), .ready(core_ready), .pending(core_pending)
    );

    flush_slave tx_side (
        .clk(tx_clk), .rst(rst_tx), .flush_async(core_flush), .can_ack(tx_idle),
        .want(tx_want), .ack(tx_ack), .clear(tx_clear), .ready(tx_ready)
    );

    assign ob_ready = core_ready && !core_pending;

    // ---------------------------------------------------------------------------------------
    // CORE SIDE, HEADER AND CRC REGISTERS
    // ---------------------------------------------------------------------------------------

    // Written in core_clk and read in tx_clk only after the block's commit has crossed.
    logic [31:0] header_word [8];
    logic [31:0] crc_word [8];

    logic [1:0] accept;
    assign accept = ob_ready ? ob_we : 2'b00;

    always_ff @(posedge core_clk) begin
        if (accept[0] && ob_word0 == 10'd0)   header_word[ob_slot0] <= ob_wdata0;
        if (accept[1] && ob_word1 == 10'd0)   header_word[ob_slot1] <= ob_wdata1;
        if (accept[0] && ob_word0 == 10'(CRC_WORD)) crc_word[ob_slot0] <= ob_wdata0;
        if (accept[1] && ob_word1 == 10'(CRC_WORD)) crc_word[ob_slot1] <= ob_wdata1;
    end

    // ---------------------------------------------------------------------------------------
    // CORE SIDE, WRITE QUEUES
    // ---------------------------------------------------------------------------------------

    // Each writer collects the two outputs of a pair (2m, 2m+1) into one queue entry, which
    // is written to both banks in one cycle. The two queues share the write port, and an
    // entry waits until its pair is complete, the writer has moved on, or it is two cycles old.

    logic [2:0]  queue_slot [2][QUEUE_DEPTH];
    logic [7:0]  queue_pair [2][QUEUE_DEPTH];
    logic [31:0] queue_even [2][QUEUE_DEPTH];
    logic [31:0] queue_odd  [2][QUEUE_DEPTH];
    logic [1:0]  queue_mask [2][QUEUE_DEPTH];
    logic [1:0]  queue_head [2];
    logic [1:0]  queue_tail [2];
    logic [2:0]  queue_count [2];
    logic [1:0]  tail_age [2];
    logic [1:0]  head_ready;
    logic [1:0]  queue_last [2];
    logic [1:0]  merging;
    logic [1:0]  grant;
    logic        last_grant;

    logic [2:0]  in_slot [2];
    logic [9:0]  in_word [2];
    logic [31:0] in_data [2];
    logic [8:0]  in_output [2];
    logic [1:0]  in_valid;

    assign in_slot[0] = ob_slot0;
    assign in_slot[1] = ob_slot1;
    assign in_word[0] = ob_word0;
    assign in_word[1] = ob_word1;
    assign in_data[0] = ob_wdata0;
    assign in_data[1] = ob_wdata1;

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            in_output[p] = 9'(in_word[p] - 10'd1);
            in_valid[p] = accept[p] && in_word[p] >= 10'd1 && in_word[p] <= 10'(OUTPUTS);
            queue_last[p] = queue_tail[p] - 2'd1;
            head_ready[p] = queue_count[p] != 3'd0
                            && (queue_mask[p][queue_head[p]] == 2'b11 || queue_count[p] > 3'd1
                                || tail_age[p] == 2'd2);
        end
        grant = 2'b00;
        if (head_ready[0] && (!head_ready[1] || last_grant))
            grant = 2'b01;
        else if (head_ready[1])
            grant = 2'b10;
        for (int p = 0; p < 2; p++)
            merging[p] = in_valid[p] && queue_count[p] != 3'd0
                         && !(grant[p] && queue_count[p] == 3'd1)
                         && queue_slot[p][queue_last[p]] == in_slot[p]
                         && queue_pair[p][queue_last[p]] == in_output[p][8:1]
                         && !queue_mask[p][queue_last[p]][in_output[p][0]];
    end

    always_ff @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            for (int p = 0; p < 2; p++) begin
                queue_head[p] <= '0;
                queue_tail[p] <= '0;
                queue_count[p] <= '0;
                tail_age[p] <= '0;
                for (int e = 0; e < QUEUE_DEPTH; e++)
                    queue_mask[p][e] <= 2'b00;
            end
            last_grant <= 1'b0;
            ob_overrun <= 1'b0;
        end else if (core_clear) begin
            for (int p = 0; p < 2; p++) begin
                queue_head[p] <= '0;
                queue_tail[p] <= '0;
                queue_count[p] <= '0;
            end
        end else begin
            if (grant != 2'b00)
                last_grant <= grant[1];
            for (int p = 0; p < 2; p++) begin
                if (grant[p])
                    queue_head[p] <= queue_head[p] + 2'd1;

                if (merging[p]) begin
                    queue_mask[p][queue_last[p]][in_output[p][0]] <= 1'b1;
                    if (in_output[p][0])
                        queue_odd[p][queue_last[p]] <= in_data[p];
                    else
                        queue_even[p][queue_last[p]] <= in_data[p];
                    tail_age[p] <= '0;
                end else if (in_valid[p] && queue_count[p] == 3'(QUEUE_DEPTH) && !grant[p]) begin
                    ob_overrun <= 1'b1;
                end else if (in_valid[p]) begin
                    queue_slot[p][queue_tail[p]] <= in_slot[p];
                    queue_pair[p][queue_tail[p]] <= in_output[p][8:1];
                    queue_even[p][queue_tail[p]] <= in_data[p];
                    queue_odd[p][queue_tail[p]] <= in_data[p];
                    queue_mask[p][queue_tail[p]] <= in_output[p][0] ? 2'b10 : 2'b01;
                    queue_tail[p] <= queue_tail[p] + 2'd1;
                    tail_age[p] <= '0;
                end else if (tail_age[p] != 2'd2) begin
                    tail_age[p] <= tail_age[p] + 2'd1;
                end

                if (in_valid[p] && !merging[p] && !(queue_count[p] == 3'(QUEUE_DEPTH) && !grant[p]))
                    queue_count[p] <= queue_count[p] + (grant[p] ? 3'd0 : 3'd1);
                else if (grant[p])
                    queue_count[p] <= queue_count[p] - 3'd1;
            end
        end
    end

    // Write stage
    logic        write_valid;
    logic [1:0]  write_mask;
    logic [2:0]  write_slot;
    logic [7:0]  write_pair;
    logic [31:0] write_even;
    logic [31:0] write_odd;

    always_ff @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            write_valid <= 1'b0;
            write_mask <= 2'b00;
        end else begin
            write_valid <= grant != 2'b00 && !core_clear;
            write_mask <= grant[1] ? queue_mask[1][queue_head[1]] : queue_mask[0][queue_head[0]];
        end
    end

    always_ff @(posedge core_clk) begin
        if (grant[1]) begin
            write_slot <= queue_slot[1][queue_head[1]];
            write_pair <= queue_pair[1][queue_head[1]];
            write_even <= queue_even[1][queue_head[1]];
            write_odd <= queue_odd[1][queue_head[1]];
        end else begin
            write_slot <= queue_slot[0][queue_head[0]];
            write_pair <= queue_pair[0][queue_head[0]];
            write_even <= queue_even[0][queue_head[0]];
            write_odd <= queue_odd[0][queue_head[0]];
        end
    end

    // ---------------------------------------------------------------------------------------
    // CORE SIDE, COMMIT AND FREE SLOTS
    // ---------------------------------------------------------------------------------------

    // The gray pointer has no reset. It changes only at a commit or while the transmit side
    // acknowledges a flush, so a reset on either side never moves it under the other's sampler.
    logic [3:0] commit_count;
    logic [3:0] commit_next;
    logic [3:0] commit_gray;
    logic [3:0] commits_waiting;
    logic [3:0] sent_gray_sync;
    logic [3:0] sent_view;
    logic [3:0] occupied;
    logic       slot_busy;

    always_comb begin
        slot_busy = write_valid && write_slot == commit_count[2:0];
        for (int p = 0; p < 2; p++)
            for (int e = 0; e < QUEUE_DEPTH; e++)
                if (3'(e) < queue_count[p] && queue_slot[p][2'(queue_head[p] + 2'(e))] == commit_count[2:0])
                    slot_busy = 1'b1;
    end

    assign commit_next = commit_count + 4'd1;

    always_ff @(posedge core_clk) begin
        if (core_clear) begin
            commit_count <= 4'd0;
            commit_gray <= 4'd0;
        end else if (commits_waiting != 4'd0 && !slot_busy && !core_pending) begin
            commit_count <= commit_next;
            commit_gray <= 4'(bin_to_gray({28'd0, commit_next}));
        end
    end

    always_ff @(posedge core_clk or posedge rst_core) begin
        if (rst_core)
            commits_waiting <= 4'd0;
        else if (core_clear)
            commits_waiting <= 4'd0;
        else
            commits_waiting <= commits_waiting
                               + ((ob_commit && ob_ready) ? 4'd1 : 4'd0)
                               - ((commits_waiting != 4'd0 && !slot_busy && !core_pending) ? 4'd1 : 4'd0);
    end

    logic [3:0] sent_bin;
    logic [3:0] sent_next;
    logic [3:0] sent_gray;

    sync_bits #(.WIDTH(4)) sent_sync (.clk(core_clk), .rst(rst_core), .d(sent_gray), .q(sent_gray_sync));

    always_comb begin
        sent_view = 4'(gray_to_bin(32'(sent_gray_sync)));
        occupied = commit_count + commits_waiting - sent_view;
        for (int s = 0; s < 8; s++)
            ob_free[s] = ob_ready && ({1'b0, 3'(3'(s) - sent_view[2:0])} >= occupied);
        ob_sent = ob_ready ? sent_view : 4'd0;
    end

    // ---------------------------------------------------------------------------------------
    // BLOCK BUFFER
    // ---------------------------------------------------------------------------------------

    // Two banks hold the even and the odd outputs, so any two consecutive outputs come from
    // different banks. Within a bank, slot bits 2:1 pick the EBR and the row is {slot[0], m}.
    logic        read_en [2];
    logic [10:0] read_address [2];
    logic [287:0] read_data;            // EBR 4b + e at bits 36(4b + e) up

    for (genvar b = 0; b < 2; b++) begin : g_bank
        for (genvar e = 0; e < 4; e++) begin : g_ebr
            localparam int INDEX = 4 * b + e;
            logic [35:0] data;

            ebr_512x36 #(
                .WRITE_SELECT(3'(e)),
                .READ_SELECT(3'(e)),
                .OUTPUT_REGISTER(1'b1)
            ) ram (
                .write_clk(core_clk),
                .write_en(write_valid && write_mask[b]),
                .write_cs({1'b0, write_slot[2:1]}),
                .write_address({write_slot[0], write_pair}),
                .write_enable(4'hF),
                .write_data({4'h0, (b == 0) ? write_even : write_odd}),
                .read_clk(tx_clk),
                .read_en(read_en[b]),
                .read_cs({1'b0, read_address[b][10:9]}),
                .read_address(read_address[b][8:0]),
                .read_data(data)
            );

            assign read_data[36 * INDEX +: 36] = data;
        end
    end

    // ---------------------------------------------------------------------------------------
    // TRANSMIT SIDE, FETCH
    // ---------------------------------------------------------------------------------------

    logic [3:0] commit_gray_sync;
    logic [3:0] commit_view;
    logic [3:0] fetch_block;
    logic       fetch_active;
    logic [2:0] fetch_slot;
    logic [6:0] fetch_group;
    logic [9:0] fetch_word;         // first word of the current step
    logic [1:0] fetch_step;
    logic [1:0] fill_index;
    logic [2:0] allocated;
    logic       issue;
    logic       group_done;
    logic       drain;

    sync_bits #(.WIDTH(4)) commit_sync (.clk(tx_clk), .rst(rst_tx), .d(commit_gray), .q(commit_gray_sync));

    assign commit_view = 4'(gray_to_bin(32'(commit_gray_sync)));
    assign issue = fetch_active && (fetch_step != 2'd0 || allocated != 3'd4);
    assign group_done = issue && fetch_step == 2'd2;

    always_ff @(posedge tx_clk or posedge rst_tx) begin
        if (rst_tx) begin
            fetch_block <= 4'd0;
            fetch_active <= 1'b0;
            fetch_slot <= 3'd0;
            fetch_group <= 7'd0;
            fetch_word <= 10'd0;
            fetch_step <= 2'd0;
            fill_index <= 2'd0;
        end else if (tx_clear) begin
            fetch_block <= 4'd0;
        end else if (!fetch_active) begin
            if (tx_ready && commit_view != fetch_block) begin
                fetch_active <= 1'b1;
                fetch_slot <= fetch_block[2:0];
                fetch_block <= fetch_block + 4'd1;
                fetch_group <= 7'd0;
                fetch_word <= 10'd0;
                fetch_step <= 2'd0;
            end
        end else if (issue) begin
            fetch_word <= fetch_word + ((fetch_step == 2'd2) ? 10'd1 : 10'd2);
            if (group_done) begin
                fetch_step <= 2'd0;
                fetch_group <= fetch_group + 7'd1;
                fill_index <= fill_index + 2'd1;
                if (fetch_group == 7'(GROUPS - 1))
                    fetch_active <= 1'b0;
            end else begin
                fetch_step <= fetch_step + 2'd1;
            end
        end
    end

    // Word sources and read addresses of the step
    logic [9:0]  step_word [2];
    logic [1:0]  step_valid;
    logic [1:0]  step_ram;
    logic        step_bank [2];
    logic [31:0] step_constant [2];         // header, CRC or padding word
    logic        step_read_en [2];
    logic [10:0] step_read_address [2];

    always_comb begin
        step_word[0] = fetch_word;
        step_word[1] = fetch_word + 10'd1;
        step_valid = {issue && fetch_step != 2'd2, issue};
        step_read_en[0] = 1'b0;
        step_read_en[1] = 1'b0;
        step_read_address[0] = '0;
        step_read_address[1] = '0;
        for (int k = 0; k < 2; k++) begin
            logic [8:0] output_index;
            output_index = 9'(step_word[k] - 10'd1);
            step_bank[k] = output_index[0];
            step_ram[k] = step_word[k] != 10'd0 && step_word[k] < 10'(CRC_WORD);
            if (step_word[k] == 10'd0)
                step_constant[k] = header_word[fetch_slot];
            else if (step_word[k] == 10'(CRC_WORD))
                step_constant[k] = crc_word[fetch_slot];
            else
                step_constant[k] = 32'h0;
            if (step_valid[k] && step_ram[k]) begin
                step_read_en[output_index[0]] = 1'b1;
                step_read_address[output_index[0]] = {fetch_slot, output_index[8:1]};
            end
        end
    end

    // Issue stage, then a tag pipeline matching the two-cycle read latency
    logic [1:0]  tag_valid [3];
    logic [2:0]  tag_index [3][2];
    logic [1:0]  tag_ram [3];
    logic        tag_bank [3][2];
    logic [1:0]  tag_select [3][2];
    logic [31:0] tag_constant [3][2];
    logic [1:0]  tag_buffer [3];
    logic        tag_first [3];
    logic        tag_last [3];

    always_ff @(posedge tx_clk or posedge rst_tx) begin
        if (rst_tx) begin
            for (int t = 0; t < 3; t++)
                tag_valid[t] <= 2'b00;
            read_en[0] <= 1'b0;
            read_en[1] <= 1'b0;
        end else begin
            tag_valid[0] <= step_valid;
            tag_valid[1] <= tag_valid[0];
            tag_valid[2] <= tag_valid[1];
            read_en[0] <= step_read_en[0];
            read_en[1] <= step_read_en[1];
        end
    end

    always_ff @(posedge tx_clk) begin
        read_address[0] <= step_read_address[0];
        read_address[1] <= step_read_address[1];
        for (int k = 0; k < 2; k++) begin
            tag_index[0][k] <= {fetch_step, 1'b0} + 3'(k);
            tag_bank[0][k] <= step_bank[k];
            tag_select[0][k] <= fetch_slot[2:1];
            tag_constant[0][k] <= step_constant[k];
        end
        tag_ram[0] <= step_ram;
        tag_buffer[0] <= fill_index;
        tag_first[0] <= fetch_group == 7'd0;
        tag_last[0] <= fetch_group == 7'(GROUPS - 1);
        for (int t = 1; t < 3; t++) begin
            for (int k = 0; k < 2; k++) begin
                tag_index[t][k] <= tag_index[t - 1][k];
                tag_bank[t][k] <= tag_bank[t - 1][k];
                tag_select[t][k] <= tag_select[t - 1][k];
                tag_constant[t][k] <= tag_constant[t - 1][k];
            end
            tag_ram[t] <= tag_ram[t - 1];
            tag_buffer[t] <= tag_buffer[t - 1];
            tag_first[t] <= tag_first[t - 1];
            tag_last[t] <= tag_last[t - 1];
        end
    end

    // ---------------------------------------------------------------------------------------
    // TRANSMIT SIDE, GROUP BUFFERS
    // ---------------------------------------------------------------------------------------

    logic [31:0] group_word [4][5];
    logic [3:0]  group_full;
    logic [3:0]  group_first;
    logic [3:0]  group_last;
    logic [1:0]  drain_index;
    logic [31:0] landing_word [2];

    // Words are registered once more on landing, which keeps the EBR output, the word
    // select and the group buffer write in separate cycles.
    logic [1:0]  landed_valid;
    logic [31:0] landed_word [2];
    logic [2:0]  landed_index [2];
    logic [1:0]  landed_buffer;
    logic        landed_first;
    logic        landed_last;

    always_comb begin
        for (int k = 0; k < 2; k++)
            landing_word[k] = tag_ram[2][k] ? read_data[36 * {tag_bank[2][k], tag_select[2][k]} +: 32]
                                            : tag_constant[2][k];
    end

    always_ff @(posedge tx_clk or posedge rst_tx) begin
        if (rst_tx)
            landed_valid <= 2'b00;
        else
            landed_valid <= tag_valid[2];
    end

    always_ff @(posedge tx_clk) begin
        for (int k = 0; k < 2; k++) begin
            landed_word[k] <= landing_word[k];
            landed_index[k] <= tag_index[2][k];
        end
        landed_buffer <= tag_buffer[2];
        landed_first <= tag_first[2];
        landed_last <= tag_last[2];
        for (int k = 0; k < 2; k++)
            if (landed_valid[k])
                group_word[landed_buffer][landed_index[k]] <= landed_word[k];
    end

    always_ff @(posedge tx_clk or posedge rst_tx) begin
        if (rst_tx) begin
            group_full <= 4'b0000;
            group_first <= 4'b0000;
            group_last <= 4'b0000;
            allocated <= 3'd0;
        end else begin
            if (landed_valid[0] && landed_index[0] == 3'd4) begin
                group_full[landed_buffer] <= 1'b1;
                group_first[landed_buffer] <= landed_first;
                group_last[landed_buffer] <= landed_last;
            end
            if (drain)
                group_full[drain_index] <= 1'b0;
            allocated <= allocated + ((issue && fetch_step == 2'd0) ? 3'd1 : 3'd0) - (drain ? 3'd1 : 3'd0);
        end
    end

    // ---------------------------------------------------------------------------------------
    // TRANSMIT SIDE, FRAMING
    // ---------------------------------------------------------------------------------------

    logic [1:0]   beat;
    logic [159:0] current_group;
    logic [15:0]  current_symbol;
    logic         current_block;
    logic         current_last;

    assign drain = beat == 2'd3 && group_full[drain_index];

    always_ff @(posedge tx_clk or posedge rst_tx) begin
        if (rst_tx) begin
            beat <= 2'd0;
            drain_index <= 2'd0;
            current_group <= '0;
            current_symbol <= SYMBOL_IDLE;
            current_block <= 1'b0;
            current_last <= 1'b0;
            tx_cnt_blocks <= 32'd0;
        end else begin
            beat <= beat + 2'd1;
            if (beat == 2'd3) begin
                if (current_block && current_last)
                    tx_cnt_blocks <= tx_cnt_blocks + 32'd1;
                if (drain) begin
                    drain_index <= drain_index + 2'd1;
                    current_group <= {group_word[drain_index][4], group_word[drain_index][3],
                                      group_word[drain_index][2], group_word[drain_index][1],
                                      group_word[drain_index][0]};
                    current_symbol <= group_first[drain_index] ? SYMBOL_SOB : SYMBOL_DATA;
                    current_block <= 1'b1;
                    current_last <= group_last[drain_index];
                end else begin
                    current_group <= '0;
                    current_symbol <= SYMBOL_IDLE;
                    current_block <= 1'b0;
                    current_last <= 1'b0;
                end
            end
        end
    end

    assign tx_idle = !fetch_active && allocated == 3'd0 && !current_block;

    // Sent pointer, without reset for the same reason as the commit pointer
    assign sent_next = sent_bin + 4'd1;

    always_ff @(posedge tx_clk) begin
        if (tx_clear) begin
            sent_bin <= 4'd0;
            sent_gray <= 4'd0;
        end else if (beat == 2'd3 && current_block && current_last) begin
            sent_bin <= sent_next;
            sent_gray <= 4'(bin_to_gray({28'd0, sent_next}));
        end
    end

    // ---------------------------------------------------------------------------------------
    // OUTPUT STAGE
    // ---------------------------------------------------------------------------------------

    logic [3:0] lane_bits [12];

    always_ff @(posedge tx_clk or posedge rst_tx) begin
        if (rst_tx) begin
            for (int lane = 0; lane < 12; lane++)
                lane_bits[lane] <= 4'b0000;
        end else begin
            for (int lane = 0; lane < 10; lane++)
                lane_bits[lane] <= current_group[40 * beat + 4 * lane +: 4];
            lane_bits[10] <= current_symbol[4 * beat +: 4];
            lane_bits[11] <= 4'b0101;
        end
    end

    logic [11:0] pins;

    for (genvar lane = 0; lane < 12; lane++) begin : g_lane
        logic edge_clock;
        if (lane == 11) begin : g_shifted
            assign edge_clock = eclk_shifted;
        end else if (BANK3_LANES[lane]) begin : g_bank3
            assign edge_clock = eclk_bank3;
        end else begin : g_bank2
            assign edge_clock = eclk_bank2;
        end

        ODDRX2F gearbox (
            .SCLK(tx_clk), .ECLK(edge_clock), .RST(rst_tx),
            .D3(lane_bits[lane][3]), .D2(lane_bits[lane][2]), .D1(lane_bits[lane][1]),
            .D0(lane_bits[lane][0]), .Q(pins[lane])
        );
    end

    assign ol_data = pins[9:0];
    assign ol_frame = pins[10];
    assign ol_clk = pins[11];

endmodule
