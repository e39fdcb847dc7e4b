// Four-state check of core_engine with blocks taken from the first cycle the core allows after reset.
`timescale 1ns / 1ps
module tb_core_x_traffic;
  logic clk = 1'b0;
  logic rst = 1'b0;
  always #5 clk = !clk;

  // DUT PORTS
  logic [3:0]  bf_count;
  logic [2:0]  bf_head;
  logic [2:0]  bf_hdr_slot;
  logic [31:0] bf_hdr_word;
  logic        bf_rd_en;
  logic [2:0]  bf_rd_slot;
  logic [6:0]  bf_rd_pair;
  logic [63:0] bf_rd_data;
  logic        bf_release;
  logic        bf_core_idle;
  logic [7:0]  ob_free;
  logic        ob_commit;
  logic [3:0]  ob_sent;
  logic        st_start [2];
  logic        st_valid [2];
  logic [7:0]  st_tone [2];
  logic [7:0]  st_al [2];
  logic        sel_valid [2];
  logic [2:0]  sel_set [2];
  logic        free_valid;
  logic        report_start;
  logic [2:0]  report_slot;
  logic        rd_desc_valid [2];
  logic        rd_desc_ready [2];
  logic [7:0]  rd_desc_al [2];
  logic        rd_desc_stale [2];
  logic        rd_desc_noest [2];
  logic [2:0]  rd_desc_set [2];
  logic [2:0]  rd_desc_slot [2];
  logic        rd_state_valid [2];
  logic        state_ready [2];
  logic        rd_block_done [2];
  logic        rd_hold [2];
  logic [1:0]  cal_in_use;
  logic        ing_valid, ro_valid, deadline_miss;
  logic [15:0] ing_num;
  logic [31:0] cnt_opened, cnt_committed, cnt_old, cnt_duplicate, cnt_stale;
  logic [31:0] cnt_sent, cnt_lost, cnt_deadline;

  core_engine u_dut (
    .clk, .rst,
    .bf_count, .bf_head, .bf_hdr_slot, .bf_hdr_word, .bf_rd_en, .bf_rd_slot, .bf_rd_pair,
    .bf_rd_data, .bf_release, .bf_ready (1'b1), .bf_flush_pending (1'b0), .bf_core_idle,
    .link_aligned (1'b1),
    .ob_free, .ob_commit, .ob_sent, .ob_ready (1'b1), .ob_flush (1'b0),
    .st_start_0 (st_start[0]), .st_al_0 (st_al[0]), .st_valid_0 (st_valid[0]),
    .st_tone_0 (st_tone[0]), .st_y_0 (), .st_h_0 (),
    .sel_valid_0 (sel_valid[0]), .sel_set_0 (sel_set[0]), .st_set_0 (), .clear_busy_0 (1'b0),
    .st_start_1 (st_start[1]), .st_al_1 (st_al[1]), .st_valid_1 (st_valid[1]),
    .st_tone_1 (st_tone[1]), .st_y_1 (), .st_h_1 (),
    .sel_valid_1 (sel_valid[1]), .sel_set_1 (sel_set[1]), .st_set_1 (), .clear_busy_1 (1'b0),
    .st_t_snr (), .st_t_ds (), .free_valid, .free_set (),
    .report_start, .report_slot, .report_num (), .report_set (),
    .rd_desc_valid_0 (rd_desc_valid[0]), .rd_desc_ready_0 (rd_desc_ready[0]),
    .rd_desc_al_0 (rd_desc_al[0]), .rd_desc_num_0 (), .rd_desc_stale_0 (rd_desc_stale[0]),
    .rd_desc_noest_0 (rd_desc_noest[0]), .rd_desc_set_0 (rd_desc_set[0]), .rd_desc_calset_0 (),
    .rd_desc_slot_0 (rd_desc_slot[0]), .rd_state_valid_0 (rd_state_valid[0]),
    .rd_state_ready_0 (state_ready[0]), .rd_state_0 (), .rd_block_done_0 (rd_block_done[0]),
    .rd_hold_0 (rd_hold[0]),
    .rd_desc_valid_1 (rd_desc_valid[1]), .rd_desc_ready_1 (rd_desc_ready[1]),
    .rd_desc_al_1 (rd_desc_al[1]), .rd_desc_num_1 (), .rd_desc_stale_1 (rd_desc_stale[1]),
    .rd_desc_noest_1 (rd_desc_noest[1]), .rd_desc_set_1 (rd_desc_set[1]), .rd_desc_calset_1 (),
    .rd_desc_slot_1 (rd_desc_slot[1]), .rd_state_valid_1 (rd_state_valid[1]),
    .rd_state_ready_1 (state_ready[1]), .rd_state_1 (), .rd_block_done_1 (rd_block_done[1]),
    .rd_hold_1 (rd_hold[1]),
    .cal_in_use, .cal_active (1'b0),
    .cfg_doppler_class (16'h1B1B), .cfg_rho ({4{18'd60000}}), .cfg_g ({13{18'd70000}}),
    .cfg_t_snr (11'd0), .cfg_t_ds (33'd0), .cfg_window_us (16'd600), .cfg_valid (1'b1),
    .ing_valid, .ing_num, .ro_valid, .ro_num (),
    .cnt_opened, .cnt_committed, .cnt_old, .cnt_duplicate, .cnt_stale,
    .cnt_sent, .cnt_lost, .cnt_deadline, .deadline_miss
  );

  // BLOCK FIFO STAND-IN
  logic [31:0] slot_hdr [8];
  logic [63:0] read_delay;
  int          fifo_head = 0;
  int          fifo_count = 0;

  assign bf_count = 4'(fifo_count);
  assign bf_head  = 3'(fifo_head);

  always @(posedge clk) begin
    bf_hdr_word <= slot_hdr[bf_hdr_slot];
    read_delay  <= {bf_rd_slot, bf_rd_pair, 22'd0, bf_rd_pair, 25'h1ABCD};
    bf_rd_data  <= read_delay;
    if (bf_release) begin
      fifo_head  = (fifo_head + 1) % 8;
      fifo_count = fifo_count - 1;
    end
  end

  task push_block(input int num, input int al, input bit first);
    @(negedge clk);
    while (fifo_count == 8) @(negedge clk);
    slot_hdr[(fifo_head + fifo_count) % 8] = {16'(num), 8'(al), 7'd0, first};
    fifo_count = fifo_count + 1;
  endtask

  // STATISTICS STAND-IN
  // The set follows 20 cycles after the last tone.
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
  assign sel_set[0]   = 3'd5;
  assign sel_set[1]   = 3'd2;

  bit ob_written [8];   // slot holds a written block

  // READOUT STAND-IN
  // Each lane takes one descriptor at a time, then its 256 states, and
  // reports the block done 12 cycles after its last state.
  int lane_states [2];
  int lane_busy [2];
  int lane_timer [2];
  int report_timer = 0;

  assign rd_desc_ready[0] = lane_busy[0] == 0;
  assign state_ready[0]   = lane_busy[0] == 1 && lane_states[0] < 256;
  assign state_ready[1]   = lane_busy[1] == 1 && lane_states[1] < 256;
  assign rd_desc_ready[1] = lane_busy[1] == 0 && report_timer == 0;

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
          ob_written[rd_desc_slot[p]] = 1'b1;
        end
        if (rd_state_valid[p] && state_ready[p])
          lane_states[p] = lane_states[p] + 1;
        if (lane_timer[p] > 0) begin
          lane_timer[p] = lane_timer[p] - 1;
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
        report_timer = report_timer - 1;
        if (report_timer == 0)
          rd_block_done[1] <= 1'b1;
      end
      if (report_start) begin
        report_timer = 270;
        ob_written[report_slot] = 1'b1;
      end
    end
  end

  // OUTPUT BUFFER STAND-IN
  int ob_commits = 0;
  int ob_queue [$];
  int ob_timer = 0;
  int ob_slot;

  initial begin
    ob_free = 8'hFF;
    ob_sent = '0;
    for (int s = 0; s < 8; s++)
      ob_written[s] = 1'b0;
  end

  // A core reset flushes the output buffer with it.
  always @(posedge clk) begin
    if (rst) begin
      ob_queue.delete();
      ob_commits = 0;
      ob_timer = 0;
      ob_free = 8'hFF;
      ob_sent <= '0;
      for (int s = 0; s < 8; s++)
        ob_written[s] = 1'b0;
    end
    if (ob_commit) begin
      ob_free[ob_commits % 8] = 1'b0;
      ob_queue.push_back(ob_commits % 8);
      ob_commits = ob_commits + 1;
    end
    if (ob_timer > 0) begin
      ob_timer = ob_timer - 1;
      if (ob_timer == 0) begin
        ob_slot = ob_queue.pop_front();
        ob_written[ob_slot] = 1'b0;
        ob_free[ob_slot] = 1'b1;
        ob_sent <= ob_sent + 1'b1;
      end
    end else if (ob_queue.size() > 0) begin
      ob_timer = 275;
    end
  end

  // UNKNOWN CHECKS
  // Control outputs and the flags of every descriptor, in every cycle after
  // the reset, and the lane's valid bit where the lane samples it.
  logic [63:0] control;
  int          errors = 0;
  int          checks = 0;
  int          descriptors = 0;
  int          waits = 0;

  assign control = {bf_hdr_slot, bf_rd_en, bf_rd_slot, bf_rd_pair, bf_release, bf_core_idle,
                    ob_commit, st_start[0], st_valid[0], st_start[1], st_valid[1],
                    rd_desc_valid[0], rd_state_valid[0], rd_desc_valid[1], rd_state_valid[1],
                    rd_hold[0], rd_hold[1], cal_in_use, ing_valid, ro_valid, deadline_miss,
                    free_valid, report_start};

  always @(negedge clk) begin
    if (!rst) begin
      checks++;
      if (^control === 1'bx ||
          ^{cnt_opened, cnt_committed, cnt_old, cnt_duplicate, cnt_stale, cnt_sent} === 1'bx) begin
        if (errors < 10)
          $display("ERROR %0t: control output unknown: %b", $time, control);
        errors++;
      end
      for (int p = 0; p < 2; p++)
        if (rd_desc_valid[p] && ^{rd_desc_al[p], rd_desc_stale[p], rd_desc_noest[p], rd_desc_set[p],
                                  rd_desc_slot[p]} === 1'bx) begin
          if (errors < 10)
            $display("ERROR %0t: descriptor of lane %0d unknown", $time, p);
          errors++;
        end
      if (u_dut.u_lane_0.issue_state == 2'd2 && u_dut.u_lane_0.head_go &&
          u_dut.lane_state_valid[0] === 1'bx) begin
        $display("ERROR %0t: lane 0 samples an unknown valid bit", $time);
        errors++;
      end
      if (u_dut.u_lane_1.issue_state == 2'd2 && u_dut.u_lane_1.head_go &&
          u_dut.lane_state_valid[1] === 1'bx) begin
        $display("ERROR %0t: lane 1 samples an unknown valid bit", $time);
        errors++;
      end
      if (u_dut.stale_wait)
        waits++;
    end
  end

  always @(posedge clk)
    if (rd_desc_valid[0] && rd_desc_ready[0] || rd_desc_valid[1] && rd_desc_ready[1])
      descriptors++;

  // STIMULUS
  // The first blocks wait in the FIFO through the reset, so the core takes
  // one as soon as it may. Skipped ALs give stale steps between commits.
  initial begin
    #1 rst = 1'b1;
    push_block(5, 0, 1);
    push_block(5, 1, 0);
    push_block(5, 2, 0);
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    push_block(5, 4, 0);
    push_block(5, 5, 0);
    push_block(5, 30, 0);
    push_block(5, 31, 0);
    push_block(5, 33, 0);
    push_block(6, 0, 1);
    push_block(6, 1, 0);
    repeat (4000) @(negedge clk);

    // Core reset in mid-traffic, then a sounding into a table that holds old records
    push_block(7, 0, 1);
    push_block(7, 1, 0);
    push_block(7, 2, 0);
    repeat (400) @(negedge clk);
    rst = 1'b1;
    fifo_count = 0;
    fifo_head = 0;
    push_block(8, 0, 1);
    push_block(8, 2, 0);
    @(negedge clk);
    rst = 1'b0;
    push_block(8, 5, 0);
    push_block(8, 6, 0);
    push_block(8, 29, 0);
    push_block(8, 30, 0);
    push_block(9, 0, 1);
    repeat (20000) @(negedge clk);

    $display("NOTE %0d cycles checked, %0d descriptors, %0d opened, %0d committed, %0d stale, %0d stale waits",
             checks, descriptors, cnt_opened, cnt_committed, cnt_stale, waits);
    if (errors == 0 && descriptors > 50)
      $display("PASS tb_core_x_traffic");
    else
      $display("FAIL tb_core_x_traffic: %0d errors, %0d descriptors, %0d waits", errors, descriptors, waits);
    $finish;
  end
endmodule
