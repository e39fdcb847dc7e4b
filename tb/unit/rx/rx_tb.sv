// Self-checking testbench of rx_link, alone and fed by tx_link through the pins.
`timescale 1ns / 1ps

module rx_tb;

    localparam logic [15:0] IDLE = 16'h00FF;
    localparam logic [15:0] SOB  = 16'h0FFF;
    localparam logic [15:0] DATA = 16'h000F;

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

    // CRC-32 OF THE LINK, BYTE BY BYTE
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
    logic rst_rx_async = 1'b1;

    always #5.0 core_clk = ~core_clk;

    logic        pl_clk = 1'b0;
    logic        pl_frame = 1'b0;
    logic [9:0]  pl_data = '0;
    logic        model_clk;
    logic        model_frame;
    logic [9:0]  model_data;
    logic        use_transmitter = 1'b0;

    logic        rx_clk;
    logic        rst_rx;
    logic [3:0]  bf_count;
    logic [2:0]  bf_head;
    logic [2:0]  bf_hdr_slot = 3'd0;
    logic [31:0] bf_hdr_word;
    logic        bf_rd_en = 1'b0;
    logic [2:0]  bf_rd_slot = 3'd0;
    logic [6:0]  bf_rd_pair = 7'd0;
    logic [63:0] bf_rd_data;
    logic        bf_release = 1'b0;
    logic        bf_ready;
    logic        bf_flush_pending;
    logic        bf_core_idle = 1'b1;
    logic        link_up;
    logic        link_aligned;
    logic [31:0] rx_cnt_good, rx_cnt_crc, rx_cnt_frame, rx_cnt_drop, rx_cnt_relock;
    logic        rx_cnt_locked;

    logic        ol_clk, ol_frame;
    logic [9:0]  ol_data;

    assign pl_clk = use_transmitter ? ol_clk : model_clk;
    assign pl_frame = use_transmitter ? ol_frame : model_frame;
    assign pl_data = use_transmitter ? ol_data : model_data;

    rx_link dut (
        .pl_clk(pl_clk), .pl_frame(pl_frame), .pl_data(pl_data),
        .rst_rx_async(rst_rx_async), .rx_clk(rx_clk), .rst_rx(rst_rx),
        .core_clk(core_clk), .rst_core(rst_core),
        .bf_count(bf_count), .bf_head(bf_head), .bf_hdr_slot(bf_hdr_slot), .bf_hdr_word(bf_hdr_word),
        .bf_rd_en(bf_rd_en), .bf_rd_slot(bf_rd_slot), .bf_rd_pair(bf_rd_pair), .bf_rd_data(bf_rd_data),
        .bf_release(bf_release), .bf_ready(bf_ready), .bf_flush_pending(bf_flush_pending),
        .bf_core_idle(bf_core_idle), .link_up(link_up), .link_aligned(link_aligned),
        .rx_cnt_good(rx_cnt_good), .rx_cnt_crc(rx_cnt_crc), .rx_cnt_frame(rx_cnt_frame),
        .rx_cnt_drop(rx_cnt_drop), .rx_cnt_relock(rx_cnt_relock), .rx_cnt_locked(rx_cnt_locked)
    );

    // The free-slot limit is chosen without realign and the flush clear, which is safe only
    // if neither is ever followed by a block start that the FIFO accepts.
    bit start_ruled_out = 1'b0;
    int realigns_seen = 0;
    int clears_seen = 0;

    always @(posedge rx_clk) begin
        if (start_ruled_out)
            check(!(dut.start_block && dut.rx_ready), "block start accepted after realign or flush clear");
        start_ruled_out <= dut.realign || dut.rx_clear;
        if (dut.realign)
            realigns_seen++;
        if (dut.rx_clear)
            clears_seen++;
    end

    // ---------------------------------------------------------------------------------------
    // FRONT END MODEL
    // ---------------------------------------------------------------------------------------

    // One entry per group. Each UI carries one bit per lane and one forwarded clock edge at its
    // centre, jittered, and the UI itself is off the nominal 600 Mb/s.
    typedef struct {
        logic [15:0]  symbol;
        logic [159:0] bits;
    } group_t;

    group_t  groups [$];
    realtime ui = 1.0 / 0.6 * (1.0 + 180e-6);
    realtime jitter = 0.12;
    bit      clock_on = 1'b1;
    int      slips = 0;                 // extra UIs to insert before the next group
    longint  ui_count = 0;

    assign model_clk = clock_edge_level;
    logic clock_edge_level = 1'b0;
    assign model_frame = frame_level;
    assign model_data = data_level;
    logic frame_level = 1'b0;
    logic [9:0] data_level = '0;

    task automatic drive_ui(input logic frame, input logic [9:0] data);
        realtime offset;
        frame_level = frame;
        data_level = data;
        offset = ($urandom_range(2000) / 1000.0 - 1.0) * jitter;
        #(ui / 2.0 + offset);
        if (clock_on)
            clock_edge_level = ~clock_edge_level;
        #(ui / 2.0 - offset);
        ui_count++;
    endtask

    initial begin : front_end
        group_t g;
        forever begin
            if (slips > 0) begin
                slips--;
                drive_ui(1'b0, 10'd0);
                continue;
            end
            if (groups.size() != 0)
                g = groups.pop_front();
            else begin
                g.symbol = IDLE;
                g.bits = '0;
            end
            for (int k = 0; k < 16; k++) begin
                logic [9:0] data;
                for (int lane = 0; lane < 10; lane++)
                    data[lane] = g.bits[40 * (k / 4) + 4 * lane + (k % 4)];
                drive_ui(g.symbol[k], data);
            end
        end
    end

    // ---------------------------------------------------------------------------------------
    // BLOCKS
    // ---------------------------------------------------------------------------------------

    // Every block sent is remembered by its header so that the reader can check what it gets.
    logic [31:0] sent_pilots [logic [31:0]][256];
    int          next_number = 100;

    function automatic logic [31:0] header(input int number, input int al, input bit first);
        return {16'(number), 8'(al), 7'd0, first};
    endfunction

    // Queue a pilot block. corrupt_word >= 0 flips a bit of that word after the CRC, and
    // cut_groups > 0 stops the block after that many groups.
    task automatic send_block(output logic [31:0] id, input int corrupt_word = -1, input int cut_groups = 0,
                              input int idle_after = 4);
        logic [31:0] words [];
        group_t      g;
        words = new[260];
        id = header(next_number, next_number % 256, (next_number % 7) == 0);
        next_number++;
        words[0] = id;
        for (int t = 0; t < 256; t++) begin
            words[t + 1] = $urandom;
            sent_pilots[id][t] = words[t + 1];
        end
        words[257] = crc32(words, 257);
        words[258] = 32'd0;
        words[259] = 32'd0;
        if (corrupt_word >= 0)
            words[corrupt_word] ^= 32'h0001_0000;
        for (int n = 0; n < 52 && (cut_groups == 0 || n < cut_groups); n++) begin
            g.symbol = (n == 0) ? SOB : DATA;
            g.bits = {words[5 * n + 4], words[5 * n + 3], words[5 * n + 2], words[5 * n + 1], words[5 * n]};
            groups.push_back(g);
        end
        for (int n = 0; n < idle_after; n++) begin
            g.symbol = IDLE;
            g.bits = '0;
            groups.push_back(g);
        end
    endtask

    task automatic send_idle(input int count);
        group_t g;
        g.symbol = IDLE;
        g.bits = '0;
        repeat (count) groups.push_back(g);
    endtask

    task automatic wait_sent();
        wait (groups.size() == 0);
        #(20 * ui);
    endtask

    // ---------------------------------------------------------------------------------------
    // CORE-SIDE READER
    // ---------------------------------------------------------------------------------------

    logic [31:0] received [$];
    bit          reader_on = 1'b1;
    bit          reader_busy = 1'b0;
    int          hold_after_pairs = -1;     // stop inside a block after this many pairs
    bit          hold_release = 1'b0;

    // Read data are captured two cycles after each read, as the port defines.
    logic [31:0] read_buffer [256];
    logic        tag_valid [2] = '{1'b0, 1'b0};
    logic [6:0]  tag_pair [2];

    always @(posedge core_clk) begin
        tag_valid[0] <= bf_rd_en;
        tag_pair[0] <= bf_rd_pair;
        tag_valid[1] <= tag_valid[0];
        tag_pair[1] <= tag_pair[0];
        if (tag_valid[1]) begin
            read_buffer[2 * tag_pair[1]] <= bf_rd_data[31:0];
            read_buffer[2 * tag_pair[1] + 1] <= bf_rd_data[63:32];
        end
    end

    // Reads the head block through the header port and the pair port, checks it against
    // what was sent and releases it. The two update lanes share the port, so this reader
    // uses one read per cycle.
    task automatic read_block();
        logic [2:0]  slot;
        logic [31:0] id;
        slot = bf_head;
        reader_busy = 1'b1;
        @(negedge core_clk);
        bf_core_idle = 1'b0;
        bf_hdr_slot = slot;
        for (int t = 0; t < 256; t++)
            read_buffer[t] = 32'hDEAD_0000;
        @(negedge core_clk);
        @(negedge core_clk);
        id = bf_hdr_word;
        for (int m = 0; m < 128; m++) begin
            if (m == hold_after_pairs) begin
                bf_rd_en = 1'b0;
                wait (hold_release);
                @(negedge core_clk);
            end
            bf_rd_en = 1'b1;
            bf_rd_slot = slot;
            bf_rd_pair = 7'(m);
            @(negedge core_clk);
        end
        bf_rd_en = 1'b0;
        repeat (3) @(negedge core_clk);
        if (!sent_pilots.exists(id))
            fail($sformatf("block with unknown header %h", id));
        else begin
            int bad = 0;
            for (int t = 0; t < 256; t++)
                if (read_buffer[t] !== sent_pilots[id][t])
                    bad++;
            if (bad != 0)
                fail($sformatf("block %h has %0d wrong pilots", id, bad));
        end
        received.push_back(id);
        bf_release = 1'b1;
        @(negedge core_clk);
        bf_release = 1'b0;
        bf_core_idle = 1'b1;
        reader_busy = 1'b0;
        @(negedge core_clk);
    endtask

    initial begin : reader
        forever begin
            @(posedge core_clk);
            if (reader_on && bf_ready && !bf_flush_pending && bf_count != 4'd0)
                read_block();
        end
    end

    function automatic bit got(input logic [31:0] id);
        foreach (received[i])
            if (received[i] == id)
                return 1'b1;
        return 1'b0;
    endfunction

    // ---------------------------------------------------------------------------------------
    // TRANSMITTER FOR THE LOOPBACK TEST
    // ---------------------------------------------------------------------------------------

    logic        pll_eclk = 1'b0;
    logic        pll_eclk90 = 1'b0;
    logic        rst_tx_async = 1'b1;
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

    // The transmit PLL runs 250 ppm fast with jittered edges, the 90 degree clock follows it.
    realtime eclk_half = 10.0 / 6.0 / 2.0 * (1.0 - 250e-6);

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

    tx_link #(.OUTPUTS(256)) transmitter (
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

    // Two writers fill consecutive blocks at the same time, one word per cycle each, and
    // commit them in order.
    task automatic write_pair_of_blocks(input int sequence_number, output logic [31:0] ids [2]);
        logic [31:0] words [2][];
        for (int p = 0; p < 2; p++) begin
            words[p] = new[258];
            ids[p] = header(next_number, next_number % 256, 1'b0);
            next_number++;
            words[p][0] = ids[p];
            for (int t = 0; t < 256; t++) begin
                words[p][t + 1] = $urandom;
                sent_pilots[ids[p]][t] = words[p][t + 1];
            end
            words[p][257] = crc32(words[p], 257);
        end
        wait (ob_free[(sequence_number) % 8] && ob_free[(sequence_number + 1) % 8]);
        for (int w = 0; w < 258; w++) begin
            @(negedge core_clk);
            ob_we = 2'b11;
            ob_slot0 = 3'(sequence_number % 8);
            ob_slot1 = 3'((sequence_number + 1) % 8);
            ob_word0 = 10'(w);
            ob_word1 = 10'(w);
            ob_wdata0 = words[0][w];
            ob_wdata1 = words[1][w];
        end
        @(negedge core_clk);
        ob_we = 2'b00;
        ob_commit = 1'b1;
        @(negedge core_clk);
        @(negedge core_clk);
        ob_commit = 1'b0;
        @(negedge core_clk);
    endtask

    // ---------------------------------------------------------------------------------------
    // MONITORS
    // ---------------------------------------------------------------------------------------

    longint rx_cycles = 0;
    always @(posedge rx_clk) rx_cycles <= rx_cycles + 1;

    // Group phase and bit offset each time alignment is declared
    int rotations [$];
    always @(posedge rx_clk) begin
        if (dut.align_state == 2'd1 && dut.good_groups == 4'd7 && dut.group_end
            && dut.symbol_valid && !dut.realign)
            rotations.push_back(int'(dut.offset) + 4 * int'(rx_cycles % 4));
    end

    // ---------------------------------------------------------------------------------------
    // TESTS
    // ---------------------------------------------------------------------------------------

    task automatic wait_link(input realtime limit, output realtime took);
        realtime start;
        start = $realtime;
        fork
            wait (link_up);
            #(limit);
        join_any
        disable fork;
        took = $realtime - start;
    endtask

    task automatic test_rotations();
        logic [31:0] id;
        int          seen [16];
        realtime     took;
        test_name = "rotations";
        for (int r = 0; r < 16; r++) begin
            if (r != 0) begin
                slips = 1;
                send_idle(40);
                wait_sent();
            end
            wait_link(5000.0, took);
            check(link_up, $sformatf("no lock after slip %0d", r));
            send_block(id);
            wait_sent();
            #3000.0;
            check(got(id), $sformatf("block after slip %0d not delivered", r));
        end
        foreach (rotations[i])
            seen[rotations[i]]++;
        for (int r = 0; r < 16; r++)
            check(seen[r] != 0, $sformatf("rotation %0d never locked", r));
        $display("rotations locked: %p", rotations);
    endtask

    task automatic test_blocks();
        logic [31:0] ids [10];
        test_name = "blocks";
        for (int i = 0; i < 10; i++)
            send_block(ids[i], -1, 0, i % 3);
        wait_sent();
        #8000.0;
        for (int i = 0; i < 10; i++)
            check(got(ids[i]), $sformatf("block %0d missing", i));
        check(rx_cnt_crc == 0 && rx_cnt_drop == 0, "error counters moved");
    endtask

    task automatic test_cut();
        logic [31:0] cut, after;
        logic [31:0] frame_before;
        test_name = "cut block";
        frame_before = rx_cnt_frame;
        send_block(cut, -1, 30, 2);
        send_block(after, -1, 0, 2);
        wait_sent();
        #2000.0;
        check(!got(cut), "cut block delivered");
        check(got(after), "block after the cut missing");
        check(rx_cnt_frame == frame_before + 1, $sformatf("frame errors %0d, expected one more", rx_cnt_frame - frame_before));
    endtask

    task automatic test_crc_error();
        logic [31:0] bad, after;
        logic [31:0] crc_before;
        bit          dropped_lock;
        bit          dropped_alignment;
        test_name = "crc error";
        crc_before = rx_cnt_crc;
        send_block(bad, 130);
        fork
            begin
                wait (!link_up);
                dropped_lock = 1'b1;
            end
            begin
                wait (!link_aligned);
                dropped_alignment = 1'b1;
            end
            wait_sent();
        join_any
        wait_sent();
        #500.0;
        disable fork;
        check(dropped_lock, "link_up stayed high across a CRC error");
        check(!dropped_alignment, "link_aligned fell on a CRC error");
        send_block(after);
        wait_sent();
        #2000.0;
        check(!got(bad), "block with CRC error delivered");
        check(got(after), "block after the CRC error missing");
        check(rx_cnt_crc == crc_before + 1, "CRC error not counted once");
        check(link_up, "link_up did not return after a good block");
    endtask

    task automatic test_full_fifo();
        logic [31:0] ids [10];
        logic [31:0] drop_before;
        test_name = "full fifo";
        reader_on = 1'b0;
        wait (!reader_busy);
        drop_before = rx_cnt_drop;
        for (int i = 0; i < 10; i++)
            send_block(ids[i], -1, 0, 1);
        wait_sent();
        #500.0;
        check(bf_count == 4'd8, $sformatf("bf_count %0d with a full FIFO", bf_count));
        check(rx_cnt_drop == drop_before + 2, $sformatf("drops %0d, expected 2", rx_cnt_drop - drop_before));
        reader_on = 1'b1;
        #15000.0;
        for (int i = 0; i < 8; i++)
            check(got(ids[i]), $sformatf("stored block %0d missing", i));
        check(!got(ids[8]) && !got(ids[9]), "dropped block delivered");
        check(bf_count == 4'd0, "FIFO not drained");
    endtask

    task automatic test_relock();
        logic [31:0] early, stopped, late;
        realtime     took;
        logic [31:0] relocks;
        logic [31:0] frames;
        test_name = "clock stop";
        relocks = rx_cnt_relock;
        frames = rx_cnt_frame;
        send_block(early);
        send_block(stopped, -1, 0, 0);
        send_block(late);
        wait (groups.size() < 80);
        // An odd number of missing edges moves the data by one bit against the clock, so the
        // receiver must realign at a new rotation.
        clock_on = 1'b0;
        #(1201 * ui);
        check(!link_up, "link_up high without a clock");
        check(!link_aligned, "link_aligned high without a clock");
        clock_on = 1'b1;
        wait_link(100000.0, took);
        check(link_up, "no relock within 100 us");
        $display("relock took %0.1f ns after the clock returned", took);
        wait_sent();
        send_block(late);
        wait_sent();
        #2000.0;
        check(got(early), "block before the stop missing");
        check(!got(stopped), "block cut by the stop delivered");
        check(got(late), "block after relock missing");
        check(rx_cnt_relock == relocks + 1, "relock not counted");
        check(rx_cnt_frame == frames + 1, $sformatf("%0d frame errors around the stop, expected only the cut block",
                                                    rx_cnt_frame - frames));
    endtask

    task automatic fill_fifo(input int count, output logic [31:0] ids [$]);
        logic [31:0] id;
        reader_on = 1'b0;
        wait (!reader_busy);
        ids = {};
        for (int i = 0; i < count; i++) begin
            send_block(id, -1, 0, 1);
            ids.push_back(id);
        end
        wait_sent();
        #500.0;
    endtask

    task automatic test_rx_reset();
        logic [31:0] ids [$];
        logic [31:0] later, early;
        int          started;
        realtime     took;
        test_name = "rx reset";
        fill_fifo(4, ids);
        check(bf_count == 4'd4, $sformatf("bf_count %0d before the reset", bf_count));
        // The core starts the head block, then the receive domain is reset under it.
        hold_after_pairs = 40;
        hold_release = 1'b0;
        reader_on = 1'b1;
        wait (reader_busy);
        reader_on = 1'b0;
        started = received.size();
        #300.0;
        rst_rx_async = 1'b1;
        #50.0;
        check(bf_flush_pending, "no flush pending after rx reset");
        check(bf_count == 4'd4, "committed blocks vanished before the core was idle");
        #400.0;
        rst_rx_async = 1'b0;
        send_block(early, -1, 0, 0);
        // The held read resumes in the first core cycle after the receive reset ends.
        @(negedge rst_rx);
        hold_release = 1'b1;
        wait (!reader_busy);
        hold_after_pairs = -1;
        check(received.size() == started + 1 && received[started] == ids[0], "started block not finished");
        wait (bf_ready && !bf_flush_pending);
        check(bf_count == 4'd0, $sformatf("bf_count %0d after the flush", bf_count));
        reader_on = 1'b1;
        wait_link(100000.0, took);
        check(link_up, "no relock after the rx reset");
        send_block(later);
        wait_sent();
        #3000.0;
        for (int i = 1; i < 4; i++)
            check(!got(ids[i]), $sformatf("flushed block %0d delivered", i));
        check(!got(early), "block sent across the end of the rx reset delivered");
        check(got(later), "block after the rx reset missing");
        check(rx_cnt_good == 1, $sformatf("good count %0d after the rx reset", rx_cnt_good));
    endtask

    task automatic test_core_reset();
        logic [31:0] ids [$];
        logic [31:0] later, in_reset;
        realtime     took;
        test_name = "core reset";
        fill_fifo(3, ids);
        check(bf_count == 4'd3, $sformatf("bf_count %0d before the reset", bf_count));
        rst_core = 1'b1;
        send_block(in_reset, -1, 0, 0);
        #300.0;
        // First core cycle after the reset ends, the core tries a read and a release.
        @(negedge core_clk);
        rst_core = 1'b0;
        bf_rd_en = 1'b1;
        bf_release = 1'b1;
        @(posedge core_clk);
        #1.0;
        check(!bf_ready && bf_count == 4'd0, "port ready in the first cycle after a core reset");
        @(negedge core_clk);
        bf_rd_en = 1'b0;
        bf_release = 1'b0;
        wait (bf_ready);
        check(bf_count == 4'd0, $sformatf("bf_count %0d after the core reset", bf_count));
        reader_on = 1'b1;
        wait_sent();
        wait_link(100000.0, took);
        check(link_up, "no relock after the core reset");
        send_block(later);
        wait_sent();
        #3000.0;
        foreach (ids[i])
            check(!got(ids[i]), "block from before the core reset delivered");
        check(got(later), "block after the core reset missing");
    endtask

    task automatic test_loopback();
        logic [31:0] ids [2];
        logic [31:0] all [$];
        logic [31:0] good_before;
        realtime     took;
        logic [31:0] crc_before;
        test_name = "loopback";
        rst_tx_async = 1'b0;
        use_transmitter = 1'b1;
        good_before = rx_cnt_good;
        crc_before = rx_cnt_crc;
        #5000.0;
        wait_link(100000.0, took);
        check(link_up, "no lock on the transmitter");
        for (int i = 0; i < 6; i++) begin
            write_pair_of_blocks(2 * i, ids);
            all.push_back(ids[0]);
            all.push_back(ids[1]);
        end
        wait (tx_cnt_blocks == 12);
        #3000.0;
        foreach (all[i])
            check(got(all[i]), $sformatf("loopback block %0d missing", i));
        check(rx_cnt_good == good_before + 12, "loopback good count");
        check(rx_cnt_crc == crc_before, "CRC errors in loopback");
        check(!ob_overrun, "write queue overrun");
    endtask

    // ---------------------------------------------------------------------------------------
    // SEQUENCE
    // ---------------------------------------------------------------------------------------

    initial begin
        logic [31:0] crc_check [];
        realtime     took;
        crc_check = new[1];
        crc_check[0] = 32'h34333231;
        check(crc32(crc_check, 1) == 32'h9BE3E0A3, "testbench CRC of \"1234\"");

        #200.0;
        rst_core = 1'b0;
        rst_rx_async = 1'b0;
        wait_link(20000.0, took);
        check(link_up, "first lock");
        $display("first lock after %0.1f ns", took);

        test_rotations();
        test_blocks();
        test_cut();
        test_crc_error();
        test_full_fifo();
        test_relock();
        test_rx_reset();
        test_core_reset();
        test_loopback();
        check(realigns_seen > 0 && clears_seen > 0, "no realign or no flush clear seen");

        $display("counters: good %0d crc %0d frame %0d drop %0d relock %0d",
                 rx_cnt_good, rx_cnt_crc, rx_cnt_frame, rx_cnt_drop, rx_cnt_relock);
        if (errors == 0)
            $display("PASS rx_tb");
        else
            $display("FAIL rx_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #3000000.0;
        $display("FAIL rx_tb: time-out in %s", test_name);
        $finish;
    end

endmodule
