// Testbench of the report path: report writer, readout lane 1's block writer and the transmitter.
`timescale 1ns / 1ps

module tb_report;

    parameter int    LATENCY = 3;
    parameter string VECTORS = "build/report/vectors";

    localparam logic [15:0] IDLE = 16'h00FF;
    localparam logic [15:0] SOB  = 16'h0FFF;
    localparam logic [15:0] DATA = 16'h000F;
    localparam int OUTPUT_WORDS = 515;
    localparam int REPORT_WORDS = 260;
    localparam int REPORTS = 8;

    int    errors = 0;
    string phase_name = "setup";

    task automatic fail(input string what);
        errors++;
        $display("ERROR [%s] %s at %0t", phase_name, what, $time);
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

    // CLOCKS
    logic core_clk = 1'b0;
    logic rst_core = 1'b1;
    logic rst_lane = 1'b1;               // writer, statistics ports and readout lane
    logic rst_tx_async = 1'b1;
    logic pll_eclk = 1'b0;
    logic pll_eclk90 = 1'b0;
    int   busy_percent = 0;
    longint cycle = 0;

    always #5.0 core_clk = ~core_clk;

    realtime eclk_half = 10.0 / 6.0 / 2.0 * (1.0 - 150e-6);

    initial begin : transmit_pll
        forever begin
            #(eclk_half / 2.0);
            pll_eclk90 = pll_eclk;
            #(eclk_half / 2.0);
            pll_eclk = ~pll_eclk;
        end
    end

    // REPORT WRITER AND STATISTICS PORTS
    logic        start = 1'b0;
    logic [2:0]  start_slot = '0;
    logic [15:0] start_num = '0;
    logic [1:0]  start_set = '0;
    logic [1:0]  rp_req, rp_ack, rp_valid;
    logic [3:0]  rp_set;
    logic [13:0] rp_index;
    logic [71:0] rp_data;
    logic [11:0] rp_count;
    logic        rw_valid;
    logic [9:0]  rw_pos;
    logic [31:0] rw_word;
    logic [2:0]  rw_slot;
    int          reads [2];

    report_writer u_writer (
        .clk(core_clk), .rst(rst_lane),
        .start(start), .start_slot(start_slot), .start_num(start_num), .start_set(start_set),
        .rp_req(rp_req), .rp_set(rp_set), .rp_index(rp_index), .rp_ack(rp_ack),
        .rp_valid(rp_valid), .rp_data(rp_data), .rp_count(rp_count),
        .rw_valid(rw_valid), .rw_pos(rw_pos), .rw_word(rw_word), .rw_slot(rw_slot)
    );

    for (genvar p = 0; p < 2; p++) begin : g_port
        report_port #(.LANE(p), .LATENCY(LATENCY)) u_port (
            .clk(core_clk), .rst(rst_lane), .busy_percent(busy_percent),
            .rp_req(rp_req[p]), .rp_set(rp_set[2*p +: 2]), .rp_index(rp_index[7*p +: 7]),
            .rp_ack(rp_ack[p]), .rp_valid(rp_valid[p]), .rp_data(rp_data[36*p +: 36]),
            .rp_count(rp_count[6*p +: 6]), .reads(reads[p])
        );
    end

    // READOUT LANE 1
    logic        lane_done;
    logic        lane_we;
    logic [2:0]  lane_slot;
    logic [9:0]  lane_word;
    logic [31:0] lane_wdata;
    /* verilator lint_off PINCONNECTEMPTY */
    readout_dsp #(.LANE(1)) u_lane (
        .clk(core_clk), .rst(rst_lane),
        .rd_desc_valid(1'b0), .rd_desc_ready(), .rd_desc_al(8'd0), .rd_desc_num(16'd0),
        .rd_desc_stale(1'b0), .rd_desc_noest(1'b0), .rd_desc_set(3'd0), .rd_desc_calset(1'b0),
        .rd_desc_slot(3'd0), .rd_state_valid(1'b0), .rd_state_ready(), .rd_state(36'd0),
        .rd_block_done(lane_done), .cal_rd_en(), .cal_rd_set(), .cal_rd_addr(),
        .cal_rd_data(36'd0),
        .rw_valid(rw_valid), .rw_pos(rw_pos), .rw_word(rw_word), .rw_slot(rw_slot),
        .ob_we(lane_we), .ob_slot(lane_slot), .ob_word(lane_word), .ob_wdata(lane_wdata)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // TRANSMITTER
    logic        writer_we = 1'b0;
    logic [2:0]  writer_slot = '0;
    logic [9:0]  writer_word = '0;
    logic [31:0] writer_data = '0;
    logic [7:0]  ob_free;
    logic        ob_commit = 1'b0;
    logic [3:0]  ob_sent;
    logic        ob_ready, ob_flush, ob_overrun;
    logic        tx_clk, rst_tx;
    logic        ol_clk, ol_frame;
    logic [9:0]  ol_data;
    logic [31:0] tx_cnt_blocks;

    tx_link u_tx (
        .core_clk(core_clk), .rst_core(rst_core), .ob_free(ob_free), .ob_we({lane_we, writer_we}),
        .ob_slot0(writer_slot), .ob_slot1(lane_slot), .ob_word0(writer_word), .ob_word1(lane_word),
        .ob_wdata0(writer_data), .ob_wdata1(lane_wdata), .ob_commit(ob_commit), .ob_sent(ob_sent),
        .ob_ready(ob_ready), .ob_flush(ob_flush), .ob_overrun(ob_overrun),
        .pll_eclk(pll_eclk), .pll_eclk90(pll_eclk90), .rst_tx_async(rst_tx_async),
        .tx_clk(tx_clk), .rst_tx(rst_tx), .ol_clk(ol_clk), .ol_frame(ol_frame), .ol_data(ol_data),
        .tx_cnt_blocks(tx_cnt_blocks)
    );

    // VECTORS
    logic [35:0] entry_file [2 * 3 * 128];
    logic [7:0]  count_file [2 * 3 * 4];
    logic [31:0] report_file [REPORTS * (REPORT_WORDS + 2)];

    task automatic load_vectors();
        $readmemh({VECTORS, "/entries.hex"}, entry_file);
        $readmemh({VECTORS, "/counts.hex"}, count_file);
        $readmemh({VECTORS, "/reports.hex"}, report_file);
        for (int s = 0; s < 3; s++) begin
            for (int row = 0; row < 128; row++) begin
                g_port[0].u_port.entry[s][row] = entry_file[s * 128 + row];
                g_port[1].u_port.entry[s][row] = entry_file[(3 + s) * 128 + row];
            end
            for (int j = 0; j < 4; j++) begin
                g_port[0].u_port.count[s][j] = 6'(count_file[s * 4 + j]);
                g_port[1].u_port.count[s][j] = 6'(count_file[(3 + s) * 4 + j]);
            end
        end
        if ($isunknown(report_file[REPORTS * (REPORT_WORDS + 2) - 1]))
            fail("report vectors incomplete");
    endtask

    // PIN MONITOR
    // Samples every lane on both edges of the forwarded clock, finds the group boundary on
    // the frame lane and assembles blocks of any length from SOB to the next SOB or IDLE.
    logic [31:0] expected [logic [31:0]][];  // by header
    logic [31:0] seen [$][];
    int          seen_groups [$];
    int          bad_symbols = 0;
    bit          locked = 1'b0;
    logic [15:0] frame_bits = '0;
    logic [15:0] lane_bits [10];
    int          ui_in_group = 0;
    int          good_run = 0;
    logic [31:0] current [$];
    int          current_groups = 0;

    function automatic bit is_symbol(input logic [15:0] value);
        return value == IDLE || value == SOB || value == DATA;
    endfunction

    task automatic close_block();
        logic [31:0] copy [];
        if (current_groups == 0)
            return;
        copy = new[current.size()];
        foreach (copy[i])
            copy[i] = current[i];
        seen.push_back(copy);
        seen_groups.push_back(current_groups);
        current = {};
        current_groups = 0;
    endtask

    task automatic take_group(input logic [15:0] symbol);
        logic [159:0] bits;
        if (!is_symbol(symbol)) begin
            bad_symbols++;
            return;
        end
        if (symbol != DATA)
            close_block();
        if (symbol == IDLE || (symbol == DATA && current_groups == 0))
            return;
        for (int lane = 0; lane < 10; lane++)
            for (int k = 0; k < 16; k++)
                bits[40 * (k / 4) + 4 * lane + (k % 4)] = lane_bits[lane][k];
        for (int i = 0; i < 5; i++)
            current.push_back(bits[32 * i +: 32]);
        current_groups++;
    endtask

    always @(posedge ol_clk or negedge ol_clk) begin
        frame_bits = {ol_frame, frame_bits[15:1]};
        for (int lane = 0; lane < 10; lane++)
            lane_bits[lane] = {ol_data[lane], lane_bits[lane][15:1]};
        if (!locked) begin
            if (good_run == 0) begin
                if (is_symbol(frame_bits)) begin
                    good_run = 1;
                    ui_in_group = 0;
                end
            end else if (++ui_in_group == 16) begin
                ui_in_group = 0;
                if (!is_symbol(frame_bits))
                    good_run = 0;
                else if (++good_run == 8)
                    locked = 1'b1;
            end
        end else if (++ui_in_group == 16) begin
            ui_in_group = 0;
            take_group(frame_bits);
        end
    end

    // OUTPUT BLOCK WRITER, PORT 0
    bit          complete [int];
    logic [31:0] block_header [int];
    int          next_id = 1;
    bit          writer_busy = 1'b0;

    task automatic write_output(input int sequence_number);
        logic [31:0] words [];
        logic [31:0] id;
        words = new[OUTPUT_WORDS];
        id = {16'(next_id), 8'(next_id % 256), 8'h00};
        next_id++;
        words[0] = id;
        for (int j = 1; j <= 512; j++)
            words[j] = $urandom;
        words[513] = crc32(words, 513);
        words[514] = 32'd0;
        expected[id] = words;
        for (int w = 0; w <= 513; w++) begin
            @(negedge core_clk);
            while ($urandom_range(5) == 0) begin
                writer_we = 1'b0;
                @(negedge core_clk);
            end
            writer_we = 1'b1;
            writer_slot = 3'(sequence_number % 8);
            writer_word = 10'(w);
            writer_data = words[w];
        end
        @(negedge core_clk);
        writer_we = 1'b0;
        block_header[sequence_number] = id;
        complete[sequence_number] = 1'b1;
    endtask

    // REPORTS
    // Every position of a report is written once: 0 to 256 and the CRC word at 513.
    int     report_sequence = -1;
    int     position_count [1024];
    longint report_started;
    longint first_write;
    int     report_cycles [$];
    int     first_word_cycles [$];
    int     report_index = 0;
    bit     report_busy = 1'b0;

    task automatic start_report(input int sequence_number);
        logic [31:0] words [];
        int          base;
        base = report_index * (REPORT_WORDS + 2);
        words = new[REPORT_WORDS];
        foreach (words[i])
            words[i] = report_file[base + 2 + i];
        expected[words[0]] = words;
        block_header[sequence_number] = words[0];
        foreach (position_count[i])
            position_count[i] = 0;
        @(negedge core_clk);
        start = 1'b1;
        start_slot = 3'(sequence_number % 8);
        start_num = 16'(report_file[base]);
        start_set = 2'(report_file[base + 1]);
        report_sequence = sequence_number;
        report_started = cycle + 1;
        first_write = 0;
        report_busy = 1'b1;
        @(negedge core_clk);
        start = 1'b0;
        report_index++;
    endtask

    // cycle counts core clock edges, so a start set up before edge n is seen in cycle n.
    always @(posedge core_clk) begin
        cycle++;
        if (lane_we) begin
            if (report_sequence < 0)
                fail($sformatf("lane 1 writes word %0d with no report running", lane_word));
            else if (lane_slot != 3'(report_sequence % 8))
                fail($sformatf("report word in slot %0d, expected %0d", lane_slot, report_sequence % 8));
            position_count[lane_word]++;
            if (first_write == 0)
                first_write = cycle;
        end
        if (lane_done) begin
            if (report_sequence < 0) begin
                fail("block done from lane 1 with no report running");
            end else begin
                for (int w = 0; w < 1024; w++)
                    if (position_count[w] != ((w <= 256 || w == 513) ? 1 : 0))
                        fail($sformatf("report position %0d written %0d times", w, position_count[w]));
                report_cycles.push_back(int'(cycle - report_started));
                first_word_cycles.push_back(int'(first_write - report_started));
                complete[report_sequence] = 1'b1;
                report_sequence = -1;
                report_busy = 1'b0;
            end
        end
    end

    // COMMITS
    int commit_next = 0;
    int committed = 0;

    initial begin : committer
        forever begin
            @(negedge core_clk);
            ob_commit = 1'b0;
            if (complete.exists(commit_next) && ob_ready) begin
                ob_commit = 1'b1;
                complete.delete(commit_next);
                commit_next++;
                committed++;
            end
        end
    end

    // SEQUENCE
    // R is a report, O an output block, W a report whose writer is reset halfway and then
    // started again in the same slot.
    int sequence_next = 0;

    task automatic run_sequence(input string plan);
        for (int s = 0; s < plan.len(); s++) begin
            automatic int n = sequence_next;
            sequence_next++;
            wait (ob_free[n % 8] && ob_ready);
            if (plan[s] == "O") begin
                wait (!writer_busy);
                writer_busy = 1'b1;
                fork
                    begin
                        write_output(n);
                        writer_busy = 1'b0;
                    end
                join_none
            end else begin
                wait (!report_busy);
                start_report(n);
                if (plan[s] == "W") begin
                    repeat (60 + $urandom_range(80)) @(posedge core_clk);
                    reset_lane();
                    report_index--;
                    start_report(n);
                end
            end
        end
        wait (!writer_busy && !report_busy);
    endtask

    int plan_base = 0;

    task automatic reset_lane();
        @(negedge core_clk);
        rst_lane = 1'b1;
        report_sequence = -1;
        report_busy = 1'b0;
        repeat (3) @(negedge core_clk);
        rst_lane = 1'b0;
    endtask

    task automatic check_blocks(input int from, input int count);
        if (seen.size() - from != count)
            fail($sformatf("%0d blocks on the pins, %0d sent", seen.size() - from, count));
        for (int i = from; i < seen.size(); i++) begin
            logic [31:0] id;
            id = seen[i][0];
            if (!expected.exists(id)) begin
                fail($sformatf("block with unknown header %h", id));
                continue;
            end
            if (seen[i].size() != expected[id].size()) begin
                fail($sformatf("block %h has %0d groups, expected %0d", id, seen_groups[i],
                               expected[id].size() / 5));
                continue;
            end
            for (int w = 0; w < expected[id].size(); w++)
                if (seen[i][w] !== expected[id][w]) begin
                    fail($sformatf("block %h word %0d is %h, expected %h", id, w, seen[i][w],
                                   expected[id][w]));
                    break;
                end
        end
    endtask

    task automatic run_plan(input string name, input string plan, input int busy);
        int seen_before;
        int reports;
        phase_name = name;
        busy_percent = busy;
        seen_before = seen.size();
        plan_base = commit_next;
        run_sequence(plan);
        wait (commit_next == plan_base + plan.len());
        #40000.0;
        close_block();
        check_blocks(seen_before, plan.len());
        reports = 0;
        for (int s = 0; s < plan.len(); s++)
            reports += int'(plan[s] != "O");
        $display("%s: %0d blocks, %0d of them reports, busy %0d %%", name, plan.len(), reports, busy);
    endtask

    initial begin
        int sent_first;
        load_vectors();
        #200.0;
        rst_tx_async = 1'b0;
        #100.0;
        @(negedge core_clk);
        rst_core = 1'b0;
        rst_lane = 1'b0;
        wait (ob_ready);
        #3000.0;
        if (!locked)
            fail("pins show no IDLE pattern after reset");

        run_plan("free port", "ORROR", 0);
        run_plan("busy port", "RRORO", 35);
        run_plan("writer reset", "OWOR", 20);

        if (report_index != REPORTS)
            fail($sformatf("%0d reports sent, %0d in the vectors", report_index, REPORTS));
        if (bad_symbols != 0)
            fail($sformatf("%0d groups with a bad frame symbol", bad_symbols));
        if (ob_overrun)
            fail("output buffer write queue overrun");
        begin
            int shortest, longest;
            shortest = report_cycles[0];
            longest = report_cycles[0];
            foreach (report_cycles[i]) begin
                shortest = report_cycles[i] < shortest ? report_cycles[i] : shortest;
                longest = report_cycles[i] > longest ? report_cycles[i] : longest;
            end
            $display("latency %0d: %0d blocks on the pins, report start to block done %0d to %0d cycles, %0d entry reads for %0d entries",
                     LATENCY, seen.size(), shortest, longest, reads[0] + reads[1], 256 * report_cycles.size());
            $write("cycles from start to the first word at the buffer port and to block done:");
            foreach (report_cycles[i])
                $write(" %0d/%0d", first_word_cycles[i], report_cycles[i]);
            $display("");
        end
        if (errors == 0)
            $display("PASS tb_report");
        else
            $display("FAIL tb_report: %0d errors", errors);
        $finish;
    end

    initial begin
        #3000000.0;
        $display("FAIL tb_report: time-out in %s", phase_name);
        $finish;
    end

endmodule
