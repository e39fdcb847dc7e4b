// Datapath testbench: update lanes, state memory and readout readers with a stub arbiter.
module tb_core_datapath;
  import core_pkg::*;
  import chbuf_defaults_pkg::*;
  import tb_core_ref_pkg::*;

  logic clk;
  initial clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  int errors;
  int conflict_cycles;

  // PHASE AND STUB ARBITER
  logic phase;
  always_ff @(posedge clk or posedge rst)
    if (rst) phase <= 1'b0;
    else phase <= !phase;

  // LANE SIGNALS
  logic [1:0]  block_push;
  logic [7:0]  block_al [2];
  logic [1:0]  block_bin [2];
  logic [2:0]  block_slot [2];
  logic [1:0]  block_room;
  logic [1:0]  head_valid;
  logic [7:0]  head_al [2];
  logic [1:0]  head_bin [2];
  logic [1:0]  head_running;
  logic [1:0]  head_go;
  logic [17:0] head_rho [2];
  logic [17:0] head_g [2];
  logic [1:0]  head_sv;
  logic [1:0]  lane_bf_en;
  logic [2:0]  lane_bf_slot [2];
  logic [6:0]  lane_bf_pair [2];
  logic [1:0]  fetch_done;
  logic [2:0]  fetch_done_slot [2];
  logic [1:0]  fetching;
  logic [1:0]  lane_busy;
  logic [1:0]  issue_allowed;
  logic [1:0]  st_start, st_valid, sel_valid;
  logic [7:0]  st_al [2];
  logic [7:0]  st_tone [2];
  logic [31:0] st_y [2];
  logic [35:0] st_h [2];
  logic [2:0]  sel_set [2];
  logic [1:0]  commit;
  logic [7:0]  commit_al [2];
  logic [2:0]  commit_set [2];

  // MEMORY SIGNALS
  logic [1:0]  up_en, ro_en, wr_en, ro_valid, collision;
  logic [11:0] up_bank, ro_bank, wr_bank;
  logic [17:0] up_row, ro_row, wr_row;
  logic [71:0] up_data, ro_data, wr_data;

  // READER SIGNALS
  logic [1:0]  hand_valid, hand_ready;
  logic [7:0]  hand_al [2];
  logic [1:0]  hand_noest;
  logic [1:0]  desc_valid, desc_ready;
  logic [7:0]  desc_al [2];
  logic [1:0]  reading;
  logic [7:0]  reading_al [2];
  logic [1:0]  state_valid, state_ready;
  logic [35:0] state_data [2];
  logic [1:0]  read_finished;

  // BLOCK FIFO STUB
  logic [63:0] fifo_mem [8][128];
  logic [63:0] bf_d1, bf_d2;
  logic        bf_en;
  logic [2:0]  bf_slot;
  logic [6:0]  bf_pair;

  assign bf_en   = lane_bf_en[0] || lane_bf_en[1];
  assign bf_slot = lane_bf_en[1] ? lane_bf_slot[1] : lane_bf_slot[0];
  assign bf_pair = lane_bf_en[1] ? lane_bf_pair[1] : lane_bf_pair[0];

  always_ff @(posedge clk) begin
    bf_d1 <= fifo_mem[bf_slot][bf_pair];
    bf_d2 <= bf_d1;
    if (lane_bf_en[0] && lane_bf_en[1]) begin
      $display("ERROR both lanes read the block FIFO in one cycle");
      errors++;
    end
  end

  // DEVICES UNDER TEST
  for (genvar p = 0; p < 2; p++) begin : g_lane
    logic conflict_q;

    always_ff @(posedge clk)
      conflict_q <= reading[p] && reading_al[p][6:1] == head_al[p][6:1];

    assign issue_allowed[p] = !conflict_q || phase;

    always_ff @(posedge clk)
      if (conflict_q && up_en[p])
        conflict_cycles++;

    core_update_lane u_lane (
      .clk, .rst,
      .block_push (block_push[p]), .block_al (block_al[p]), .block_bin (block_bin[p]),
      .block_slot (block_slot[p]), .block_room (block_room[p]),
      .head_valid (head_valid[p]), .head_al (head_al[p]), .head_bin (head_bin[p]),
      .head_go (head_go[p]), .head_rho (head_rho[p]), .head_g (head_g[p]), .head_state_valid (head_sv[p]),
      .fetch_turn (phase == 1'(p)),
      .bf_rd_en (lane_bf_en[p]), .bf_rd_slot (lane_bf_slot[p]), .bf_rd_pair (lane_bf_pair[p]),
      .bf_rd_data (bf_d2),
      .fetch_done (fetch_done[p]), .fetch_done_slot (fetch_done_slot[p]),
      .busy (lane_busy[p]),
      .issue_allowed (issue_allowed[p]),
      .rd_en (up_en[p]), .rd_bank (up_bank[p*6 +: 6]), .rd_row (up_row[p*9 +: 9]),
      .rd_data (up_data[p*36 +: 36]),
      .wr_en (wr_en[p]), .wr_bank (wr_bank[p*6 +: 6]), .wr_row (wr_row[p*9 +: 9]),
      .wr_data (wr_data[p*36 +: 36]),
      .st_start (st_start[p]), .st_al (st_al[p]), .st_valid (st_valid[p]), .st_tone (st_tone[p]),
      .st_y (st_y[p]), .st_h (st_h[p]),
      .sel_valid (sel_valid[p]), .sel_set (sel_set[p]),
      .commit (commit[p]), .commit_al (commit_al[p]), .commit_set (commit_set[p])
    );

    core_readout_reader u_reader (
      .clk, .rst,
      .hand_valid (hand_valid[p]), .hand_ready (hand_ready[p]), .hand_al (hand_al[p]),
      .hand_num (16'd0), .hand_stale (1'b0), .hand_noest (hand_noest[p]), .hand_set (3'd0),
      .hand_calset (1'b0), .hand_slot (3'd0),
      .rd_desc_valid (desc_valid[p]), .rd_desc_ready (desc_ready[p]), .rd_desc_al (desc_al[p]),
      .rd_desc_num (), .rd_desc_stale (), .rd_desc_noest (), .rd_desc_set (), .rd_desc_calset (),
      .rd_desc_slot (),
      .issue_phase (!phase),
      .reading (reading[p]), .reading_al (reading_al[p]),
      .rd_en (ro_en[p]), .rd_bank (ro_bank[p*6 +: 6]), .rd_row (ro_row[p*9 +: 9]),
      .rd_valid (ro_valid[p]), .rd_data (ro_data[p*36 +: 36]),
      .rd_state_valid (state_valid[p]), .rd_state_ready (state_ready[p]), .rd_state (state_data[p]),
      .read_finished (read_finished[p])
    );
  end

  core_state_mem u_mem (
    .clk, .rst,
    .up_en, .up_bank, .up_row, .up_data,
    .ro_en, .ro_bank, .ro_row, .ro_valid, .ro_data,
    .wr_en, .wr_bank, .wr_row, .wr_data,
    .read_collision (collision)
  );

  // REFERENCE STATE
  int  ref_h [256][256][2];
  bit  ref_valid [256];
  int  pilot [256][256][2];

  function automatic logic [17:0] gain_rho(input int al);
    case (DOPPLER_CLASS_RESET[2*(al % 8) +: 2])
      2'd0: return RHO_RESET_0;
      2'd1: return RHO_RESET_1;
      2'd2: return RHO_RESET_2;
      default: return RHO_RESET_3;
    endcase
  endfunction

  function automatic logic [17:0] gain_g(input int al, input logic [1:0] bin);
    logic [17:0] table_g [3][4];
    logic [1:0]  doppler;
    table_g = '{'{G_RESET_0, G_RESET_0_1, G_RESET_0_2, G_RESET_0_3},
                '{G_RESET_1, G_RESET_1_1, G_RESET_1_2, G_RESET_1_3},
                '{G_RESET_2, G_RESET_2_1, G_RESET_2_2, G_RESET_2_3}};
    doppler = DOPPLER_CLASS_RESET[2*(al % 8) +: 2];
    return doppler == 2'd3 ? G_RESET_3 : table_g[doppler][bin];
  endfunction

  // The bin that goes into the queue with a block. Consecutive blocks of a
  // lane get different bins, and the head parameters take the bin back from
  // the lane, so a bin that does not travel with its block changes h'.
  logic [1:0] block_bin_of [256];
  int         lane_blocks [2];

  function automatic logic [1:0] spread_bin(input int al);
    return block_bin_of[al];
  endfunction

  // HEAD PARAMETERS
  // The interlock is always clear here, the gains follow the reset table.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      head_go[p]  <= head_valid[p];
      head_rho[p] <= gain_rho(int'(head_al[p]));
      head_g[p]   <= gain_g(int'(head_al[p]), head_bin[p]);
      head_sv[p]  <= ref_valid[head_al[p]];
    end
  end

  // STATISTICS STUB AND STREAM CHECK
  int sel_timer [2];
  int tones_checked;
  int states_checked;
  int sel_al [2];
  int st_count [2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      sel_valid[p] <= 1'b0;
      if (sel_timer[p] > 0) begin
        sel_timer[p] <= sel_timer[p] - 1;
        if (sel_timer[p] == 1) begin
          sel_valid[p] <= 1'b1;
          sel_set[p]   <= 3'(sel_al[p] % 8);
        end
      end
      if (st_start[p])
        st_count[p] <= 0;
      if (st_valid[p]) begin
        automatic int al = int'(st_al[p]);
        automatic int t = int'(st_tone[p]);
        automatic int yi = int'($signed(st_y[p][15:0]));
        automatic int yq = int'($signed(st_y[p][31:16]));
        automatic int hi = int'($signed(st_h[p][17:0]));
        automatic int hq = int'($signed(st_h[p][35:18]));
        automatic int ei = time_update(ref_h[al][t][0], pilot[al][t][0], int'(gain_rho(al)),
                                       int'(gain_g(al, spread_bin(al))), ref_valid[al]);
        automatic int eq = time_update(ref_h[al][t][1], pilot[al][t][1], int'(gain_rho(al)),
                                       int'(gain_g(al, spread_bin(al))), ref_valid[al]);
        if (t != st_count[p] || yi != pilot[al][t][0] || yq != pilot[al][t][1] ||
            hi != ei || hq != eq) begin
          $display("ERROR lane %0d AL %0d tone %0d: h' (%0d,%0d) expected (%0d,%0d)",
                   p, al, t, hi, hq, ei, eq);
          errors++;
        end
        st_count[p] <= st_count[p] + 1;
        tones_checked++;
        if (t == 255) begin
          sel_timer[p] <= 20;
          sel_al[p]    <= al;
        end
      end
    end
  end

  // COMMITS
  int commits;
  int new_h [256][256][2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++)
      if (commit[p]) begin
        if (commit_set[p] != 3'(commit_al[p] % 8)) begin
          $display("ERROR lane %0d commit of AL %0d carries set %0d", p, commit_al[p], commit_set[p]);
          errors++;
        end
        for (int t = 0; t < 256; t++)
          for (int c = 0; c < 2; c++)
            ref_h[commit_al[p]][t][c] <= time_update(ref_h[commit_al[p]][t][c], pilot[commit_al[p]][t][c],
                                                     int'(gain_rho(int'(commit_al[p]))),
                                                     int'(gain_g(int'(commit_al[p]),
                                                                 spread_bin(int'(commit_al[p])))),
                                                     ref_valid[commit_al[p]]);
        ref_valid[commit_al[p]] <= 1'b1;
        commits++;
      end
  end

  // READOUT STUB AND CHECK
  // States are taken only for an accepted descriptor, in order.
  int read_q [2][$];
  int read_count [2];
  int reads_done [2];

  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      desc_ready[p]  = ($urandom % 4) != 0;
      state_ready[p] = ($urandom % 3) != 0 && read_q[p].size() > 0;
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (state_valid[p] && state_ready[p]) begin
        automatic int al = read_q[p][0];
        automatic int t = read_count[p];
        if (int'($signed(state_data[p][17:0])) != ref_h[al][t][0] ||
            int'($signed(state_data[p][35:18])) != ref_h[al][t][1]) begin
          $display("ERROR reader %0d AL %0d tone %0d: state %h", p, al, t, state_data[p]);
          errors++;
        end
        states_checked++;
        read_count[p] = t + 1;
        if (t == 255) begin
          read_count[p] = 0;
          reads_done[p]++;
          void'(read_q[p].pop_front());
        end
      end
      if (desc_valid[p] && desc_ready[p])
        read_q[p].push_back(int'(desc_al[p]));
    end
    if (collision != 2'b00) begin
      $display("ERROR read collision on one bank");
      errors++;
    end
  end

  // STIMULUS
  int next_slot = 0;
  int al_list [12] = '{0, 1, 2, 3, 40, 41, 100, 101, 130, 131, 226, 227};

  bit slot_busy [8];

  always @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (fetch_done[p])
        slot_busy[fetch_done_slot[p]] = 1'b0;

  task automatic load_block(input int al, input int kind);
    int slot;
    slot = next_slot;
    next_slot = (next_slot + 1) % 8;
    while (slot_busy[slot]) @(negedge clk);
    slot_busy[slot] = 1'b1;
    for (int t = 0; t < 256; t++)
      for (int c = 0; c < 2; c++) begin
        case (kind)
          0: pilot[al][t][c] = int'($signed(16'($urandom)));
          1: pilot[al][t][c] = (t % 2 == 0) ? 32767 : -32768;
          default: pilot[al][t][c] = int'($signed(16'($urandom))) / 64;
        endcase
      end
    for (int m = 0; m < 128; m++)
      fifo_mem[slot][m] = {16'(pilot[al][2*m+1][1]), 16'(pilot[al][2*m+1][0]),
                           16'(pilot[al][2*m][1]), 16'(pilot[al][2*m][0])};
    @(negedge clk);
    while (!block_room[al % 2]) @(negedge clk);
    block_push[al % 2] = 1'b1;
    block_al[al % 2]   = 8'(al);
    block_bin_of[al]   = 2'(lane_blocks[al % 2] % 4);
    lane_blocks[al % 2]++;
    block_bin[al % 2]  = spread_bin(al);
    block_slot[al % 2] = 3'(slot);
    @(negedge clk);
    block_push[al % 2] = 1'b0;
  endtask

  task automatic read_al_states(input int al);
    @(negedge clk);
    while (!hand_ready[al % 2]) @(negedge clk);
    hand_valid[al % 2] = 1'b1;
    hand_al[al % 2]    = 8'(al);
    hand_noest[al % 2] = !ref_valid[al];
    @(negedge clk);
    hand_valid[al % 2] = 1'b0;
  endtask

  task automatic wait_commits(input int n);
    int guard;
    guard = 0;
    while (commits < n && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (commits < n) begin
      $display("ERROR only %0d of %0d commits", commits, n);
      errors++;
    end
  endtask

  task automatic wait_reads(input int p);
    int guard;
    guard = 0;
    @(posedge clk);
    while ((reading[p] || desc_valid[p] || read_q[p].size() > 0) && guard < 40000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 40000) begin
      $display("ERROR reader %0d did not finish", p);
      errors++;
    end
  endtask

  initial begin
    errors    = 0;
    commits   = 0;
    conflict_cycles = 0;
    tones_checked  = 0;
    states_checked = 0;
    block_push  = '0;
    hand_valid = '0;
    for (int k = 0; k < 256; k++) begin
      ref_valid[k] = 1'b0;
      for (int t = 0; t < 256; t++) begin
        ref_h[k][t][0] = 0;
        ref_h[k][t][1] = 0;
      end
    end
    for (int p = 0; p < 2; p++) begin
      sel_timer[p]  = 0;
      read_count[p] = 0;
      reads_done[p] = 0;
      block_al[p]     = '0;
      block_bin[p]    = '0;
      lane_blocks[p]  = 0;
      block_slot[p]   = '0;
      hand_al[p]     = '0;
      hand_noest[p]  = 1'b0;
    end
    repeat (4) @(posedge clk);
    rst = 1'b0;

    // First blocks, no valid state. The ALs reach every quadrant of both halves.
    foreach (al_list[i])
      load_block(al_list[i], i % 3 == 2 ? 2 : 0);
    wait_commits(12);

    // Filter updates, with AL 130 updated while AL 2 is read from the same bank
    load_block(1, 1);
    read_al_states(2);
    load_block(130, 1);
    load_block(0, 2);
    load_block(3, 0);
    wait_reads(0);
    load_block(2, 0);
    load_block(131, 2);
    wait_commits(18);

    // Back-to-back blocks on one lane in banks of different quadrants
    load_block(100, 1);
    load_block(40, 0);
    load_block(226, 2);
    load_block(0, 1);
    load_block(41, 0);
    load_block(227, 1);
    load_block(101, 2);
    wait_commits(25);

    // Back-to-back readout across quadrants
    foreach (al_list[i])
      read_al_states(al_list[i]);
    wait_reads(0);
    wait_reads(1);

    if (conflict_cycles < 100) begin
      $display("ERROR update and readout shared a bank for only %0d cycles", conflict_cycles);
      errors++;
    end
    if (tones_checked != 25 * 256 || states_checked != 13 * 256 ||
        reads_done[0] + reads_done[1] != 13) begin
      $display("ERROR checked %0d tones and %0d states", tones_checked, states_checked);
      errors++;
    end
    if (errors == 0)
      $display("PASS tb_core_datapath");
    else
      $display("FAIL tb_core_datapath: %0d errors", errors);
    $finish;
  end

endmodule
