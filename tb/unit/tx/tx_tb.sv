// Self-checking testbench of tx_link with two core writers and a monitor on the pins.
`timescale 1ns / 1ps

module tx_tb;

    localparam logic [15:0] IDLE = 16'h00FF;
    localparam logic [15:0] SOB  = 16'h0FFF;
    localparam logic [15:0] DATA = 16'h000F;
    localparam logic [15:0] TRAINING = 16'hF2A4;
    localparam int WORDS = 515;
    localparam int GROUPS = 103;

    integer errors = 0;
    string  test_name = "setup";

    task automatic fail(input string what);
        errors++;
        $display("FAIL [%s] %s at %0t", test_name, what, $time);
    endtask

    task automatic check(input bit condition, input string what);
        if (!condition)
            fail(what);
    endtask

    function automatic logic [31:0] crc32(input logic [31:0] words [], input int count);
        logic [31:0] crc;
        crc = 32'hFFFF_FFFF;
        for (int w = 0; w < count; w++)
            for (int b = 0; b < 4; b++) begin
                crc ^= 32'(words[w][8 * b +: 8]);
                for (int i = 0; i < 8; i++)
                    crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
            end
        return ~crc;
    endfunction

    // ---------------------------------------------------------------------------------------
    // CLOCKS AND DUT
    // ---------------------------------------------------------------------------------------

    logic core_clk = 1'b0;
    logic rst_core = 1'b1;
    logic rst_tx_async = 1'b1;
    logic pll_eclk = 1'b0;
    logic pll_eclk90 = 1'b0;

    always #5.0 core_clk = ~core_clk;

    // 300 MHz edge clocks, 200 ppm slow, with a little jitter on each half period
    realtime eclk_half = 10.0 / 6.0 / 2.0 * (1.0 + 200e-6);

    initial begin : transmit_pll
        forever begin
            realtime offset;
            offset = ($urandom_range(1000) / 1000.0 - 0.5) * 0.06;
            #(eclk_half / 2.0 + offset);
            pll_eclk90 = pll_eclk;
            #(eclk_half / 2.0 - offset);
            pll_eclk = ~pll_eclk;
        end
    end

    logic        tx_clk, rst_tx;
    logic [7:0]  ob_free;
    logic [1:0]  ob_we = 2'b00;
    logic [2:0]  ob_slot0 = '0, ob_slot1 = '0;
    logic [9:0]  ob_word0 = '0, ob_word1 = '0;
    logic [31:0] ob_wdata0 = '0, ob_wdata1 = '0;
    logic        ob_commit = 1'b0;
    logic [3:0]  ob_sent;
    logic        ob_ready, ob_flush, ob_overrun;
    logic [31:0] tx_cnt_blocks;
    logic        ol_clk, ol_frame;
    logic [9:0]  ol_data;

    tx_link dut (
        .core_clk(core_clk), .rst_core(rst_core),
        .ob_free(ob_free), .ob_we(ob_we), .ob_slot0(ob_slot0), .ob_slot1(ob_slot1),
        .ob_word0(ob_word0), .ob_word1(ob_word1), .ob_wdata0(ob_wdata0), .ob_wdata1(ob_wdata1),
        .ob_commit(ob_commit), .ob_sent(ob_sent), .ob_ready(ob_ready), .ob_flush(ob_flush),
        .ob_overrun(ob_overrun),
        .pll_eclk(pll_eclk), .pll_eclk90(pll_eclk90), .rst_tx_async(rst_tx_async),
        .tx_clk(tx_clk), .rst_tx(rst_tx),
        .ol_clk(ol_clk), .ol_frame(ol_frame), .ol_data(ol_data),
        .tx_cnt_blocks(tx_cnt_blocks)
    );

    // The core acts on ob_ready a cycle after the port, as the buffer's own
    // write gate does, so the writers and the committer below follow this copy.
    logic ob_ready_q = 1'b0;

    always @(posedge core_clk)
        ob_ready_q <= ob_ready;

    // The fetch bank rows have no reset and rely on a flush clear never meeting an active
    // fetch.
    int clears_seen = 0;

    always @(posedge tx_clk) begin
        if (dut.tx_clear) begin
            clears_seen++;
            check(!dut.fetch_active, "flush clear during an active fetch");
        end
    end

    // Start sequence. The divider and every gearbox must leave reset with both edge clocks
    // stopped, and only a transmit reset may run the sequence.
    int      starts = 0;
    realtime data_edge = 0.0;
    realtime shifted_edge = 0.0;
    realtime tx_edge = 0.0;
    realtime tx_gap = 0.0;
    bit      pins_quiet = 1'b0;

    always @(posedge dut.eclk_data) data_edge = $realtime;
    always @(posedge dut.eclk_shifted) shifted_edge = $realtime;
    always @(negedge dut.eclk_stop) starts++;

    always @(posedge tx_clk) begin
        if ($realtime - tx_edge > tx_gap)
            tx_gap = $realtime - tx_edge;
        tx_edge = $realtime;
    end

    // The first 100 ns only settle the simulator's initial values.
    task automatic check_stopped(input string what);
        if ($realtime > 100.0)
            check(dut.eclk_stop && $realtime - data_edge > 20.0 && $realtime - shifted_edge > 20.0,
                  $sformatf("%s released while an edge clock runs", what));
    endtask

    always @(negedge dut.gearbox_reset) check_stopped("gearbox reset");
    always @(negedge dut.divider_reset) check_stopped("divider reset");

    // The pins rest low while the domain is in reset.
    always @(ol_clk or ol_frame or ol_data) begin
        if (pins_quiet)
            fail("a pin moved during a tx reset");
    end

    // ---------------------------------------------------------------------------------------
    // PIN MONITOR
    // ---------------------------------------------------------------------------------------

    // Samples every lane on both edges of the forwarded clock, finds the group boundary on the
    // frame lane as a receiver would, and assembles blocks.
    logic [31:0] written [logic [31:0]][];     // by header
    logic [31:0] seen_blocks [$][];
    logic [31:0] seen_headers [$];
    int          cut_blocks = 0;
    int          bad_symbols = 0;
    int          idle_groups = 0;
    bit          monitor_locked = 1'b0;

    logic [15:0]  frame_bits = '0;
    logic [15:0]  lane_bits [10];
    int           ui_in_group = 0;
    int           good_run = 0;
    int           bad_run = 0;
    int           in_block_groups = 0;
    logic [31:0]  block_words [WORDS];

    function automatic bit is_symbol(input logic [15:0] value);
        return value == IDLE || value == SOB || value == DATA;
    endfunction

    task automatic take_group(input logic [15:0] symbol, input logic [159:0] bits);
        if (!is_symbol(symbol)) begin
            bad_symbols++;
            if (in_block_groups != 0)
                cut_blocks++;
            in_block_groups = 0;
            return;
        end
        if (symbol == SOB || symbol == IDLE) begin
            if (in_block_groups != 0)
                cut_blocks++;
            in_block_groups = 0;
        end
        if (symbol == IDLE) begin
            idle_groups++;
            check_training(history_count - 1);
            return;
        end
        if (symbol == DATA && in_block_groups == 0)
            return;
        if (in_block_groups == 0)
            block_first_ui = history_count - 16;
        for (int i = 0; i < 5; i++)
            block_words[5 * in_block_groups + i] = bits[32 * i +: 32];
        in_block_groups++;
        if (in_block_groups == GROUPS) begin
            logic [31:0] copy [];
            copy = new[WORDS];
            foreach (copy[i])
                copy[i] = block_words[i];
            seen_blocks.push_back(copy);
            seen_headers.push_back(copy[0]);
            in_block_groups = 0;
            if (written.exists(copy[0]))
                check_lane_phase(written[copy[0]]);
        end
    endtask

    // Every lane of the pins is kept for a block and some UIs around it, so that the bit
    // phase of each data lane can be measured against the frame lane.
    localparam int HISTORY = 2048;

    bit lane_history [10][HISTORY];
    bit frame_history [HISTORY];
    int history_count = 0;
    int block_first_ui = 0;
    int phase_checks = 0;

    function automatic int lane_phase(input int lane, input logic [31:0] words []);
        for (int shift = -3; shift <= 3; shift++) begin
            bit same = 1'b1;
            for (int g = 0; g < GROUPS - 1 && same; g++) begin
                logic [159:0] bits;
                for (int i = 0; i < 5; i++)
                    bits[32 * i +: 32] = words[5 * g + i];
                for (int k = 0; k < 16; k++)
                    if (lane_history[lane][(block_first_ui + 16 * g + k + shift) % HISTORY]
                        != bits[40 * (k / 4) + 4 * lane + (k % 4)]) begin
                        same = 1'b0;
                        break;
                    end
            end
            if (same)
                return shift;
        end
        return 99;
    endfunction

    // Each data lane must carry its bits in the UIs that the frame lane gives them. A lane
    // whose gearbox started its words on another edge shows up here as a shifted lane.
    task automatic check_lane_phase(input logic [31:0] words []);
        phase_checks++;
        for (int lane = 0; lane < 10; lane++) begin
            int shift;
            shift = lane_phase(lane, words);
            if (shift == 99)
                fail($sformatf("lane phase: lane %0d matches the block at no phase", lane));
            else if (shift != 0)
                fail($sformatf("lane phase: lane %0d is %0d UI late against the frame lane", lane, shift));
        end
    endtask

    // Every data lane of an IDLE group carries the training pattern. A group that spans a
    // clock stop was cut by the reset. The groups before a lock are checked from the history
    // once the boundary is known, so the first group after each start is checked too.
    int      restart_ui = 0;            // first UI after the last clock stop
    int      training_checked = -1;     // last UI of the last group checked
    int      training_groups = 0;
    int      first_groups = 0;          // groups checked that start in the first 16 UI after a start
    realtime last_ui_time = -1.0;

    task automatic check_training(input int last_ui);
        logic [15:0] symbol;
        if (last_ui - 15 < restart_ui || last_ui <= training_checked || last_ui - 15 < history_count - HISTORY)
            return;
        training_checked = last_ui;
        for (int k = 0; k < 16; k++)
            symbol[k] = frame_history[(last_ui - 15 + k) % HISTORY];
        if (symbol != IDLE)
            return;
        training_groups++;
        if (last_ui - 15 - restart_ui < 16)
            first_groups++;
        for (int lane = 0; lane < 10; lane++) begin
            logic [15:0] word;
            for (int k = 0; k < 16; k++)
                word[k] = lane_history[lane][(last_ui - 15 + k) % HISTORY];
            if (word != TRAINING)
                fail($sformatf("training pattern: lane %0d sends %h in an IDLE group", lane, word));
        end
    endtask

    task automatic check_training_back();
        int first_ui;
        first_ui = restart_ui > history_count - HISTORY ? restart_ui : history_count - HISTORY;
        for (int last_ui = history_count - 1 - 16 * ((history_count - 1 - first_ui) / 16);
             last_ui < history_count; last_ui += 16)
            check_training(last_ui);
    endtask

    function automatic logic [159:0] group_bits();
        logic [159:0] bits;
        for (int lane = 0; lane < 10; lane++)
            for (int k = 0; k < 16; k++)
                bits[40 * (k / 4) + 4 * lane + (k % 4)] = lane_bits[lane][k];
        return bits;
    endfunction

    // A candidate boundary is confirmed by 8 valid symbols 16 UIs apart, and dropped after
    // 4 invalid ones.
    always @(posedge ol_clk or negedge ol_clk) begin
        if (last_ui_time >= 0 && $realtime - last_ui_time > 10.0)
            restart_ui = history_count;
        last_ui_time = $realtime;
        frame_bits = {ol_frame, frame_bits[15:1]};
        for (int lane = 0; lane < 10; lane++) begin
            lane_bits[lane] = {ol_data[lane], lane_bits[lane][15:1]};
            lane_history[lane][history_count % HISTORY] = ol_data[lane];
        end
        frame_history[history_count % HISTORY] = ol_frame;
        history_count++;
        if (!monitor_locked) begin
            if (good_run == 0) begin
                if (is_symbol(frame_bits)) begin
                    good_run = 1;
                    ui_in_group = 0;
                end
            end else begin
                ui_in_group++;
                if (ui_in_group == 16) begin
                    ui_in_group = 0;
                    if (!is_symbol(frame_bits))
                        good_run = 0;
                    else if (++good_run == 8) begin
                        monitor_locked = 1'b1;
                        bad_run = 0;
                        check_training_back();
                    end
                end
            end
        end else begin
            ui_in_group++;
            if (ui_in_group == 16) begin
                ui_in_group = 0;
                if (is_symbol(frame_bits))
                    bad_run = 0;
                else if (++bad_run == 4) begin
                    monitor_locked = 1'b0;
                    good_run = 0;
                end
                take_group(frame_bits, group_bits());
            end
        end
    end

    // ---------------------------------------------------------------------------------------
    // CORE WRITERS
    // ---------------------------------------------------------------------------------------

    logic [31:0] committed [$];                 // headers in commit order
    int          next_number = 1;
    int          sequence_next = 0;             // next block in the core's sequence
    bit          complete [int];
    int          commit_next = 0;
    bit          writers_stop = 1'b0;
    bit          gaps = 1'b1;
    logic [31:0] block_id [int];

    typedef enum {IN_ORDER, PAIRS_REVERSED, HEADER_LAST} order_t;

    // Writer p writes one block, one word per cycle with random gaps.
    task automatic write_block(input int p, input int sequence_number, input order_t order);
        logic [31:0] words [];
        int          index [$];
        logic [31:0] id;
        words = new[WORDS];
        id = {16'(next_number), 8'(next_number % 256), 8'h00};
        next_number++;
        words[0] = id;
        for (int j = 0; j < 512; j++)
            words[j + 1] = $urandom;
        words[513] = crc32(words, 513);
        words[514] = 32'd0;
        written[id] = words;
        for (int w = 1; w <= 512; w++)
            index.push_back(w);
        if (order == PAIRS_REVERSED)
            for (int m = 0; m < 256; m++) begin
                index[2 * m] = 2 * m + 2;
                index[2 * m + 1] = 2 * m + 1;
            end
        if (order == HEADER_LAST)
            index.push_back(0);
        else
            index.push_front(0);
        index.push_back(513);
        wait (ob_free[sequence_number % 8] && ob_ready_q);
        foreach (index[i]) begin
            @(negedge core_clk);
            while (gaps && $urandom_range(7) == 0) begin
                if (p == 0) ob_we[0] = 1'b0; else ob_we[1] = 1'b0;
                @(negedge core_clk);
            end
            if (writers_stop)
                break;
            if (p == 0) begin
                ob_we[0] = 1'b1;
                ob_slot0 = 3'(sequence_number % 8);
                ob_word0 = 10'(index[i]);
                ob_wdata0 = words[index[i]];
            end else begin
                ob_we[1] = 1'b1;
                ob_slot1 = 3'(sequence_number % 8);
                ob_word1 = 10'(index[i]);
                ob_wdata1 = words[index[i]];
            end
        end
        @(negedge core_clk);
        if (p == 0) ob_we[0] = 1'b0; else ob_we[1] = 1'b0;
        if (!writers_stop) begin
            complete[sequence_number] = 1'b1;
            block_id[sequence_number] = id;
        end
    endtask

    // Commits go out in sequence order as blocks complete.
    initial begin : committer
        forever begin
            @(negedge core_clk);
            ob_commit = 1'b0;
            if (complete.exists(commit_next) && ob_ready_q && !writers_stop) begin
                ob_commit = 1'b1;
                committed.push_back(block_id[commit_next]);
                complete.delete(commit_next);
                commit_next++;
            end
        end
    end

    // Writers 0 and 1 take alternate blocks of the sequence, as the two readout lanes do.
    task automatic run_blocks(input int count, input order_t order);
        int first;
        first = sequence_next;
        sequence_next += count;
        fork
            begin
                for (int s = first; s < first + count; s += 2)
                    if (!writers_stop) write_block(0, s, order);
            end
            begin
                for (int s = first + 1; s < first + count; s += 2)
                    if (!writers_stop) write_block(1, s, order);
            end
        join
    endtask

    int sent_base = 0;
    function automatic int tx_cnt_blocks_seen();
        return seen_headers.size() - sent_base;
    endfunction

    task automatic wait_drained(input realtime limit);
        realtime start;
        start = $realtime;
        while ((commit_next != sequence_next || tx_cnt_blocks_seen() != committed.size())
               && $realtime - start < limit)
            #100.0;
        #3000.0;
    endtask

    // ---------------------------------------------------------------------------------------
    // CHECKS
    // ---------------------------------------------------------------------------------------

    // Every complete block on the pins equals what was written for its header.
    task automatic check_seen_blocks(input int from);
        for (int i = from; i < seen_blocks.size(); i++) begin
            logic [31:0] id;
            id = seen_blocks[i][0];
            if (!written.exists(id)) begin
                fail($sformatf("block with unknown header %h on the pins", id));
                continue;
            end
            for (int w = 0; w < WORDS; w++)
                if (seen_blocks[i][w] !== written[id][w]) begin
                    fail($sformatf("block %h word %0d is %h, written %h", id, w, seen_blocks[i][w], written[id][w]));
                    break;
                end
        end
    endtask

    function automatic int position(input logic [31:0] id);
        foreach (seen_headers[i])
            if (seen_headers[i] == id)
                return i;
        return -1;
    endfunction

    task automatic test_stream(input order_t order, input int count);
        int seen_before, committed_before;
        seen_before = seen_blocks.size();
        committed_before = committed.size();
        run_blocks(count, order);
        wait_drained(200000.0);
        check(seen_blocks.size() - seen_before == count,
              $sformatf("%0d blocks on the pins, %0d written", seen_blocks.size() - seen_before, count));
        for (int i = 0; i < count && committed_before + i < committed.size(); i++)
            check(position(committed[committed_before + i]) == seen_before + i,
                  $sformatf("block %0d out of order", i));
        check_seen_blocks(seen_before);
        check(ob_sent == 4'(sequence_next), $sformatf("ob_sent %0d, expected %0d", ob_sent, sequence_next % 16));
        check(ob_free == 8'hFF, "slots not free after draining");
        check(!ob_overrun, "write queue overrun");
    endtask

    // A one-sided reset in the middle of traffic, with the pointers wrapped and blocks waiting.
    // With last_ui at 0 or more, a transmit reset comes once that many bits of the block's
    // last group have left the pins.
    int tx_resets = 0;

    task automatic test_reset(input bit core_side, input int last_ui = -1);
        int seen_before, cut_before;
        logic [31:0] sending;
        logic [3:0] flush_sent;
        int sent_whole;
        bit flush_seen;
        realtime released;
        seen_before = seen_blocks.size();
        cut_before = cut_blocks;
        check(sequence_next > 16, "pointers have not wrapped before the reset test");
        flush_seen = 1'b0;
        gaps = 1'b0;
        fork
            run_blocks(8, IN_ORDER);
            begin
                // Wait until one block is half sent, or in its last group, and another is
                // committed behind it.
                if (last_ui >= 0) begin
                    wait (committed.size() >= tx_cnt_blocks_seen() + 2 && in_block_groups == GROUPS - 1);
                    repeat (last_ui) @(ol_clk);
                end else begin
                    wait (committed.size() >= tx_cnt_blocks_seen() + 2 && in_block_groups > 20);
                end
                sending = block_words[0];
                sent_whole = tx_cnt_blocks_seen();
                if (core_side) begin
                    rst_core = 1'b1;
                end else begin
                    rst_tx_async = 1'b1;
                    tx_resets++;
                    tx_gap = 0.0;
                    fork
                        begin
                            #1.0;
                            pins_quiet = 1'b1;
                        end
                    join_none
                    fork
                        begin
                            wait (ob_flush);
                            flush_seen = 1'b1;
                            flush_sent = ob_sent;
                        end
                        #2000.0;
                    join_any
                end
                writers_stop = 1'b1;
                #300.0;
                if (core_side) begin
                    // First core cycle after the reset ends, a write and a commit are tried.
                    @(negedge core_clk);
                    rst_core = 1'b0;
                    ob_we = 2'b11;
                    ob_slot0 = 3'd0;
                    ob_word0 = 10'd0;
                    ob_wdata0 = 32'hBAD0_0000;
                    ob_commit = 1'b1;
                    @(posedge core_clk);
                    #1.0;
                    check(!ob_ready, "ob_ready high in the first cycle after a core reset");
                    @(negedge core_clk);
                    ob_we = 2'b00;
                    ob_commit = 1'b0;
                end else begin
                    rst_tx_async = 1'b0;
                    released = $realtime;
                    @(negedge rst_tx);
                    $display("rst_tx released %0.1f ns after rst_tx_async, longest tx_clk gap %0.1f ns",
                             $realtime - released, tx_gap);
                    pins_quiet = 1'b0;
                    check(tx_gap > 100.0, $sformatf("tx_clk did not stop in the start sequence, longest gap %0.1f ns", tx_gap));
                    @(negedge core_clk);
                    ob_we = 2'b01;
                    ob_slot0 = 3'd0;
                    ob_word0 = 10'd0;
                    ob_wdata0 = 32'hBAD0_0000;
                    ob_commit = 1'b1;
                    @(posedge core_clk);
                    #1.0;
                    check(!ob_ready, "ob_ready high in the first core cycle after a tx reset");
                    @(negedge core_clk);
                    ob_we = 2'b00;
                    ob_commit = 1'b0;
                end
            end
        join
        wait (ob_ready_q);
        check(ob_sent == 4'd0 && ob_free == 8'hFF, "pointers did not restart at zero");
        #5000.0;
        if (core_side) begin
            check(position(sending) >= 0, "block being sent at the core reset was not finished");
            check(cut_blocks == cut_before, "a block was cut by the core reset");
        end else begin
            check(flush_seen, "no ob_flush pulse after the tx reset");
            check(position(sending) < 0, "block being sent at the tx reset completed");
            // The flush counts as lost every block that ob_sent does not show, so the cut
            // block must not be in it.
            check(flush_seen && flush_sent == 4'(sent_whole),
                  $sformatf("ob_sent %0d at the flush, %0d blocks whole on the pins", flush_sent, sent_whole % 16));
        end
        check_seen_blocks(seen_before);
        // The core restarts its sequence at zero.
        writers_stop = 1'b0;
        gaps = 1'b1;
        sequence_next = 0;
        commit_next = 0;
        complete.delete();
        committed = {};
        sent_base = seen_headers.size();
        test_stream(IN_ORDER, 6);
        check(!written.exists(32'hBAD0_0000) && position(32'hBAD0_0000) < 0, "refused write reached the pins");
    endtask

    // ---------------------------------------------------------------------------------------
    // SEQUENCE
    // ---------------------------------------------------------------------------------------

    initial begin
        logic [31:0] crc_check [];
        crc_check = new[1];
        crc_check[0] = 32'h34333231;
        check(crc32(crc_check, 1) == 32'h9BE3E0A3, "testbench CRC of \"1234\"");

        #200.0;
        rst_tx_async = 1'b0;
        #100.0;
        @(negedge core_clk);
        rst_core = 1'b0;
        wait (ob_ready);
        #2000.0;
        check(monitor_locked, "pins show no IDLE pattern after reset");
        check(idle_groups > 10, "no IDLE groups between blocks");

        test_name = "in order";
        test_stream(IN_ORDER, 10);
        test_name = "pairs reversed";
        test_stream(PAIRS_REVERSED, 6);
        test_name = "header last";
        test_stream(HEADER_LAST, 6);
        test_name = "tx reset";
        test_reset(1'b0);
        test_name = "wrap again";
        test_stream(IN_ORDER, 18);
        test_name = "core reset";
        test_reset(1'b1);
        test_name = "wrap before the last group";
        test_stream(IN_ORDER, 12);
        test_name = "tx reset in the last group";
        test_reset(1'b0, 11);
        check(clears_seen >= 3, "fewer than three flush clears on the transmit side");
        check(starts == 1 + tx_resets, $sformatf("%0d start sequences, expected a restart after power-up and one after each of %0d tx resets",
                                                 starts, tx_resets));
        check(phase_checks >= 50, $sformatf("lane phase checked on %0d blocks only", phase_checks));
        check(training_groups >= 100, $sformatf("training pattern checked in %0d IDLE groups only", training_groups));
        check(first_groups == starts, $sformatf("training pattern checked in the first group after %0d of %0d starts",
                                                first_groups, starts));

        $display("blocks on the pins %0d, cut %0d, bad symbols %0d, tx_cnt_blocks %0d, lane phase checks %0d",
                 seen_blocks.size(), cut_blocks, bad_symbols, tx_cnt_blocks, phase_checks);
        $display("IDLE groups with the training pattern checked %0d, of them first after a start %0d",
                 training_groups, first_groups);
        if (errors == 0)
            $display("PASS tx_tb");
        else
            $display("FAIL tx_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000.0;
        $display("FAIL tx_tb: time-out in %s", test_name);
        $finish;
    end

endmodule
