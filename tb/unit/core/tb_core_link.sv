// Link-down stale rule of core_engine fed by rx_link, wired as in the top level.
`timescale 1ns / 1ps
module tb_core_link;
  import link_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_rx_async = 1'b1;
  always #5 clk = !clk;

  int errors = 0;

  task automatic fail(input string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  // PILOT LINK MODEL
  // One bit per lane and one forwarded clock edge per UI, as the front end
  // sends them, with the clock a little off the nominal rate.
  typedef struct {
    logic [15:0]  symbol;
    logic [159:0] bits;
  } group_t;

  group_t  groups [$];
  realtime ui = 1.0 / 0.6 * (1.0 + 120e-6);
  bit      clock_on = 1'b1;
  logic    pl_clk = 1'b0;
  logic    pl_frame = 1'b0;
  logic [9:0] pl_data = '0;

  initial begin : front_end
    group_t g;
    forever begin
      if (groups.size() != 0) begin
        g = groups.pop_front();
      end else begin
        g.symbol = SYMBOL_IDLE;
        g.bits = '0;
      end
      for (int k = 0; k < 16; k++) begin
        pl_frame = g.symbol[k];
        for (int lane = 0; lane < 10; lane++)
          pl_data[lane] = g.bits[40 * (k / 4) + 4 * lane + (k % 4)];
        #(ui / 2.0);
        if (clock_on)
          pl_clk = !pl_clk;
        #(ui / 2.0);
      end
    end
  end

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

  // A corrupt block has one payload bit flipped after its CRC was formed.
  task automatic send_block(input int num, input int al, input bit first, input bit corrupt,
                            input int idle_after);
    logic [31:0] words [];
    group_t      g;
    words = new[260];
    words[0] = {16'(num), 8'(al), 7'd0, first};
    for (int t = 0; t < 256; t++)
      words[t + 1] = $urandom;
    words[257] = crc32(words, 257);
    words[258] = 32'd0;
    words[259] = 32'd0;
    if (corrupt)
      words[130] ^= 32'h0001_0000;
    for (int n = 0; n < 52; n++) begin
      g.symbol = (n == 0) ? SYMBOL_SOB : SYMBOL_DATA;
      g.bits = {words[5 * n + 4], words[5 * n + 3], words[5 * n + 2], words[5 * n + 1], words[5 * n]};
      groups.push_back(g);
    end
    g.symbol = SYMBOL_IDLE;
    g.bits = '0;
    repeat (idle_after) groups.push_back(g);
  endtask

  task automatic wait_sent();
    wait (groups.size() == 0);
    #(40 * ui);
  endtask

  // RECEIVER AND CORE
  logic [3:0]  bf_count;
  logic [2:0]  bf_head;
  logic [2:0]  bf_hdr_slot;
  logic [31:0] bf_hdr_word;
  logic        bf_rd_en;
  logic [2:0]  bf_rd_slot;
  logic [6:0]  bf_rd_pair;
  logic [63:0] bf_rd_data;
  logic        bf_release;
  logic        bf_ready;
  logic        bf_flush_pending;
  logic        bf_core_idle;
  logic        link_up;
  logic        link_aligned;
  logic [31:0] rx_cnt_good, rx_cnt_crc, rx_cnt_frame, rx_cnt_drop, rx_cnt_relock;

  rx_link u_rx (
    .pl_clk, .pl_frame, .pl_data,
    .rst_rx_async, .rx_clk (), .rst_rx (),
    .core_clk (clk), .rst_core (rst),
    .bf_count, .bf_head, .bf_hdr_slot, .bf_hdr_word, .bf_rd_en, .bf_rd_slot, .bf_rd_pair,
    .bf_rd_data, .bf_release, .bf_ready, .bf_flush_pending, .bf_core_idle,
    .link_up, .link_aligned,
    .rx_cnt_good, .rx_cnt_crc, .rx_cnt_frame, .rx_cnt_drop, .rx_cnt_relock, .rx_cnt_locked ()
  );

  logic [7:0]  ob_free;
  logic        ob_commit;
  logic [3:0]  ob_sent;
  logic        st_valid [2];
  logic [7:0]  st_tone [2];
  logic        sel_valid [2];
  logic [2:0]  sel_set [2];
  logic        report_start;
  logic        rd_desc_valid [2];
  logic        rd_desc_ready [2];
  logic        rd_desc_noest [2];
  logic        rd_state_valid [2];
  logic        state_ready [2];
  logic        rd_block_done [2];
  logic [31:0] cnt_opened, cnt_committed, cnt_old, cnt_duplicate, cnt_stale;

  core_engine u_core (
    .clk, .rst,
    .bf_count, .bf_head, .bf_hdr_slot, .bf_hdr_word, .bf_rd_en, .bf_rd_slot, .bf_rd_pair,
    .bf_rd_data, .bf_release, .bf_ready, .bf_flush_pending, .bf_core_idle,
    .link_aligned,
    .ob_free, .ob_commit, .ob_sent, .ob_ready (1'b1), .ob_flush (1'b0),
    .st_start_0 (), .st_al_0 (), .st_valid_0 (st_valid[0]), .st_tone_0 (st_tone[0]),
    .st_y_0 (), .st_h_0 (), .sel_valid_0 (sel_valid[0]), .sel_set_0 (sel_set[0]),
    .st_set_0 (), .clear_busy_0 (1'b0),
    .st_start_1 (), .st_al_1 (), .st_valid_1 (st_valid[1]), .st_tone_1 (st_tone[1]),
    .st_y_1 (), .st_h_1 (), .sel_valid_1 (sel_valid[1]), .sel_set_1 (sel_set[1]),
    .st_set_1 (), .clear_busy_1 (1'b0),
    .st_t_snr (), .st_t_ds (), .free_valid (), .free_set (),
    .report_start, .report_slot (), .report_num (), .report_set (),
    .rd_desc_valid_0 (rd_desc_valid[0]), .rd_desc_ready_0 (rd_desc_ready[0]),
    .rd_desc_al_0 (), .rd_desc_num_0 (), .rd_desc_stale_0 (),
    .rd_desc_noest_0 (rd_desc_noest[0]), .rd_desc_set_0 (), .rd_desc_calset_0 (),
    .rd_desc_slot_0 (), .rd_state_valid_0 (rd_state_valid[0]),
    .rd_state_ready_0 (state_ready[0]), .rd_state_0 (), .rd_block_done_0 (rd_block_done[0]),
    .rd_hold_0 (),
    .rd_desc_valid_1 (rd_desc_valid[1]), .rd_desc_ready_1 (rd_desc_ready[1]),
    .rd_desc_al_1 (), .rd_desc_num_1 (), .rd_desc_stale_1 (),
    .rd_desc_noest_1 (rd_desc_noest[1]), .rd_desc_set_1 (), .rd_desc_calset_1 (),
    .rd_desc_slot_1 (), .rd_state_valid_1 (rd_state_valid[1]),
    .rd_state_ready_1 (state_ready[1]), .rd_state_1 (), .rd_block_done_1 (rd_block_done[1]),
    .rd_hold_1 (),
    .cal_in_use (), .cal_active (1'b0),
    .cfg_doppler_class (16'h1B1B), .cfg_rho ({4{18'd60000}}), .cfg_g ({13{18'd70000}}),
    .cfg_t_snr (11'd0), .cfg_t_ds (33'd0), .cfg_window_us (16'd600), .cfg_valid (1'b1),
    .ing_valid (), .ing_num (), .ro_valid (), .ro_num (),
    .cnt_opened, .cnt_committed, .cnt_old, .cnt_duplicate, .cnt_stale,
    .cnt_sent (), .cnt_lost (), .cnt_deadline (), .deadline_miss ()
  );

  // STATISTICS STAND-IN
  logic [19:0] sel_pipe [2];

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      sel_pipe[0] <= '0;
      sel_pipe[1] <= '0;
    end else begin
      for (int p = 0; p < 2; p++)
        sel_pipe[p] <= {sel_pipe[p][18:0], st_valid[p] && st_tone[p] == 8'd255};
    end
  end

  assign sel_valid[0] = sel_pipe[0][19];
  assign sel_valid[1] = sel_pipe[1][19];
  assign sel_set[0]   = 3'd1;
  assign sel_set[1]   = 3'd2;

  // READOUT STAND-IN
  // One descriptor per lane at a time, its 256 states, and the block done
  // 12 cycles after the last state.
  int lane_states [2];
  int lane_busy [2];
  int lane_timer [2];
  int report_timer;

  assign rd_desc_ready[0] = lane_busy[0] == 0;
  assign rd_desc_ready[1] = lane_busy[1] == 0 && report_timer == 0;
  assign state_ready[0]   = lane_busy[0] == 1 && lane_states[0] < 256;
  assign state_ready[1]   = lane_busy[1] == 1 && lane_states[1] < 256;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int p = 0; p < 2; p++) begin
        lane_states[p] = 0;
        lane_busy[p] = 0;
        lane_timer[p] = 0;
        rd_block_done[p] <= 1'b0;
      end
      report_timer = 0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        rd_block_done[p] <= 1'b0;
        if (rd_desc_valid[p] && rd_desc_ready[p]) begin
          lane_busy[p] = 1;
          lane_states[p] = rd_desc_noest[p] ? 256 : 0;
        end
        if (rd_state_valid[p] && state_ready[p])
          lane_states[p]++;
        if (lane_timer[p] > 0) begin
          lane_timer[p]--;
          if (lane_timer[p] == 0) begin
            rd_block_done[p] <= 1'b1;
            lane_busy[p] = 0;
          end
        end else if (lane_busy[p] == 1 && lane_states[p] >= 256) begin
          lane_timer[p] = 12;
          lane_busy[p] = 2;
        end
      end
      if (report_timer > 0) begin
        report_timer--;
        if (report_timer == 0)
          rd_block_done[1] <= 1'b1;
      end
      if (report_start)
        report_timer = 270;
    end
  end

  // OUTPUT BUFFER STAND-IN
  int ob_commits;
  int ob_queue [$];
  int ob_timer;

  always @(posedge clk) begin
    if (rst) begin
      ob_queue.delete();
      ob_commits = 0;
      ob_timer = 0;
      ob_free = 8'hFF;
      ob_sent <= '0;
    end else begin
      if (ob_commit) begin
        ob_free[ob_commits % 8] = 1'b0;
        ob_queue.push_back(ob_commits % 8);
        ob_commits++;
      end
      if (ob_timer > 0) begin
        ob_timer--;
        if (ob_timer == 0) begin
          ob_free[ob_queue.pop_front()] = 1'b1;
          ob_sent <= ob_sent + 1'b1;
        end
      end else if (ob_queue.size() > 0) begin
        ob_timer = 275;
      end
    end
  end

  // MONITORS
  int  link_declarations;
  bit  link_up_fell;
  bit  aligned_fell;

  always @(posedge clk) begin
    if (!rst && u_core.dispatch == u_core.D_LINK)
      link_declarations++;
    if (!rst && !link_up)
      link_up_fell = 1'b1;
    if (!rst && !link_aligned)
      aligned_fell = 1'b1;
  end

  task automatic wait_link(input realtime limit);
    realtime start;
    start = $realtime;
    while (!link_up && $realtime - start < limit)
      @(posedge clk);
    if (!link_up)
      fail("pilot link not up");
  endtask

  // SCENARIOS
  localparam int K = 3;
  int committed_before;
  int dup_before;

  initial begin
    #200;
    @(negedge clk);
    rst = 1'b0;
    rst_rx_async = 1'b0;
    wait_link(20000.0);

    // crc_error_next_block: ALs 0 to K-1 are each read out while the link
    // idles for 300 groups. AL K fails its CRC and AL K+1 follows in the
    // next group, then ALs K+2 to K+7 back to back. Only AL K may go stale,
    // and only by the skip rule.
    $display("sounding 10: CRC error on AL %0d, AL %0d in the next group", K, K + 1);
    for (int al = 0; al < K; al++)
      send_block(10, al, al == 0, 1'b0, 300);
    link_up_fell = 1'b0;
    aligned_fell = 1'b0;
    send_block(10, K, 1'b0, 1'b1, 0);
    for (int al = K + 1; al < K + 8; al++)
      send_block(10, al, 1'b0, 1'b0, al == K + 7 ? 20 : 0);
    wait_sent();
    #30000.0;
    if (rx_cnt_crc != 1 || !link_up_fell)
      fail($sformatf("the CRC error was not seen: RX_CRC_ERR %0d, link_up fell %0d", rx_cnt_crc,
                     link_up_fell));
    if (aligned_fell)
      fail("link_aligned fell on a CRC error");
    if (link_declarations != 0 || cnt_committed != K + 7 || cnt_stale != 1 ||
        cnt_duplicate != 0) begin
      fail("a block after the CRC error was lost");
      $display("FAIL crc_error_next_block: %0d link-down declarations, %0d committed (expected %0d), %0d stale (expected 1), %0d duplicate",
               link_declarations, cnt_committed, K + 7, cnt_stale, cnt_duplicate);
    end else begin
      $display("PASS crc_error_next_block: ALs %0d to %0d committed, AL %0d stale, no link-down declaration",
               K + 1, K + 7, K);
    end

    // clock_stop_waiting: the pilot clock stops while the readout waits at
    // AL K+8 with nothing in flight. The link-down rule must declare that AL
    // stale, so its block is late when it comes after the relock.
    $display("sounding 10: pilot clock stop while the readout waits at AL %0d", K + 8);
    committed_before = int'(cnt_committed);
    dup_before = int'(cnt_duplicate);
    clock_on = 1'b0;
    #(1200 * ui);
    if (link_aligned)
      fail("link_aligned high without a pilot clock");
    clock_on = 1'b1;
    wait_link(100000.0);
    send_block(10, K + 8, 1'b0, 1'b0, 20);
    wait_sent();
    #5000.0;
    if (link_declarations == 0 || int'(cnt_duplicate) != dup_before + 1 ||
        int'(cnt_committed) != committed_before) begin
      fail("the link-down rule did not act on a clock stop");
      $display("FAIL clock_stop_waiting: %0d link-down declarations, AL %0d block %0s",
               link_declarations, K + 8,
               int'(cnt_committed) != committed_before ? "committed" : "not discarded");
    end else begin
      $display("PASS clock_stop_waiting: %0d ALs declared stale by the link-down rule, the late block discarded",
               link_declarations);
    end

    if (errors == 0)
      $display("PASS tb_core_link");
    else
      $display("FAIL tb_core_link: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_core_link: time-out");
    $finish;
  end

endmodule
