// Output link transmitter with its block buffer, framing and 4:1 DDR output stage.
module tx_link
    import link_pkg::*;
    import gray_pkg::*;
#(
    parameter int OUTPUTS = 512             // 256 gives the pilot block layout for loopback tests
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

    // A quality report (header bit 0 set) has the pilot block layout. Its words are written
    // at the output block positions, 0 to 256 and the CRC word at CRC_WORD.
    localparam int REPORT_OUTPUTS = 256;
    localparam int REPORT_CRC_WORD = REPORT_OUTPUTS + 1;
    localparam int REPORT_GROUPS = (REPORT_OUTPUTS + 2 + 4) / 5;

    // ---------------------------------------------------------------------------------------
    // CLOCKS AND RESET
    // ---------------------------------------------------------------------------------------

    // Start sequence in core cycles
    localparam int STEP_CYCLES = 2;

    logic eclk_bridge;
    logic eclk_data;
    logic eclk_shifted;
    logic eclk_stop;
    logic divider_reset;
    logic gearbox_reset;
    logic start_hold;                   // keeps the tx domain in reset until the clocks restart

    // One edge clock reaches the data gearboxes of both banks through the bridge, so every
    // lane and the divider count the same edges from the start. The clock lane has its own
    // synchronizer on the shifted clock, stopped and started with the same STOP.
    /* verilator lint_off PINCONNECTEMPTY */
    ECLKBRIDGECS bridge (.CLK0(pll_eclk), .CLK1(), .SEL(1'b0), .ECSOUT(eclk_bridge));
    /* verilator lint_on PINCONNECTEMPTY */
    ECLKSYNCB edge_data (.ECLKI(eclk_bridge), .STOP(eclk_stop), .ECLKO(eclk_data));
    ECLKSYNCB edge_clock_lane (.ECLKI(pll_eclk90), .STOP(eclk_stop), .ECLKO(eclk_shifted));

    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk_data), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(tx_clk));

    reset_sync tx_reset (.clk(tx_clk), .rst_async(rst_tx_async || start_hold), .rst(rst_tx));

    // The synchronized reset reaches the control flops only through kept copies, one per
    // region, so that no timed path runs from the synchronizer across the die. A relay flop
    // splits the route. The relay and the copies are set at once, because tx_clk stops a
    // few edges into a tx reset, and they are released two cycles after rst_tx.
    logic reset_relay;
    logic rst_fetch;                    // fetch, tag pipeline, commit view, flush handshake
    logic rst_land;                     // landing stage and group buffer flags
    logic rst_frame;                    // framing and block counter
    logic rst_lanes;                    // lane nibbles of the output stage

    (* keep *) always_ff @(posedge tx_clk or posedge rst_tx) begin
        if (rst_tx)
            reset_relay <= 1'b1;
        else
            reset_relay <= 1'b0;
    end

    (* keep *) always_ff @(posedge tx_clk or posedge reset_relay) begin
        if (reset_relay) begin
            rst_fetch <= 1'b1;
            rst_land <= 1'b1;
            rst_frame <= 1'b1;
            rst_lanes <= 1'b1;
        end else begin
            rst_fetch <= 1'b0;
            rst_land <= 1'b0;
            rst_frame <= 1'b0;
            rst_lanes <= 1'b0;
        end
    end

    // START SEQUENCE
    // Runs in core_clk, because tx_clk stops, after every transmit reset request including
    // the one that a PLL lock loss raises. A core reset does not reach it, so the
    // transmitter keeps sending through a core reset. The request stops the edge clocks and
    // holds the gearboxes at once. Once it ends, the divider is reset, the divider and the
    // gearboxes are released with the clocks stopped, and all start on the first edge
    // after STOP falls.
    typedef enum logic [1:0] {STOPPED, RESETTING, RELEASING, RUNNING} start_t;

    start_t     start_state;
    logic       start_request;          // rst_tx_async, released on core_clk
    logic [1:0] start_timer;

    reset_sync start_reset (.clk(core_clk), .rst_async(rst_tx_async), .rst(start_request));

    always_ff @(posedge core_clk or posedge start_request) begin
        if (start_request) begin
            start_state <= STOPPED;
            start_timer <= 2'd0;
            eclk_stop <= 1'b1;
            divider_reset <= 1'b0;
            gearbox_reset <= 1'b1;
            start_hold <= 1'b1;
        end else begin
            start_timer <= start_timer + 2'd1;
            case (start_state)
                STOPPED: begin
                    start_state <= RESETTING;
                    start_timer <= 2'd0;
                    divider_reset <= 1'b1;
                end
                RESETTING: begin
                    if (start_timer == 2'(STEP_CYCLES - 1)) begin
                        start_state <= RELEASING;
                        start_timer <= 2'd0;
                        divider_reset <= 1'b0;
                        gearbox_reset <= 1'b0;
                    end
                end
                RELEASING: begin
                    if (start_timer == 2'(STEP_CYCLES - 1)) begin
                        start_state <= RUNNING;
                        eclk_stop <= 1'b0;
                        start_hold <= 1'b0;
                    end
                end
                default: start_timer <= 2'd0;
            endcase
        end
    end

    // ---------------------------------------------------------------------------------------
    // CORE-SIDE RESET
    // ---------------------------------------------------------------------------------------

    // keep stops synthesis from merging this copy with those of other units.
    logic rst_core_local;

    (* keep *) always_ff @(posedge core_clk or posedge rst_core) begin
        if (rst_core) rst_core_local <= 1'b1;
        else          rst_core_local <= 1'b0;
    end

    // ---------------------------------------------------------------------------------------
    // FLUSH HANDSHAKE
    // ---------------------------------------------------------------------------------------

    logic core_flush;
    logic core_clear;
    logic core_pending;
    logic ob_running;          // ob_ready a cycle later, for the loads in this unit
    logic tx_want;
    logic tx_ack;
    logic tx_clear;
    logic tx_ready;
    logic tx_idle;

    /* verilator lint_off PINCONNECTEMPTY */
    flush_master #(.LATE_COPIES(1'b1)) core_side (
        .clk(core_clk), .rst(rst_core_local), .want_async(tx_want), .ack_async(tx_ack), .can_flush(1'b1),
        .flush(core_flush), .start(ob_flush), .clear(core_clear), .ready(), .pending(core_pending),
        .running(ob_ready), .running_near(ob_running)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    flush_slave tx_side (
        .clk(tx_clk), .rst(rst_fetch), .flush_async(core_flush), .can_ack(tx_idle),
        .want(tx_want), .ack(tx_ack), .clear(tx_clear), .ready(tx_ready)
    );


    // ---------------------------------------------------------------------------------------
    // CORE SIDE, HEADER AND CRC REGISTERS
    // ---------------------------------------------------------------------------------------

    // Written in core_clk from the entry registers below and read in tx_clk only after the
    // block's commit has crossed.
    logic [31:0] header_word [8];
    logic [31:0] crc_word [8];

    logic [1:0] accept;
    assign accept = ob_running ? ob_we : 2'b00;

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
    logic [QUEUE_DEPTH-1:0] queue_used [2];
    logic [1:0]  queue_head [2];
    logic [1:0]  queue_tail [2];
    logic [2:0]  queue_count [2];
    logic [1:0]  tail_age [2];
    logic [1:0]  head_ready;
    logic [1:0]  queue_last [2];        // queue_tail - 1
    logic [2:0]  tail_slot [2];         // copy of the last entry, for the merge decision
    logic [7:0]  tail_pair [2];
    logic [1:0]  tail_mask [2];
    logic [1:0]  mergeable;             // the word completes the last entry
    logic [1:0]  merging;               // and that entry is not leaving in this cycle
    logic [1:0]  grant;
    logic        last_grant;

    // Output words are registered on entry, so the merge compare starts from flops.
    logic [2:0]  port_slot [2];
    logic [9:0]  port_word [2];
    logic [31:0] port_data [2];
    logic [8:0]  port_output [2];

    logic [1:0]  port_valid;
    logic [1:0]  in_write;              // any accepted word
    logic [1:0]  in_header;
    logic [1:0]  in_crc;
    logic [1:0]  in_valid;              // an output word
    logic [2:0]  in_slot [2];
    logic [7:0]  in_pair [2];
    logic [1:0]  in_odd;
    logic [31:0] in_data [2];

    assign port_slot[0] = ob_slot0;
    assign port_slot[1] = ob_slot1;
    assign port_word[0] = ob_word0;
    assign port_word[1] = ob_word1;
    assign port_data[0] = ob_wdata0;
    assign port_data[1] = ob_wdata1;

    always_comb begin
        for (int p = 0; p < 2; p++)
            port_valid[p] = accept[p] && port_word[p] >= 10'd1 && port_word[p] <= 10'(OUTPUTS) && !core_clear;
    end

    always_ff @(posedge core_clk or posedge rst_core_local) begin
        if (rst_core_local) begin
            in_write <= 2'b00;
            in_header <= 2'b00;
            in_crc <= 2'b00;
            in_valid <= 2'b00;
        end else begin
            in_write <= accept;
            for (int p = 0; p < 2; p++) begin
                in_header[p] <= accept[p] && port_word[p] == 10'd0;
                in_crc[p] <= accept[p] && port_word[p] == 10'(CRC_WORD);
            end
            in_valid <= port_valid;
        end
    end

    always_comb begin
        for (int p = 0; p < 2; p++)
            port_output[p] = 9'(port_word[p] - 10'd1);
    end

    always_ff @(posedge core_clk) begin
        for (int p = 0; p < 2; p++) begin
            if (in_header[p])
                header_word[in_slot[p]] <= in_data[p];
            if (in_crc[p])
                crc_word[in_slot[p]] <= in_data[p];
        end
    end

    always_ff @(posedge core_clk) begin
        for (int p = 0; p < 2; p++) begin
            in_slot[p] <= port_slot[p];
            in_pair[p] <= port_output[p][8:1];
            in_odd[p] <= port_output[p][0];
            in_data[p] <= port_data[p];
        end
    end

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            head_ready[p] = queue_count[p] != 3'd0
                            && (queue_mask[p][queue_head[p]] == 2'b11 || queue_count[p] > 3'd1
                                || tail_age[p] == 2'd2);
        end
        grant = 2'b00;
        if (head_ready[0] && (!head_ready[1] || last_grant))
            grant = 2'b01;
        else if (head_ready[1])
            grant = 2'b10;
        // An entry that is alone and two cycles old may be granted in this cycle, so it takes
        // no more words. Testing its age rather than the grant keeps the arbiter out of the
        // merge decision, and the word opens a new entry instead.
        for (int p = 0; p < 2; p++) begin
            mergeable[p] = in_valid[p] && queue_count[p] != 3'd0
                           && tail_slot[p] == in_slot[p] && tail_pair[p] == in_pair[p]
                           && !tail_mask[p][in_odd[p]];
            merging[p] = mergeable[p] && !(queue_count[p] == 3'd1 && tail_age[p] == 2'd2);
        end
    end

    // The data flops are written ahead of the merge and arbiter decisions, and whether or
    // not a word is valid. The entry register is copied into every free entry and into the
    // empty half of the last entry. A half whose mask bit stays clear is never written to
    // the EBR, and a free entry is rewritten in the cycle it is opened, so these writes are
    // harmless where no word lands. The enables then come from flops through one LUT. A
    // word that finds the queue full is lost even when the head leaves in that cycle, which
    // only a writer that breaks the pair rule can see.
    always_ff @(posedge core_clk) begin
        for (int p = 0; p < 2; p++) begin
            for (int e = 0; e < QUEUE_DEPTH; e++) begin
                if (!queue_used[p][e]) begin
                    queue_slot[p][e] <= in_slot[p];
                    queue_pair[p][e] <= in_pair[p];
                end
                if (!queue_used[p][e] || (queue_last[p] == 2'(e) && !tail_mask[p][0]))
                    queue_even[p][e] <= in_data[p];
                if (!queue_used[p][e] || (queue_last[p] == 2'(e) && !tail_mask[p][1]))
                    queue_odd[p][e] <= in_data[p];
            end

            // A refused merge opens an entry with the same slot and pair, so the tail copy of
            // those needs no update then.
            if (in_valid[p] && queue_count[p] != 3'(QUEUE_DEPTH) && !mergeable[p]) begin
                tail_slot[p] <= in_slot[p];
                tail_pair[p] <= in_pair[p];
            end
        end
    end

    always_ff @(posedge core_clk or posedge rst_core_local) begin
        if (rst_core_local) begin
            for (int p = 0; p < 2; p++) begin
                queue_head[p] <= '0;
                queue_tail[p] <= '0;
                queue_last[p] <= 2'd3;
                queue_count[p] <= '0;
                tail_age[p] <= '0;
                tail_mask[p] <= 2'b00;
                queue_used[p] <= '0;
                for (int e = 0; e < QUEUE_DEPTH; e++)
                    queue_mask[p][e] <= 2'b00;
            end
            last_grant <= 1'b0;
            ob_overrun <= 1'b0;
        end else if (core_clear) begin
            for (int p = 0; p < 2; p++) begin
                queue_head[p] <= '0;
                queue_tail[p] <= '0;
                queue_last[p] <= 2'd3;
                queue_count[p] <= '0;
                queue_used[p] <= '0;
            end
        end else begin
            if (grant != 2'b00)
                last_grant <= grant[1];
            for (int p = 0; p < 2; p++) begin
                if (grant[p]) begin
                    queue_head[p] <= queue_head[p] + 2'd1;
                    queue_used[p][queue_head[p]] <= 1'b0;
                end

                if (merging[p]) begin
                    queue_mask[p][queue_last[p]][in_odd[p]] <= 1'b1;
                    tail_mask[p][in_odd[p]] <= 1'b1;
                    tail_age[p] <= '0;
                end else if (in_valid[p] && queue_count[p] == 3'(QUEUE_DEPTH)) begin
                    ob_overrun <= 1'b1;
                end else if (in_valid[p]) begin
                    queue_mask[p][queue_tail[p]] <= in_odd[p] ? 2'b10 : 2'b01;
                    queue_used[p][queue_tail[p]] <= 1'b1;
                    tail_mask[p] <= in_odd[p] ? 2'b10 : 2'b01;
                    queue_tail[p] <= queue_tail[p] + 2'd1;
                    queue_last[p] <= queue_tail[p];
                    tail_age[p] <= '0;
                end else if (tail_age[p] != 2'd2) begin
                    tail_age[p] <= tail_age[p] + 2'd1;
                end

                if (in_valid[p] && !merging[p] && queue_count[p] != 3'(QUEUE_DEPTH))
                    queue_count[p] <= queue_count[p] + (grant[p] ? 3'd0 : 3'd1);
                else if (grant[p])
                    queue_count[p] <= queue_count[p] - 3'd1;
            end
        end
    end

    // Head stage. Both head entries are copied every cycle, and the grant picks one of them
    // a cycle later, so the arbiter does not reach the 77 write stage flops.
    logic [1:0]  granted;
    logic [1:0]  head_mask [2];
    logic [2:0]  head_slot [2];
    logic [7:0]  head_pair [2];
    logic [31:0] head_even [2];
    logic [31:0] head_odd [2];

    always_ff @(posedge core_clk or posedge rst_core_local) begin
        if (rst_core_local)
            granted <= 2'b00;
        else
            granted <= core_clear ? 2'b00 : grant;
    end

    always_ff @(posedge core_clk) begin
        for (int p = 0; p < 2; p++) begin
            head_mask[p] <= queue_mask[p][queue_head[p]];
            head_slot[p] <= queue_slot[p][queue_head[p]];
            head_pair[p] <= queue_pair[p][queue_head[p]];
            head_even[p] <= queue_even[p][queue_head[p]];
            head_odd[p] <= queue_odd[p][queue_head[p]];
        end
    end

    // Write stage
    logic        write_valid;
    logic [1:0]  write_mask;
    logic [2:0]  write_slot;
    logic [7:0]  write_pair;
    logic [31:0] write_even;
    logic [31:0] write_odd;

    always_ff @(posedge core_clk or posedge rst_core_local) begin
        if (rst_core_local) begin
            write_valid <= 1'b0;
            write_mask <= 2'b00;
        end else begin
            write_valid <= granted != 2'b00 && !core_clear;
            write_mask <= granted[1] ? head_mask[1] : head_mask[0];
        end
    end

    always_ff @(posedge core_clk) begin
        write_slot <= granted[1] ? head_slot[1] : head_slot[0];
        write_pair <= granted[1] ? head_pair[1] : head_pair[0];
        write_even <= granted[1] ? head_even[1] : head_even[0];
        write_odd <= granted[1] ? head_odd[1] : head_odd[0];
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
    logic       slot_busy;          // a write to the slot of the next commit is still on its way
    logic       busy_now;
    logic       busy_after;
    logic       commit_go;

    // The test is registered. It is taken over the words at the port, in the entry registers,
    // in the queues and in the head stage, which a cycle later are the words in the entry
    // registers, the header and CRC registers, the queues, the head stage and the write
    // stage. It is made against the commit count of the next cycle.
    always_comb begin
        busy_now = 1'b0;
        busy_after = 1'b0;
        for (int p = 0; p < 2; p++) begin
            if (accept[p] && port_slot[p] == commit_count[2:0])
                busy_now = 1'b1;
            if (accept[p] && port_slot[p] == commit_next[2:0])
                busy_after = 1'b1;
            if (in_write[p] && in_slot[p] == commit_count[2:0])
                busy_now = 1'b1;
            if (in_write[p] && in_slot[p] == commit_next[2:0])
                busy_after = 1'b1;
            if (granted[p] && head_slot[p] == commit_count[2:0])
                busy_now = 1'b1;
            if (granted[p] && head_slot[p] == commit_next[2:0])
                busy_after = 1'b1;
            for (int e = 0; e < QUEUE_DEPTH; e++) begin
                if (queue_used[p][e] && queue_slot[p][e] == commit_count[2:0])
                    busy_now = 1'b1;
                if (queue_used[p][e] && queue_slot[p][e] == commit_next[2:0])
                    busy_after = 1'b1;
            end
        end
    end

    assign commit_next = commit_count + 4'd1;
    assign commit_go = commits_waiting != 4'd0 && !slot_busy && !core_pending;

    always_ff @(posedge core_clk or posedge rst_core_local) begin
        if (rst_core_local)
            slot_busy <= 1'b0;
        else
            slot_busy <= commit_go ? busy_after : busy_now;
    end

    always_ff @(posedge core_clk) begin
        if (core_clear) begin
            commit_count <= 4'd0;
            commit_gray <= 4'd0;
        end else if (commit_go) begin
            commit_count <= commit_next;
            commit_gray <= 4'(bin_to_gray({28'd0, commit_next}));
        end
    end

    always_ff @(posedge core_clk or posedge rst_core_local) begin
        if (rst_core_local)
            commits_waiting <= 4'd0;
        else if (core_clear)
            commits_waiting <= 4'd0;
        else
            commits_waiting <= commits_waiting
                               + ((ob_commit && ob_running) ? 4'd1 : 4'd0)
                               - (commit_go ? 4'd1 : 4'd0);
    end

    logic [3:0] sent_bin;
    logic [3:0] sent_next;
    logic [3:0] sent_gray;

    sync_bits #(.WIDTH(4)) sent_sync (.clk(core_clk), .rst(rst_core_local), .d(sent_gray), .q(sent_gray_sync));

    always_comb begin
        sent_view = 4'(gray_to_bin(32'(sent_gray_sync)));
        occupied = commit_count + commits_waiting - sent_view;
        for (int s = 0; s < 8; s++)
            ob_free[s] = ob_running && ({1'b0, 3'(3'(s) - sent_view[2:0])} >= occupied);
        ob_sent = ob_running ? sent_view : 4'd0;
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
    logic       block_waiting;      // a committed block is not yet fetched, a cycle late
    logic       fetch_active;
    logic [2:0] fetch_slot;
    logic [6:0] fetch_group;
    logic [9:0] fetch_word;         // first word of the current step
    logic       fetch_report;       // the block is a quality report
    logic [6:0] fetch_last_group;
    logic [31:0] block_header;      // header and CRC word of the block, taken at its start
    logic [31:0] block_crc;
    logic [2:0]  header_select;     // fetch_block, a cycle later
    logic [31:0] header_half [2];   // by header_select[1:0], then by header_select[2]
    logic [31:0] crc_half [2];
    logic [31:0] next_header;
    logic [31:0] next_crc;
    logic [1:0] fetch_step;
    logic       word_parity;        // bank of the first word of the step
    logic [7:0] bank_row [2];       // row of the next word in each bank
    logic       first_header;       // the first word of the step is the header
    logic       first_ram;
    logic       first_crc;
    logic       second_ram;
    logic       second_crc;
    logic       next_first_ram;
    logic       next_first_crc;
    logic       next_second_ram;
    logic       next_second_crc;
    logic [1:0] fill_index;
    logic [2:0] allocated;
    logic [2:0] allocated_next;
    logic       room;               // allocated is below 4
    logic       issue;
    logic       group_done;
    logic       drain;

    sync_bits #(.WIDTH(4)) commit_sync (.clk(tx_clk), .rst(rst_fetch), .d(commit_gray), .q(commit_gray_sync));

    assign commit_view = 4'(gray_to_bin(32'(commit_gray_sync)));
    // The group buffer count is compared a cycle ahead, so issue is one LUT from flops.
    assign issue = fetch_active && (fetch_step != 2'd0 || room);
    assign group_done = issue && fetch_step == 2'd2;

    // Word kinds of the following step, from compares of this step's first word with
    // constants, so the read port is driven from flops and the issue decision alone.
    function automatic logic [3:0] next_kinds(input logic [9:0] word, input logic last_step,
                                              input int outputs, input int crc_position);
        int ahead;
        ahead = last_step ? 1 : 2;
        return {word <= 10'(outputs - ahead), word <= 10'(outputs - ahead - 1),
                word == 10'(crc_position - ahead), word == 10'(crc_position - ahead - 1)};
    endfunction

    always_comb begin
        if (fetch_report)
            {next_first_ram, next_second_ram, next_first_crc, next_second_crc}
                = next_kinds(fetch_word, fetch_step == 2'd2, REPORT_OUTPUTS, REPORT_CRC_WORD);
        else
            {next_first_ram, next_second_ram, next_first_crc, next_second_crc}
                = next_kinds(fetch_word, fetch_step == 2'd2, OUTPUTS, CRC_WORD);
    end

    assign fetch_last_group = fetch_report ? 7'(REPORT_GROUPS - 1) : 7'(GROUPS - 1);

    // The header and CRC word of the next block are selected over three cycles.
    // fetch_block changes only at a block start, the two words are written before the
    // commit is published, and a block starts no earlier than two cycles after its commit
    // is seen.
    always_ff @(posedge tx_clk) begin
        header_select <= fetch_block[2:0];
        for (int h = 0; h < 2; h++) begin
            header_half[h] <= header_word[{1'(h), header_select[1:0]}];
            crc_half[h] <= crc_word[{1'(h), header_select[1:0]}];
        end
        next_header <= header_half[header_select[2]];
        next_crc <= crc_half[header_select[2]];
    end

    // The compare is registered because it takes a gray decode. It is a cycle late only
    // while the fetch is active or the flush handshake holds tx_ready low.
    always_ff @(posedge tx_clk or posedge rst_fetch) begin
        if (rst_fetch)
            block_waiting <= 1'b0;
        else
            block_waiting <= commit_view != fetch_block;
    end

    // The block's header and CRC word follow the selected pair while no block is fetched,
    // so they need no reset and hold the values of the block start.
    always_ff @(posedge tx_clk) begin
        if (!fetch_active) begin
            block_header <= next_header;
            block_crc <= next_crc;
        end
    end

    always_ff @(posedge tx_clk or posedge rst_fetch) begin
        if (rst_fetch) begin
            fetch_block <= 4'd0;
            fetch_active <= 1'b0;
            fetch_slot <= 3'd0;
            fetch_report <= 1'b0;
            fetch_group <= 7'd0;
            fetch_word <= 10'd0;
            fetch_step <= 2'd0;
            fill_index <= 2'd0;
            word_parity <= 1'b1;
            first_header <= 1'b1;
            first_ram <= 1'b0;
            first_crc <= 1'b0;
            second_ram <= 1'b1;
            second_crc <= 1'b0;
        end else if (tx_clear) begin
            fetch_block <= 4'd0;
        end else if (!fetch_active) begin
            if (tx_ready && block_waiting) begin
                fetch_active <= 1'b1;
                fetch_slot <= fetch_block[2:0];
                // block_header still holds the block before in this cycle
                fetch_report <= next_header[0];
                fetch_block <= fetch_block + 4'd1;
                fetch_group <= 7'd0;
                fetch_word <= 10'd0;
                fetch_step <= 2'd0;
                word_parity <= 1'b1;
                first_header <= 1'b1;
                first_ram <= 1'b0;
                first_crc <= 1'b0;
                second_ram <= 1'b1;
                second_crc <= 1'b0;
            end
        end else if (issue) begin
            fetch_word <= fetch_word + ((fetch_step == 2'd2) ? 10'd1 : 10'd2);
            first_header <= 1'b0;
            first_ram <= next_first_ram;
            first_crc <= next_first_crc;
            second_ram <= next_second_ram;
            second_crc <= next_second_crc;
            // The last step of a group reads one word, from bank word_parity.
            if (fetch_step == 2'd2)
                word_parity <= !word_parity;
            if (group_done) begin
                fetch_step <= 2'd0;
                fetch_group <= fetch_group + 7'd1;
                fill_index <= fill_index + 2'd1;
                if (fetch_group == fetch_last_group)
                    fetch_active <= 1'b0;
            end else begin
                fetch_step <= fetch_step + 2'd1;
            end
        end
    end

    // The bank rows have no reset and are loaded in every cycle without a block, which
    // covers each block start. A flush clear never meets an active fetch, so only
    // fetch_active and issue reach their enables. Each row is incremented under its own
    // enable, so no bank select sits before the adder.
    always_ff @(posedge tx_clk) begin
        for (int b = 0; b < 2; b++) begin
            if (!fetch_active)
                bank_row[b] <= (b == 0) ? 8'h00 : 8'hFF;
            else if (issue && (fetch_step != 2'd2 || word_parity == 1'(b)))
                bank_row[b] <= bank_row[b] + 8'd1;
        end
    end

    // Word sources and read addresses of the step. The first word is in bank word_parity
    // and the second in the other bank.
    logic [1:0]  step_valid;
    logic [1:0]  step_ram;
    logic        step_bank [2];
    logic [31:0] step_constant [2];         // header, CRC or padding word
    logic        step_read_en [2];

    always_comb begin
        step_valid = {issue && fetch_step != 2'd2, issue};
        step_ram = {second_ram, first_ram};
        step_bank[0] = word_parity;
        step_bank[1] = !word_parity;
        step_constant[0] = first_header ? block_header : first_crc ? block_crc : 32'h0;
        step_constant[1] = second_crc ? block_crc : 32'h0;
        for (int b = 0; b < 2; b++)
            step_read_en[b] = (word_parity == 1'(b)) ? step_valid[0] && first_ram : step_valid[1] && second_ram;
    end

    // Issue stage, then a tag pipeline over the two-cycle read, the fabric copy of the EBR
    // output and the bank word stage
    localparam int TAGS = 5;

    logic [1:0]  tag_valid [TAGS];
    logic [2:0]  tag_index [TAGS][2];
    logic [1:0]  tag_ram [TAGS];
    logic        tag_bank [TAGS][2];
    logic [1:0]  tag_select [TAGS];     // EBR of the bank, the same for both words of a step
    logic [31:0] tag_constant [TAGS][2];
    logic [1:0]  tag_buffer [TAGS];
    logic        tag_first [TAGS];
    logic        tag_last [TAGS];

    always_ff @(posedge tx_clk or posedge rst_fetch) begin
        if (rst_fetch) begin
            for (int t = 0; t < TAGS; t++)
                tag_valid[t] <= 2'b00;
            read_en[0] <= 1'b0;
            read_en[1] <= 1'b0;
        end else begin
            tag_valid[0] <= step_valid;
            for (int t = 1; t < TAGS; t++)
                tag_valid[t] <= tag_valid[t - 1];
            read_en[0] <= step_read_en[0];
            read_en[1] <= step_read_en[1];
        end
    end

    always_ff @(posedge tx_clk) begin
        read_address[0] <= {fetch_slot, bank_row[0]};
        read_address[1] <= {fetch_slot, bank_row[1]};
        for (int k = 0; k < 2; k++) begin
            tag_index[0][k] <= {fetch_step, 1'b0} + 3'(k);
            tag_bank[0][k] <= step_bank[k];
            tag_constant[0][k] <= step_constant[k];
        end
        tag_select[0] <= fetch_slot[2:1];
        tag_ram[0] <= step_ram;
        tag_buffer[0] <= fill_index;
        tag_first[0] <= fetch_group == 7'd0;
        tag_last[0] <= fetch_group == fetch_last_group;
        for (int t = 1; t < TAGS; t++) begin
            for (int k = 0; k < 2; k++) begin
                tag_index[t][k] <= tag_index[t - 1][k];
                tag_bank[t][k] <= tag_bank[t - 1][k];
                tag_constant[t][k] <= tag_constant[t - 1][k];
            end
            tag_select[t] <= tag_select[t - 1];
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

    // The EBR output register is followed by one fabric copy, and the select then takes two
    // cycles, the EBR of each bank first and the bank or constant second.
    logic [31:0] read_copy [8];
    logic [31:0] bank_word [2];

    always_ff @(posedge tx_clk) begin
        for (int i = 0; i < 8; i++)
            read_copy[i] <= read_data[36 * i +: 32];
        for (int b = 0; b < 2; b++)
            bank_word[b] <= read_copy[{1'(b), tag_select[TAGS - 2]}];
    end

    // Words are registered once more on landing, which keeps the word select and the group
    // buffer write in separate cycles.
    logic        landed_last_word;      // the last word of a group has landed
    logic [31:0] landed_word [2];
    logic [1:0]  landed_buffer;
    logic        landed_first;
    logic        landed_last;

    always_comb begin
        for (int k = 0; k < 2; k++)
            landing_word[k] = tag_ram[TAGS - 1][k] ? bank_word[tag_bank[TAGS - 1][k]]
                                                   : tag_constant[TAGS - 1][k];
    end

    // The buffer word is decoded before landing and kept twice, so each target bit enables
    // only 16 flops of its word.
    always_ff @(posedge tx_clk or posedge rst_land) begin
        if (rst_land)
            landed_last_word <= 1'b0;
        else
            landed_last_word <= tag_valid[TAGS - 1][0] && tag_index[TAGS - 1][0] == 3'd4;
    end

    always_ff @(posedge tx_clk) begin
        for (int k = 0; k < 2; k++)
            landed_word[k] <= landing_word[k];
        landed_buffer <= tag_buffer[TAGS - 1];
        landed_first <= tag_first[TAGS - 1];
        landed_last <= tag_last[TAGS - 1];
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
        logic [19:0] target [2];        // one-hot group buffer word of each landed word

        (* keep *) always_ff @(posedge tx_clk or posedge rst_land) begin
            if (rst_land) begin
                target[0] <= '0;
                target[1] <= '0;
            end else begin
                for (int k = 0; k < 2; k++)
                    for (int b = 0; b < 4; b++)
                        for (int i = 0; i < 5; i++)
                            target[k][5 * b + i] <= tag_valid[TAGS - 1][k] && tag_buffer[TAGS - 1] == 2'(b)
                                                    && tag_index[TAGS - 1][k] == 3'(i);
            end
        end

        always_ff @(posedge tx_clk) begin
            for (int b = 0; b < 4; b++)
                for (int i = 0; i < 5; i++)
                    if (target[1][5 * b + i])
                        group_word[b][i][16 * h +: 16] <= landed_word[1][16 * h +: 16];
                    else if (target[0][5 * b + i])
                        group_word[b][i][16 * h +: 16] <= landed_word[0][16 * h +: 16];
        end
    end

    assign allocated_next = allocated + ((issue && fetch_step == 2'd0) ? 3'd1 : 3'd0) - (drain ? 3'd1 : 3'd0);

    always_ff @(posedge tx_clk or posedge rst_land) begin
        if (rst_land) begin
            group_full <= 4'b0000;
            group_first <= 4'b0000;
            group_last <= 4'b0000;
            allocated <= 3'd0;
            room <= 1'b1;
        end else begin
            if (landed_last_word) begin
                group_full[landed_buffer] <= 1'b1;
                group_first[landed_buffer] <= landed_first;
                group_last[landed_buffer] <= landed_last;
            end
            if (drain)
                group_full[drain_index] <= 1'b0;
            allocated <= allocated_next;
            room <= allocated_next != 3'd4;
        end
    end

    // ---------------------------------------------------------------------------------------
    // TRANSMIT SIDE, FRAMING
    // ---------------------------------------------------------------------------------------

    logic [1:0]   beat;
    logic         last_beat;            // beat 3, from a flop
    logic         drain_ready;          // on beat 3, the group buffer at drain_index is full
    logic [159:0] current_group;        // shifts 40 bits a beat, sent only with current_block
    logic [15:0]  current_symbol;
    logic         current_block;
    logic         current_last;
    logic [2:0]   sent_stage;           // last beat of a block in the lane nibbles and the gearboxes

    // The drain decision is taken on beat 2 from the next state of the full flags and
    // registered. The outgoing group is loaded on every beat 3 and replaced by the training
    // pattern at the output stage when no group is sent, so the decision drives only the
    // framing flags.
    assign drain = drain_ready;

    always_ff @(posedge tx_clk or posedge rst_frame) begin
        if (rst_frame) begin
            last_beat <= 1'b0;
            drain_ready <= 1'b0;
        end else begin
            last_beat <= beat == 2'd2;
            drain_ready <= beat == 2'd2
                           && (group_full[drain_index]
                               || (landed_last_word && landed_buffer == drain_index));
        end
    end

    // The outgoing group is data and has no reset. The output stage sends the training
    // pattern in its place while current_block is low. Each 20 bits of it take their load and
    // buffer select from kept copies of last_beat and drain_index, so no control flop
    // drives more than 20 of its multiplexers.
    for (genvar c = 0; c < 8; c++) begin : g_load
        logic         load;             // copy of last_beat
        logic [1:0]   select;           // copy of drain_index
        logic [19:0]  view;

        (* keep *) always_ff @(posedge tx_clk or posedge rst_frame) begin
            if (rst_frame) begin
                load <= 1'b0;
                select <= 2'd0;
            end else begin
                load <= beat == 2'd2;
                if (last_beat && drain)
                    select <= select + 2'd1;
            end
        end

        assign view = 20'({group_word[select][4], group_word[select][3], group_word[select][2],
                           group_word[select][1], group_word[select][0]} >> (20 * c));

        always_ff @(posedge tx_clk) begin
            if (load)
                current_group[20 * c +: 20] <= view;
            else
                current_group[20 * c +: 20] <= 20'(current_group >> (20 * c + 40));
        end
    end

    always_ff @(posedge tx_clk or posedge rst_frame) begin
        if (rst_frame) begin
            beat <= 2'd0;
            drain_index <= 2'd0;
            current_symbol <= SYMBOL_IDLE;
            current_block <= 1'b0;
            current_last <= 1'b0;
            tx_cnt_blocks <= 32'd0;
        end else begin
            beat <= beat + 2'd1;
            current_symbol <= current_symbol >> 4;
            if (sent_stage[2])
                tx_cnt_blocks <= tx_cnt_blocks + 32'd1;
            if (last_beat) begin
                if (drain) begin
                    drain_index <= drain_index + 2'd1;
                    current_symbol <= group_first[drain_index] ? SYMBOL_SOB : SYMBOL_DATA;
                    current_block <= 1'b1;
                    current_last <= group_last[drain_index];
                end else begin
                    current_symbol <= SYMBOL_IDLE;
                    current_block <= 1'b0;
                    current_last <= 1'b0;
                end
            end
        end
    end

    // SENT EVENT
    // A block counts as sent only once its last beat has left the pins. That beat spends a
    // tx_clk cycle in the lane nibble and one in the gearbox load register, and the gearbox
    // sends its last bit half a cycle into the next. The event follows it through three
    // stages, so the count moves on the first edge after that bit. The stages take the
    // reset of the lane nibbles, so a tx reset that cuts the last group also drops its
    // event, and the flush counts the block lost.
    always_ff @(posedge tx_clk or posedge rst_lanes) begin
        if (rst_lanes)
            sent_stage <= 3'b000;
        else
            sent_stage <= {sent_stage[1:0], last_beat && current_block && current_last};
    end

    // A flush clear waits until the event of the last block has reached the sent pointer,
    // so it never restarts the pointer under a pending count.
    assign tx_idle = !fetch_active && allocated == 3'd0 && !current_block && sent_stage == 3'b000;

    // Sent pointer, without reset for the same reason as the commit pointer
    assign sent_next = sent_bin + 4'd1;

    always_ff @(posedge tx_clk) begin
        if (tx_clear) begin
            sent_bin <= 4'd0;
            sent_gray <= 4'd0;
        end else if (sent_stage[2]) begin
            sent_bin <= sent_next;
            sent_gray <= 4'(bin_to_gray({28'd0, sent_next}));
        end
    end

    // ---------------------------------------------------------------------------------------
    // TRAINING PATTERN
    // ---------------------------------------------------------------------------------------

    // Every data lane sends TRAINING_WORD in each IDLE group, bit 0 first, so the receiver
    // can centre and align each lane on its own. The nibble is registered a beat ahead and
    // reset to nibble 0, which the first beat after a tx reset sends.
    localparam logic [15:0] TRAINING_WORD = 16'hF2A4;

    logic [1:0] training_beat;          // beat + 1
    logic [3:0] training_nibble;

    assign training_beat = beat + 2'd1;

    always_ff @(posedge tx_clk or posedge rst_lanes) begin
        if (rst_lanes)
            training_nibble <= TRAINING_WORD[3:0];
        else
            training_nibble <= TRAINING_WORD[4 * training_beat +: 4];
    end

    // ---------------------------------------------------------------------------------------
    // OUTPUT STAGE
    // ---------------------------------------------------------------------------------------

    // The lane nibbles are cleared in a tx reset, so the pins stay low from the restart of
    // the clocks until the domain leaves reset. The gearboxes hold them low before that.
    logic [3:0] lane_bits [12];

    always_ff @(posedge tx_clk or posedge rst_lanes) begin
        if (rst_lanes) begin
            for (int lane = 0; lane < 12; lane++)
                lane_bits[lane] <= 4'b0000;
        end else begin
            for (int lane = 0; lane < 10; lane++)
                lane_bits[lane] <= current_block ? current_group[4 * lane +: 4] : training_nibble;
            lane_bits[10] <= current_symbol[3:0];
            lane_bits[11] <= 4'b0101;
        end
    end

    logic [11:0] pins;

    for (genvar lane = 0; lane < 12; lane++) begin : g_lane
        logic edge_clock;
        if (lane == 11) begin : g_shifted
            assign edge_clock = eclk_shifted;
        end else begin : g_data
            assign edge_clock = eclk_data;
        end

        ODDRX2F gearbox (
            .SCLK(tx_clk), .ECLK(edge_clock), .RST(gearbox_reset),
            .D3(lane_bits[lane][3]), .D2(lane_bits[lane][2]), .D1(lane_bits[lane][1]),
            .D0(lane_bits[lane][0]), .Q(pins[lane])
        );
    end

    assign ol_data = pins[9:0];
    assign ol_frame = pins[10];
    assign ol_clk = pins[11];

endmodule
