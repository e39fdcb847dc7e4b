// Unit testbench of core_engine with behavioural stand-ins of its neighbours.
`timescale 1ns / 1ps
module tb_core_engine;
  import chbuf_defaults_pkg::*;
  import tb_core_ref_pkg::*;

  logic clk;
  logic rst;
  initial clk = 1'b0;
  always #5 clk = !clk;

  int errors;

  task automatic fail(input string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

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
  logic        bf_ready;
  logic        bf_flush_pending;
  logic        bf_core_idle;
  logic        link_aligned;

  logic [7:0]  ob_free;
  logic        ob_commit;
  logic [3:0]  ob_sent;
  logic        ob_ready;
  logic        ob_flush;
  logic        tx_running;
  logic        tx_start;

  logic        st_start [2];
  logic [7:0]  st_al [2];
  logic        st_valid [2];
  logic [7:0]  st_tone [2];
  logic [31:0] st_y [2];
  logic [35:0] st_h [2];
  logic [10:0] st_t_snr;
  logic [32:0] st_t_ds;
  logic        sel_valid [2];
  logic [2:0]  sel_set [2];
  logic [1:0]  st_set [2];
  logic        clear_busy;
  logic        free_valid;
  logic [1:0]  free_set;
  logic        report_start;
  logic [2:0]  report_slot;
  logic [15:0] report_num;
  logic [1:0]  report_set;

  logic        rd_desc_valid [2];
  logic        rd_desc_ready [2];
  logic [7:0]  rd_desc_al [2];
  logic [15:0] rd_desc_num [2];
  logic        rd_desc_stale [2];
  logic        rd_desc_noest [2];
  logic [2:0]  rd_desc_set [2];
  logic        rd_desc_calset [2];
  logic [2:0]  rd_desc_slot [2];
  logic        rd_state_valid [2];
  logic        rd_state_ready [2];
  logic [35:0] rd_state [2];
  logic        rd_block_done [2];
  logic        rd_hold [2];

  logic [1:0]  cal_in_use;
  logic        cal_active;
  logic [15:0] cfg_doppler_class;
  logic [71:0] cfg_rho;
  logic [233:0] cfg_g;
  logic [10:0] cfg_t_snr;
  logic [32:0] cfg_t_ds;
  logic [15:0] cfg_window_us;

  logic        ing_valid;
  logic [15:0] ing_num;
  logic        ro_valid;
  logic [15:0] ro_num;
  logic [31:0] cnt_opened, cnt_committed, cnt_old, cnt_duplicate, cnt_stale;
  logic [31:0] cnt_sent, cnt_lost, cnt_deadline;
  logic        deadline_miss;

  core_engine u_dut (
    .clk, .rst,
    .bf_count, .bf_head, .bf_hdr_slot, .bf_hdr_word, .bf_rd_en, .bf_rd_slot, .bf_rd_pair,
    .bf_rd_data, .bf_release, .bf_ready, .bf_flush_pending, .bf_core_idle, .link_aligned,
    .ob_free, .ob_commit, .ob_sent, .ob_ready (tx_running), .ob_flush (tx_start),
    .st_start_0 (st_start[0]), .st_al_0 (st_al[0]), .st_valid_0 (st_valid[0]),
    .st_tone_0 (st_tone[0]), .st_y_0 (st_y[0]), .st_h_0 (st_h[0]),
    .st_start_1 (st_start[1]), .st_al_1 (st_al[1]), .st_valid_1 (st_valid[1]),
    .st_tone_1 (st_tone[1]), .st_y_1 (st_y[1]), .st_h_1 (st_h[1]),
    .st_t_snr, .st_t_ds,
    .sel_valid_0 (sel_valid[0]), .sel_set_0 (sel_set[0]),
    .sel_valid_1 (sel_valid[1]), .sel_set_1 (sel_set[1]),
    .st_set_0 (st_set[0]), .clear_busy_0 (clear_busy), .st_set_1 (st_set[1]),
    .clear_busy_1 (clear_busy), .free_valid, .free_set,
    .report_start, .report_slot, .report_num, .report_set,
    .rd_desc_valid_0 (rd_desc_valid[0]), .rd_desc_ready_0 (rd_desc_ready[0]),
    .rd_desc_al_0 (rd_desc_al[0]), .rd_desc_num_0 (rd_desc_num[0]),
    .rd_desc_stale_0 (rd_desc_stale[0]), .rd_desc_noest_0 (rd_desc_noest[0]),
    .rd_desc_set_0 (rd_desc_set[0]), .rd_desc_calset_0 (rd_desc_calset[0]),
    .rd_desc_slot_0 (rd_desc_slot[0]), .rd_state_valid_0 (rd_state_valid[0]),
    .rd_state_ready_0 (rd_state_ready[0]), .rd_state_0 (rd_state[0]),
    .rd_block_done_0 (rd_block_done[0]), .rd_hold_0 (rd_hold[0]),
    .rd_desc_valid_1 (rd_desc_valid[1]), .rd_desc_ready_1 (rd_desc_ready[1]),
    .rd_desc_al_1 (rd_desc_al[1]), .rd_desc_num_1 (rd_desc_num[1]),
    .rd_desc_stale_1 (rd_desc_stale[1]), .rd_desc_noest_1 (rd_desc_noest[1]),
    .rd_desc_set_1 (rd_desc_set[1]), .rd_desc_calset_1 (rd_desc_calset[1]),
    .rd_desc_slot_1 (rd_desc_slot[1]), .rd_state_valid_1 (rd_state_valid[1]),
    .rd_state_ready_1 (rd_state_ready[1]), .rd_state_1 (rd_state[1]),
    .rd_block_done_1 (rd_block_done[1]), .rd_hold_1 (rd_hold[1]),
    .cal_in_use, .cal_active,
    .cfg_doppler_class, .cfg_rho, .cfg_g, .cfg_t_snr, .cfg_t_ds, .cfg_window_us, .cfg_valid (1'b1),
    .ing_valid, .ing_num, .ro_valid, .ro_num,
    .cnt_opened, .cnt_committed, .cnt_old, .cnt_duplicate, .cnt_stale,
    .cnt_sent, .cnt_lost, .cnt_deadline, .deadline_miss
  );

  // PILOTS
  // Every pilot follows from its sounding, AL and tone, so no block is stored.
  function automatic int pilot(input int num, input int al, input int tone, input int c);
    int x;
    x = (num * 7919 + al * 104729 + tone * 1299709 + c * 15485863) ^ (num << 9);
    x = x ^ (x >>> 13);
    x = x * 1103515245 + 12345;
    if (num % 5 == 4 && tone % 3 == 0)
      return (c == 0) ? 32767 : -32768;
    return int'($signed(x[23:8]));
  endfunction

  function automatic logic [17:0] cfg_gain(input logic [71:0] table_bits, input int al);
    return table_bits[18 * int'(cfg_doppler_class[2*(al % 8) +: 2]) +: 18];
  endfunction

  // g of the AL's class in the spread bin of its stored set
  function automatic logic [17:0] cfg_bin_gain(input int al, input int set_index);
    int doppler;
    int bin;
    doppler = int'(cfg_doppler_class[2*(al % 8) +: 2]);
    bin = set_index % 4;
    if (doppler == 3 || bin == 0)
      return cfg_g[18*doppler +: 18];
    return cfg_g[18 * (3*doppler + 3 + bin) +: 18];
  endfunction

  // BLOCK FIFO STAND-IN
  logic [31:0] slot_hdr [8];
  int          slot_num [8];
  int          slot_al [8];
  bit          slot_live [8];    // stored and neither released nor flushed
  int          fifo_head;
  int          fifo_count;
  logic [63:0] rd_d1;

  assign bf_count = 4'(fifo_count);
  assign bf_head  = 3'(fifo_head);

  always @(posedge clk) begin
    bf_hdr_word <= slot_hdr[bf_hdr_slot];
    rd_d1 <= {16'(pilot(slot_num[bf_rd_slot], slot_al[bf_rd_slot], 2*int'(bf_rd_pair) + 1, 1)),
              16'(pilot(slot_num[bf_rd_slot], slot_al[bf_rd_slot], 2*int'(bf_rd_pair) + 1, 0)),
              16'(pilot(slot_num[bf_rd_slot], slot_al[bf_rd_slot], 2*int'(bf_rd_pair), 1)),
              16'(pilot(slot_num[bf_rd_slot], slot_al[bf_rd_slot], 2*int'(bf_rd_pair), 0))};
    bf_rd_data <= rd_d1;
    if (bf_release) begin
      if (fifo_count == 0 || !bf_ready)
        fail("release of an empty block FIFO or while transfers are refused");
      slot_live[fifo_head] = 1'b0;
      fifo_head  = (fifo_head + 1) % 8;
      fifo_count = fifo_count - 1;
    end
  end

  always @(posedge clk)
    if (bf_rd_en && !slot_live[bf_rd_slot])
      fail($sformatf("pilot read from block FIFO slot %0d after its release or a flush",
                     bf_rd_slot));

  task automatic push_block(input int num, input int al, input bit first);
    int slot;
    @(negedge clk);
    while (fifo_count == 8 || bf_flush_pending) @(negedge clk);
    slot = (fifo_head + fifo_count) % 8;
    slot_hdr[slot] = {16'(num), 8'(al), 7'd0, first};
    slot_num[slot] = num;
    slot_al[slot]  = al;
    slot_live[slot] = 1'b1;
    fifo_count = fifo_count + 1;
  endtask

  task automatic rx_flush();
    int cycles;
    @(negedge clk);
    bf_flush_pending = 1'b1;
    bf_ready = 1'b0;
    cycles = 0;
    @(posedge clk);
    while (!bf_core_idle) begin
      @(posedge clk);
      cycles++;
    end
    @(negedge clk);
    fifo_count = 0;
    fifo_head  = 0;
    for (int s = 0; s < 8; s++)
      slot_live[s] = 1'b0;
    bf_flush_pending = 1'b0;
    bf_ready = 1'b1;
    $display("block FIFO flush acknowledged after %0d cycles", cycles);
  endtask

  // The registered stale condition must still hold when the step is taken.
  int stale_steps = 0;

  always @(posedge clk) begin
    if (!rst && u_dut.stale_step) begin
      stale_steps++;
      if (!u_dut.stale_ready)
        fail($sformatf("stale step for AL %0d without its condition", u_dut.in_al));
    end
  end

  // Nothing may keep bf_core_idle high while a lane holds a block.
  always @(posedge clk)
    if (bf_flush_pending && bf_core_idle &&
        (u_dut.u_lane_0.busy || u_dut.u_lane_1.busy))
      fail("bf_core_idle high while an update lane holds a block");

  // Every block that the dispatcher took must be committed or discarded
  // before bf_core_idle rises.
  int started;
  int discards_seen;

  always @(posedge clk) begin
    if (rst) begin
      started = 0;
      discards_seen = 0;
    end else begin
      started -= int'(u_dut.u_lane_0.commit) + int'(u_dut.u_lane_1.commit);
      started -= int'(cnt_old + cnt_duplicate) - discards_seen;
      discards_seen = int'(cnt_old + cnt_duplicate);
      if (bf_flush_pending && bf_core_idle && started != 0)
        fail($sformatf("bf_core_idle high with %0d started blocks unfinished", started));
      started += int'(u_dut.take);
    end
  end

  // REFERENCE STATE
  int  ref_state [256][256][2];
  bit  ref_valid [256];
  int  ref_set [256];
  bit  committed [int];       // key num * 256 + al
  bit  handed_out [int];      // same key, the readout has taken the AL
  int  commit_count [int];    // per sounding

  // STATISTICS STAND-IN
  int  st_expect [2];
  int  st_block_al [2];
  int  sel_delay [2][$];
  int  sel_value [2][$];
  int  sel_timer [2];

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      sel_valid[p] <= 1'b0;
      if (st_start[p]) begin
        if (st_expect[p] != 0)
          fail($sformatf("lane %0d: st_start inside a block", p));
        if (st_valid[p])
          fail($sformatf("lane %0d: st_start together with st_valid", p));
        st_block_al[p] = int'(st_al[p]);
        if (int'(st_al[p]) % 2 != p)
          fail($sformatf("lane %0d: block of AL %0d", p, st_al[p]));
      end
      if (st_valid[p]) begin
        automatic int al = st_block_al[p];
        automatic int t = int'(st_tone[p]);
        automatic int num = int'(ing_num);
        automatic int rho = int'(cfg_gain(cfg_rho, al));
        automatic int g = int'(cfg_bin_gain(al, ref_set[al]));
        for (int c = 0; c < 2; c++) begin
          automatic int y = int'($signed(st_y[p][16*c +: 16]));
          automatic int h = int'($signed(st_h[p][18*c +: 18]));
          automatic int e = time_update(ref_state[al][t][c], pilot(num, al, t, c), rho, g,
                                        ref_valid[al]);
          if (y != pilot(num, al, t, c) || h != e)
            fail($sformatf("lane %0d AL %0d tone %0d comp %0d: y %0d h' %0d expected %0d",
                           p, al, t, c, y, h, e));
        end
        if (t != st_expect[p])
          fail($sformatf("lane %0d: tone %0d out of order", p, t));
        st_expect[p] = (t + 1) % 256;
        if (t == 255) begin
          sel_delay[p].push_back(1 + int'($urandom % 40));
          sel_value[p].push_back(int'(st_y[p][2:0] ^ 3'(al)));
        end
      end
      if (sel_timer[p] > 0) begin
        sel_timer[p]--;
        if (sel_timer[p] == 0) begin
          sel_valid[p] <= 1'b1;
          sel_set[p]   <= 3'(sel_value[p].pop_front());
        end
      end else if (sel_delay[p].size() > 0) begin
        sel_timer[p] = sel_delay[p].pop_front();
      end
    end
    // The thresholds are latched in the cycle after the open.
    if (ing_valid && !u_dut.open_q[0] && (st_t_snr != cfg_t_snr || st_t_ds != cfg_t_ds))
      fail("thresholds differ from the configuration");
  end

  // COMMIT MONITOR
  // The reference follows each commit that the core makes, and the checks
  // below make sure the commits are the right ones.
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic       c_pulse;
      logic [7:0] c_al;
      logic [2:0] c_set;
      c_pulse = (p == 0) ? u_dut.u_lane_0.commit : u_dut.u_lane_1.commit;
      c_al    = (p == 0) ? u_dut.u_lane_0.commit_al : u_dut.u_lane_1.commit_al;
      c_set   = (p == 0) ? u_dut.u_lane_0.commit_set : u_dut.u_lane_1.commit_set;
      if (c_pulse) begin
        automatic int al = int'(c_al);
        automatic int num = int'(ing_num);
        automatic int rho = int'(cfg_gain(cfg_rho, al));
        automatic int g = int'(cfg_bin_gain(al, ref_set[al]));
        if (committed.exists(num * 256 + al))
          fail($sformatf("AL %0d committed twice in sounding %0d", al, num));
        if (handed_out.exists(num * 256 + al))
          fail($sformatf("AL %0d of sounding %0d committed after its readout began", al, num));
        if (reading_now(al))
          fail($sformatf("AL %0d committed while the readout reads it", al));
        for (int t = 0; t < 256; t++)
          for (int c = 0; c < 2; c++)
            ref_state[al][t][c] = time_update(ref_state[al][t][c], pilot(num, al, t, c), rho, g,
                                              ref_valid[al]);
        ref_valid[al] = 1'b1;
        ref_set[al] = int'(c_set);
        committed[num * 256 + al] = 1'b1;
        if (commit_count.exists(num))
          commit_count[num]++;
        else
          commit_count[num] = 1;
      end
    end
  end

  function automatic bit reading_now(input int al);
    if (al % 2 == 0)
      return u_dut.u_reader_0.reading && int'(u_dut.u_reader_0.reading_al) == al;
    return u_dut.u_reader_1.reading && int'(u_dut.u_reader_1.reading_al) == al;
  endfunction

  // READOUT SNAPSHOTS
  // Taken when the sequencer hands an AL to its reader.
  int  snap_state [2][4][256][2];
  int  snap_num [2][4];
  int  snap_al [2][4];
  bit  snap_stale [2][4];
  bit  snap_noest [2][4];
  int  snap_set [2][4];
  int  snap_wr [2];
  int  snap_rd [2];

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic take;
      logic [7:0] al8;
      take = (p == 0) ? u_dut.u_reader_0.hand_take : u_dut.u_reader_1.hand_take;
      al8  = (p == 0) ? u_dut.u_reader_0.hand_al : u_dut.u_reader_1.hand_al;
      if (take) begin
        automatic int al = int'(al8);
        automatic int e = snap_wr[p] % 4;
        handed_out[int'(ro_num) * 256 + al] = 1'b1;
        if (!u_dut.split && al >= int'(u_dut.in_al))
          fail($sformatf("AL %0d of sounding %0d handed out before it was resolved", al,
                         int'(ro_num)));
        snap_num[p][e]   = int'(ro_num);
        snap_al[p][e]    = al;
        snap_stale[p][e] = !committed.exists(int'(ro_num) * 256 + al);
        snap_noest[p][e] = !ref_valid[al];
        snap_set[p][e]   = ref_set[al];
        for (int t = 0; t < 256; t++)
          for (int c = 0; c < 2; c++)
            snap_state[p][e][t][c] = ref_state[al][t][c];
        snap_wr[p]++;
      end
    end
  end

  // QUALITY REPORT MONITOR
  // Every sounding binds the next report set in rotation when it opens, and its
  // blocks carry that set. The report follows the hand-out of AL 255, nothing is
  // handed out until it is written, and its set is freed once.
  int  report_timer;
  bit  report_pending;           // AL 255 handed out, report not yet written
  int  report_due_num;
  bit  hold_unchecked;           // a transmit flush may have dropped the pending report
  int  reports_started;
  int  set_of_sounding [int];    // set bound by each sounding, by number
  int  set_expected;
  int  sets_bound [$];           // sets of the reports not yet freed
  int  opened_seen;
  int  sweep_cycles;

  always @(posedge clk) begin
    if (rst) begin
      set_expected = 0;
      opened_seen = 0;
      sets_bound.delete();
      report_pending = 1'b0;
      hold_unchecked = 1'b0;
      sweep_cycles = 0;
    end else begin
      if (int'(cnt_opened) != opened_seen) begin
        opened_seen = int'(cnt_opened);
        set_of_sounding[int'(ing_num)] = set_expected;
        set_expected = (set_expected + 1) % 3;
      end
      for (int p = 0; p < 2; p++)
        if (st_start[p] && (!set_of_sounding.exists(int'(ing_num)) ||
                            int'(st_set[p]) != set_of_sounding[int'(ing_num)]))
          fail($sformatf("lane %0d block of %0d carries set %0d", p, ing_num, st_set[p]));
      for (int p = 0; p < 2; p++) begin
        logic take;
        logic [7:0] al8;
        take = (p == 0) ? u_dut.u_reader_0.hand_take : u_dut.u_reader_1.hand_take;
        al8  = (p == 0) ? u_dut.u_reader_0.hand_al : u_dut.u_reader_1.hand_al;
        if (take && report_pending && !hold_unchecked)
          fail($sformatf("AL %0d handed out while the report of %0d is written", al8,
                         report_due_num));
        if (take && al8 == 8'd255) begin
          if (report_pending && !hold_unchecked)
            fail($sformatf("AL 255 of %0d handed out before the report of %0d", ro_num,
                           report_due_num));
          report_pending = 1'b1;
          hold_unchecked = 1'b0;
          report_due_num = int'(ro_num);
          sets_bound.push_back(set_of_sounding.exists(int'(ro_num)) ?
                               set_of_sounding[int'(ro_num)] : -1);
        end
      end
      if (ob_flush)
        hold_unchecked = 1'b1;
      if (free_valid) begin
        if (sets_bound.size() == 0 || int'(free_set) != sets_bound[0])
          fail($sformatf("set %0d freed, the reports hold %p", free_set, sets_bound));
        else
          void'(sets_bound.pop_front());
      end
      if (clear_busy && u_dut.take)
        fail("block taken while the report sets are cleared after a core reset");
      sweep_cycles++;
    end
  end

  // The statistics units clear the three sets for 384 cycles after a core reset.
  assign clear_busy = !rst && sweep_cycles < 384;

  // READOUT STAND-IN
  bit  dsp_stall [2];
  int  dsp_al [2][$];
  int  dsp_entry [2][$];
  int  dsp_states [2][$];
  int  dsp_done_timer [2];
  int  desc_count [int];      // per sounding
  int  last_al [2];
  int  last_num [2];
  int  states_checked;

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      rd_block_done[p] <= 1'b0;
      al_done[p]       <= 1'b0;

      if (rd_desc_valid[p] && rd_desc_ready[p]) begin
        automatic int e = snap_rd[p] % 4;
        automatic int al = int'(rd_desc_al[p]);
        automatic int num = int'(rd_desc_num[p]);
        if (snap_rd[p] == snap_wr[p])
          fail($sformatf("lane %0d: descriptor without an assignment", p));
        if (al != snap_al[p][e] || num != snap_num[p][e])
          fail($sformatf("lane %0d: descriptor %0d/%0d, assigned %0d/%0d", p, num, al,
                         snap_num[p][e], snap_al[p][e]));
        if (rd_desc_stale[p] != snap_stale[p][e] || rd_desc_noest[p] != snap_noest[p][e])
          fail($sformatf("lane %0d AL %0d sounding %0d: stale %0d noest %0d, expected %0d %0d",
                         p, al, num, rd_desc_stale[p], rd_desc_noest[p],
                         snap_stale[p][e], snap_noest[p][e]));
        if (!rd_desc_noest[p] && int'(rd_desc_set[p]) != snap_set[p][e])
          fail($sformatf("lane %0d AL %0d: set %0d, expected %0d", p, al, rd_desc_set[p],
                         snap_set[p][e]));
        if (!cal_set_of.exists(num) || int'(rd_desc_calset[p]) != cal_set_of[num])
          fail($sformatf("lane %0d AL %0d of %0d: calibration set %0d differs from the set active at its open",
                         p, al, num, rd_desc_calset[p]));
        if (al % 2 != p)
          fail($sformatf("lane %0d: descriptor of AL %0d", p, al));
        if (last_al[p] >= 0 && !(al == last_al[p] + 2 && num == last_num[p]) &&
            !(al == p && last_al[p] + 2 >= 256))
          fail($sformatf("lane %0d: AL %0d of %0d follows AL %0d of %0d", p, al, num,
                         last_al[p], last_num[p]));
        if (!ob_free[rd_desc_slot[p]])
          fail($sformatf("lane %0d: slot %0d is not free", p, rd_desc_slot[p]));
        last_al[p]  = al;
        last_num[p] = num;
        if (desc_count.exists(num))
          desc_count[num]++;
        else
          desc_count[num] = 1;
        dsp_al[p].push_back(al);
        dsp_entry[p].push_back(e);
        dsp_states[p].push_back(rd_desc_noest[p] ? 256 : 0);
        tx_write(int'(rd_desc_slot[p]));
        snap_rd[p]++;
      end

      if (rd_state_valid[p] && rd_state_ready[p]) begin
        int k;
        k = -1;
        for (int i = 0; i < dsp_states[p].size(); i++)
          if (k < 0 && dsp_states[p][i] < 256)
            k = i;
        if (k < 0) begin
          fail($sformatf("lane %0d: state without a descriptor", p));
        end else begin
          automatic int t = dsp_states[p][k];
          automatic int e = dsp_entry[p][k];
          for (int c = 0; c < 2; c++)
            if (int'($signed(rd_state[p][18*c +: 18])) != snap_state[p][e][t][c])
              fail($sformatf("lane %0d AL %0d tone %0d: state %0d, expected %0d", p,
                             dsp_al[p][k], t, $signed(rd_state[p][18*c +: 18]),
                             snap_state[p][e][t][c]));
          dsp_states[p][k] = t + 1;
          states_checked++;
        end
      end

      // A held block cannot finish, and hold may only come to a lane that
      // has finished every earlier block.
      if (rd_hold[p] && dsp_al[p].size() > 1)
        fail($sformatf("lane %0d: hold with %0d blocks in the lane", p, dsp_al[p].size()));
      if (dsp_done_timer[p] > 0 && !rd_hold[p]) begin
        dsp_done_timer[p]--;
        if (dsp_done_timer[p] == 0) begin
          rd_block_done[p] <= 1'b1;
          al_done[p]       <= 1'b1;
          void'(dsp_al[p].pop_front());
          void'(dsp_entry[p].pop_front());
          void'(dsp_states[p].pop_front());
        end
      end else if (dsp_states[p].size() > 0 && dsp_states[p][0] == 256) begin
        dsp_done_timer[p] = 12;
      end

    end

    // The report writer stand-in takes lane 1's block writer for 270 cycles,
    // as long as the writer takes with a free statistics port.
    if (report_timer > 0) begin
      report_timer--;
      if (report_timer == 0) begin
        rd_block_done[1] <= 1'b1;
        report_pending = 1'b0;
      end
    end
    if (report_start) begin
      automatic int num = int'(report_num);
      if (dsp_al[1].size() != 0 || dsp_done_timer[1] != 0)
        fail($sformatf("report of %0d started while lane 1 has %0d blocks", num, dsp_al[1].size()));
      if (!report_pending || num != report_due_num)
        fail($sformatf("report of %0d started, AL 255 of %0d handed out", num, report_due_num));
      if (!set_of_sounding.exists(num) || int'(report_set) != set_of_sounding[num])
        fail($sformatf("report of %0d reads set %0d, bound %0d", num, report_set,
                       set_of_sounding.exists(num) ? set_of_sounding[num] : -1));
      if (!ob_free[report_slot])
        fail($sformatf("report of %0d in slot %0d, which is not free", num, report_slot));
      if (report_timer != 0)
        fail("report started while another is written");
      reports_started++;
      tx_write(int'(report_slot));
      report_timer = 270;
    end
  end

  // PACED STAND-IN
  // With dsp_paced set, descriptors and states are taken at the pace of
  // readout_dsp: one descriptor waits behind the current AL, its taps load
  // for 130 cycles, eight states are in place before the AL starts, and the
  // AL then issues 514 words and takes a state on every odd word from 9 to
  // 503. pace_max records the longest AL, start to start.
  bit     dsp_paced;
  bit     pace_cur [2];
  bit     pace_cur_noest [2];
  int     pace_word [2];
  int     pace_cur_states [2];
  int     pace_fifo [2];
  bit     pace_nx [2];
  bit     pace_nx_noest [2];
  int     pace_nx_load [2];
  int     pace_nx_states [2];
  int     pace_cur_al [2];
  int     pace_nx_al [2];
  longint pace_start [2];
  longint pace_cycle;
  int     pace_max [2];
  int     pace_lo;               // ALs measured, from pace_lo to pace_hi
  int     pace_hi;

  always @(posedge clk) begin
    pace_cycle++;
    for (int p = 0; p < 2; p++) begin
      automatic bit in_cur = pace_cur[p] && pace_cur_states[p] < 256;
      automatic bit need = pace_cur[p] && !pace_cur_noest[p] && pace_word[p] % 2 == 1 &&
                           pace_word[p] >= 9 && pace_word[p] <= 503;
      automatic bit can_issue = pace_cur[p] && (!need || pace_fifo[p] > 0);
      automatic bit last = can_issue && pace_word[p] == 513;
      automatic bit nx_ready = pace_nx[p] &&
                               (pace_nx_noest[p] || (pace_nx_load[p] >= 130 && pace_nx_states[p] >= 8));

      if (rd_state_valid[p] && rd_state_ready[p]) begin
        if (in_cur) begin
          pace_cur_states[p]++;
          pace_fifo[p]++;
        end else begin
          if (pace_nx_states[p] >= 8)
            pace_fifo[p]++;
          pace_nx_states[p]++;
        end
      end
      if (can_issue) begin
        if (need)
          pace_fifo[p]--;
        pace_word[p]++;
      end
      if (last)
        pace_cur[p] = 1'b0;
      if (pace_nx[p])
        pace_nx_load[p]++;

      if (nx_ready && !pace_cur[p]) begin
        if (pace_start[p] > 0 && pace_cur_al[p] >= pace_lo && pace_nx_al[p] <= pace_hi &&
            pace_nx_al[p] == pace_cur_al[p] + 2 && int'(pace_cycle - pace_start[p]) > pace_max[p])
          pace_max[p] = int'(pace_cycle - pace_start[p]);
        pace_start[p]      = pace_cycle;
        pace_cur_al[p]     = pace_nx_al[p];
        pace_cur[p]        = 1'b1;
        pace_cur_noest[p]  = pace_nx_noest[p];
        pace_cur_states[p] = pace_nx_noest[p] ? 256 : pace_nx_states[p];
        pace_word[p]       = 0;
        pace_nx[p]         = 1'b0;
      end

      if (rd_desc_valid[p] && rd_desc_ready[p]) begin
        pace_nx[p]        = 1'b1;
        pace_nx_al[p]     = int'(rd_desc_al[p]);
        pace_nx_noest[p]  = rd_desc_noest[p];
        pace_nx_load[p]   = 0;
        pace_nx_states[p] = 0;
      end
    end
  end

  // The reader's state FIFO is made to look full, as 512 states waiting for
  // a stalled interpolator would leave it, so the reader stops before it has
  // read its AL. A stalled stand-in alone holds only one AL per reader, which
  // the FIFO takes whole.
  task automatic reader_full(input int p, input bit full);
    if (p == 0) begin
      if (full) force u_dut.u_reader_0.room = 1'b0;
      else release u_dut.u_reader_0.room;
    end else begin
      if (full) force u_dut.u_reader_1.room = 1'b0;
      else release u_dut.u_reader_1.room;
    end
  endtask

  // Called with the readout idle, since the model runs free otherwise.
  task automatic pace_restart(input int lo, input int hi);
    pace_lo = lo;
    pace_hi = hi;
    for (int p = 0; p < 2; p++) begin
      pace_cur[p] = 1'b0;
      pace_nx[p] = 1'b0;
      pace_fifo[p] = 0;
      pace_start[p] = 0;
      pace_max[p] = 0;
    end
  endtask

  // Ready is decided at the falling edge from the queue as it stands, so a
  // state is only ever taken for an accepted descriptor. In fast mode the
  // stand-in takes every state it is offered.
  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      automatic bit wants_state = 1'b0;
      automatic bit in_cur = pace_cur[p] && pace_cur_states[p] < 256;
      automatic bit in_nx = !in_cur && pace_nx[p] && !pace_nx_noest[p] && pace_nx_states[p] < 256;
      for (int i = 0; i < dsp_states[p].size(); i++)
        if (dsp_states[p][i] < 256)
          wants_state = 1'b1;
      if (dsp_paced) begin
        rd_desc_ready[p]  = !dsp_stall[p] && !pace_nx[p];
        rd_state_ready[p] = !dsp_stall[p] &&
                            ((in_nx && pace_nx_states[p] < 8) || ((in_cur || in_nx) && pace_fifo[p] < 16));
      end else begin
        rd_desc_ready[p]  = !dsp_stall[p] && dsp_al[p].size() < 2 && (dsp_fast || $urandom % 4 != 0);
        rd_state_ready[p] = !dsp_stall[p] && wants_state && (dsp_fast || $urandom % 3 != 0);
      end
    end
  end

  // OUTPUT BUFFER STAND-IN
  bit  tx_written [8];
  bit  tx_done [8];
  int  tx_commits;
  int  tx_queue [$];
  int  tx_timer;
  int  tx_send_cycles;

  task automatic tx_write(input int slot);
    tx_written[slot] = 1'b1;
  endtask

  // The port carries the stand-in's handshake state, which the core registers
  // before it acts. ob_ready and ob_flush are that registered view, so the
  // checks see the cycles in which the core sees them.
  always @(posedge clk) begin
    ob_ready <= tx_running;
    ob_flush <= tx_start;
  end

  always @(posedge clk) begin
    if (ob_commit) begin
      automatic int slot = tx_commits % 8;
      if (!tx_written[slot] || !ob_free[slot])
        fail($sformatf("commit of slot %0d that holds no block", slot));
      ob_free[slot] = 1'b0;
      tx_queue.push_back(slot);
      tx_commits++;
    end
    if (tx_timer > 0) begin
      tx_timer--;
      if (tx_timer == 0) begin
        automatic int slot = tx_queue.pop_front();
        tx_written[slot] = 1'b0;
        ob_free[slot] = 1'b1;
        ob_sent <= ob_sent + 1'b1;
      end
    end else if (tx_queue.size() > 0) begin
      tx_timer = tx_send_cycles;
    end
  end

  task automatic tx_flush(input int cycles = 20);
    @(negedge clk);
    tx_start = 1'b1;
    tx_running = 1'b0;
    @(negedge clk);
    tx_start = 1'b0;
    repeat (20) @(negedge clk);
    tx_queue.delete();
    tx_timer = 0;
    tx_commits = 0;
    for (int s = 0; s < 8; s++) begin
      tx_written[s] = 1'b0;
      ob_free[s] = 1'b1;
    end
    ob_sent = '0;
    repeat (cycles) @(negedge clk);
    tx_running = 1'b1;
  endtask

  // EARLY HAND-OUT WATCH
  // In a flush long enough for the lanes to drain, the AL after the last one
  // handed out goes to its reader with slot 0 while ob_ready is low, its lane
  // is held until ob_ready returns, and it is assigned in that first cycle.
  bit early_watch;
  int early_takes;
  int early_al;
  int early_lane;
  int early_hold_cycles;
  int early_last_al;
  bit early_fired;
  bit early_ready_q;

  // The last AL handed out before the flush is followed at every cycle,
  // because the deep reader hands out its ALs long before the watch starts.
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      automatic bit take = (p == 0) ? u_dut.u_reader_0.hand_take : u_dut.u_reader_1.hand_take;
      automatic int al = (p == 0) ? int'(u_dut.u_reader_0.hand_al) : int'(u_dut.u_reader_1.hand_al);
      if (take && ob_ready)
        early_last_al = al;
    end
  end

  always @(posedge clk) begin
    if (early_watch) begin
      if (!ob_ready && early_takes > 0 && !early_fired) begin
        if (rd_hold[early_lane])
          early_hold_cycles++;
        else
          fail("lane of the early AL not held before ob_ready");
      end
      for (int p = 0; p < 2; p++) begin
        automatic bit take = (p == 0) ? u_dut.u_reader_0.hand_take : u_dut.u_reader_1.hand_take;
        automatic int al = (p == 0) ? int'(u_dut.u_reader_0.hand_al) : int'(u_dut.u_reader_1.hand_al);
        automatic int slot = (p == 0) ? int'(u_dut.u_reader_0.hand_slot) : int'(u_dut.u_reader_1.hand_slot);
        if (take && !ob_ready) begin
          early_takes++;
          early_al = al;
          early_lane = p;
          if (slot != 0)
            fail($sformatf("AL %0d handed out in the flush with slot %0d", al, slot));
          if (al != early_last_al + 1)
            fail($sformatf("AL %0d handed out in the flush after AL %0d", al, early_last_al));
        end
        if (rd_hold[p] && ob_ready)
          fail($sformatf("lane %0d held while ob_ready is high", p));
      end
      if (ob_ready && !early_ready_q && early_takes > 0) begin
        if (!u_dut.ro_fire)
          fail("early AL not assigned in the first cycle of ob_ready");
        early_fired = 1'b1;
      end
      if (ob_commit && early_takes > 0 && !early_fired)
        fail("commit before the early AL was assigned");
    end
    early_ready_q = ob_ready;
  end

  // CALIBRATION SET MONITOR
  // A sounding holds the set that was active in its open cycle until the
  // cycle after the hand-out of its AL 255. An AL block holds its sounding's
  // set from the cycle after its hand-out until the output sequence retires
  // it, in hand-out order and at most one block a cycle, from the cycle after
  // its rd_block_done. cal_in_use must equal what these hold in every cycle.
  // The report has a queue entry too, but it is left out, because every AL
  // behind it is handed out after the report has finished.
  logic   al_done [2];            // rd_block_done of an AL block, not of the report
  bit     swap_at_open;           // cal_active toggles in each open cycle, as a swap would
  int     cal_set_of [int];       // set latched by each sounding, by number
  int     hold_num [$];           // soundings that hold their set
  int     hold_set [$];
  longint hold_end [$];           // last cycle of the hold, -1 until AL 255 is handed out
  int     block_set [$];          // AL blocks not retired, in hand-out order
  int     block_lane [$];
  longint block_done_at [$];      // cycle of rd_block_done, -1 before it
  longint cal_cycle;
  int     cal_mismatches;
  int     hold_alone_cycles;      // a sounding holds its set and no block is out
  int     open_meet [4];          // opens 0 to 3 cycles after the hand-out of AL 255
  longint fire_255_at;

  always @(posedge clk) begin
    cal_cycle++;
    if (rst) begin
      hold_num.delete();
      hold_set.delete();
      hold_end.delete();
      block_set.delete();
      block_lane.delete();
      block_done_at.delete();
      fire_255_at = -100;
    end else begin
      automatic logic [1:0] expected = 2'b00;
      automatic bit waiting_hold = 1'b0;

      // Holds of this cycle
      foreach (hold_set[i])
        expected[hold_set[i]] = 1'b1;
      foreach (block_set[i])
        expected[block_set[i]] = 1'b1;
      if (cal_in_use != expected) begin
        cal_mismatches++;
        fail($sformatf("cal_in_use %b, expected %b from %0d soundings and %0d blocks",
                       cal_in_use, expected, hold_set.size(), block_set.size()));
      end
      foreach (hold_end[i])
        if (hold_end[i] < 0)
          waiting_hold = 1'b1;
      if (waiting_hold && block_set.size() == 0)
        hold_alone_cycles++;

      // Ends of holds
      for (int i = hold_end.size() - 1; i >= 0; i--)
        if (hold_end[i] >= 0 && hold_end[i] <= cal_cycle) begin
          hold_num.delete(i);
          hold_set.delete(i);
          hold_end.delete(i);
        end
      if (block_set.size() > 0 && block_done_at[0] >= 0 && block_done_at[0] < cal_cycle) begin
        block_set.pop_front();
        block_lane.pop_front();
        block_done_at.pop_front();
      end

      // Events of this cycle
      for (int p = 0; p < 2; p++)
        if (al_done[p]) begin
          automatic int k = -1;
          foreach (block_lane[i])
            if (k < 0 && block_lane[i] == p && block_done_at[i] < 0)
              k = i;
          if (k < 0)
            fail($sformatf("lane %0d finished a block that the monitor does not hold", p));
          else
            block_done_at[k] = cal_cycle;
        end
      for (int p = 0; p < 2; p++) begin
        automatic bit take = (p == 0) ? u_dut.u_reader_0.hand_take : u_dut.u_reader_1.hand_take;
        automatic int al = (p == 0) ? int'(u_dut.u_reader_0.hand_al) : int'(u_dut.u_reader_1.hand_al);
        if (take) begin
          automatic int num = int'(ro_num);
          block_set.push_back(cal_set_of.exists(num) ? cal_set_of[num] : 0);
          block_lane.push_back(p);
          block_done_at.push_back(-1);
          if (al == 255) begin
            automatic int k = -1;
            foreach (hold_num[i])
              if (k < 0 && hold_num[i] == num && hold_end[i] < 0)
                k = i;
            if (k < 0)
              fail($sformatf("AL 255 of %0d handed out, no sounding of that number holds a set", num));
            else
              hold_end[k] = cal_cycle + 1;
          end
        end
      end
      if (u_dut.ro_fire && u_dut.ro_last)
        fire_255_at = cal_cycle;
      if (u_dut.open_now) begin
        automatic int num = int'(u_dut.open_num);
        cal_set_of[num] = int'(cal_active);
        hold_num.push_back(num);
        hold_set.push_back(int'(cal_active));
        hold_end.push_back(-1);
        if (cal_cycle - fire_255_at <= 3)
          open_meet[cal_cycle - fire_255_at]++;
      end
    end
  end

  always @(posedge clk)
    if (swap_at_open && !rst && u_dut.open_now)
      cal_active <= !cal_active;

  // SCENARIO HELPERS
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_readout(input int num);
    int guard;
    guard = 0;
    while (!(desc_count.exists(num) && desc_count[num] == 256 &&
             dsp_al[0].size() == 0 && dsp_al[1].size() == 0) && guard < 400000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 400000)
      fail($sformatf("readout of sounding %0d did not finish (%0d descriptors)", num,
                     desc_count.exists(num) ? desc_count[num] : 0));
  endtask

  task automatic expect_commits(input int num, input int n);
    automatic int got = commit_count.exists(num) ? commit_count[num] : 0;
    if (got != n)
      fail($sformatf("sounding %0d: %0d commits, expected %0d", num, got, n));
  endtask

  task automatic expect_committed(input int num, input int al, input bit yes);
    if (committed.exists(num * 256 + al) != yes)
      fail($sformatf("sounding %0d AL %0d: committed %0d, expected %0d", num, al,
                     committed.exists(num * 256 + al), yes));
  endtask

  task automatic wait_reader(input int p, input int al);
    int guard;
    guard = 0;
    while (!((p == 0) ? (u_dut.u_reader_0.reading && int'(u_dut.u_reader_0.reading_al) == al)
                      : (u_dut.u_reader_1.reading && int'(u_dut.u_reader_1.reading_al) == al))
           && guard < 400000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 400000)
      fail($sformatf("reader %0d never reached AL %0d", p, al));
  endtask

  // Counts cycles in which reader 0 and update lane 0 share a bank, and the
  // cycles in which they share it while the lane block reads no state.
  int conflict_cycles;
  int noread_share_cycles;
  always @(posedge clk) begin
    if (u_dut.u_reader_0.reading && u_dut.u_lane_0.running &&
        u_dut.reader_al[0][6:1] == u_dut.lane_head_al[0][6:1]) begin
      conflict_cycles++;
      if (!u_dut.u_lane_0.state_valid_latched)
        noread_share_cycles++;
    end
  end

  // ARBITRATION RULE
  // The reader's turn in cycle t must be !hold(t), where hold(t) needs the
  // reader reading in t-1 on the bank of the lane head of t-1 and the lane
  // reading states in t.
  bit   rule_armed;
  bit   rule_reading [2];
  bit   rule_same_bank [2];

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      automatic bit reading = (p == 0) ? u_dut.u_reader_0.reading : u_dut.u_reader_1.reading;
      automatic bit lane_reads = (p == 0)
          ? (u_dut.u_lane_0.running && u_dut.u_lane_0.state_valid_latched)
          : (u_dut.u_lane_1.running && u_dut.u_lane_1.state_valid_latched);
      automatic bit turn = !(rule_reading[p] && lane_reads && rule_same_bank[p]);
      if (!rst && rule_armed && u_dut.reader_phase[p] != turn)
        fail($sformatf("reader %0d turn %0d, the arbitration rule gives %0d", p,
                       u_dut.reader_phase[p], turn));
      rule_reading[p]   = reading;
      rule_same_bank[p] = u_dut.reader_al[p][6:1] == u_dut.lane_head_al[p][6:1];
    end
    rule_armed = !rst;
  end

  // RATE MONITORS
  bit  dsp_fast;
  int  rate_commits;
  int  rate_first_commit;
  int  rate_last_commit;
  int  rate_max_gap;
  int  rate_last_take;
  longint cycle;

  always @(posedge clk) begin
    cycle++;
    if (ing_num == 16'd117 && ((u_dut.u_lane_0.commit && u_dut.u_lane_0.commit_al < 8'd40) ||
                               (u_dut.u_lane_1.commit && u_dut.u_lane_1.commit_al < 8'd40))) begin
      if (rate_commits == 0)
        rate_first_commit = int'(cycle);
      rate_last_commit = int'(cycle);
      rate_commits++;
    end
    if (ro_num == 16'd117 && u_dut.u_reader_0.hand_take) begin
      if (int'(u_dut.u_reader_0.hand_al) >= 4 && int'(u_dut.u_reader_0.hand_al) < 40 &&
          rate_last_take > 0 &&
          int'(cycle) - rate_last_take > rate_max_gap)
        rate_max_gap = int'(cycle) - rate_last_take;
      rate_last_take = int'(cycle);
    end
  end

  // ARBITER RATES
  // The update lane never waits for a read grant, a reader gives way for at
  // most one block of its lane, and no bank port ever sees two reads in one
  // cycle.
  int deadline_pulses;
  int reader_wait [2];        // cycles refused in a row
  int reader_wait_max;
  int reader_held [2];        // cycles refused in all

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic ready_to_read;
      logic refused;
      ready_to_read = (p == 0)
          ? (u_dut.u_reader_0.reading && !u_dut.u_reader_0.settle && u_dut.u_reader_0.room)
          : (u_dut.u_reader_1.reading && !u_dut.u_reader_1.settle && u_dut.u_reader_1.room);
      refused = ready_to_read && !u_dut.reader_phase[p];
      if (refused && !((p == 0) ? u_dut.u_lane_0.state_valid_latched
                                : u_dut.u_lane_1.state_valid_latched))
        fail($sformatf("reader %0d refused while its lane reads no state", p));
      if (refused) begin
        reader_held[p]++;
        reader_wait[p]++;
        if (reader_wait[p] > reader_wait_max)
          reader_wait_max = reader_wait[p];
        if (reader_wait[p] == 320)
          fail($sformatf("reader %0d refused for 320 cycles in a row", p));
      end else if (ready_to_read) begin
        reader_wait[p] = 0;
      end
    end
    for (int p = 0; p < 2; p++) begin
      logic want;
      logic allowed;
      want    = (p == 0) ? (u_dut.u_lane_0.running && u_dut.u_lane_0.pilot_count != 0 &&
                            u_dut.u_lane_0.state_valid_latched)
                         : (u_dut.u_lane_1.running && u_dut.u_lane_1.pilot_count != 0 &&
                            u_dut.u_lane_1.state_valid_latched);
      allowed = (p == 0) ? u_dut.lane_allowed[0] : u_dut.lane_allowed[1];
      if (want && !allowed)
        fail($sformatf("update lane %0d waited for a read", p));
    end
    if (u_dut.read_collision != 2'b00) begin
      fail("two reads on one bank port in one cycle");
      collisions++;
    end
    if (deadline_miss)
      deadline_pulses++;
  end

  // PIPELINE MODEL ROWS
  // A meeting is a cycle in which reader p could issue a read to the bank of
  // its lane's head AL (the reader reading that bank with room in its FIFO)
  // at the moment named by a row. A row passes when its meeting
  // was reached and no bank port saw two reads meanwhile.
  int  collisions;
  int  settle_meetings [2];   // first cycle of a reader AL, the lane reading that bank
  int  gap_meetings [2];      // cycle after a lane block, the next one on the reader's bank
  int  entry_meetings [2];    // first RUN cycle of a reading block on the reader's bank
  bit  reader_before [2];
  bit  running_before [2];
  bit  lane_ended [2];

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      automatic bit reading = (p == 0) ? u_dut.u_reader_0.reading : u_dut.u_reader_1.reading;
      automatic bit settle = (p == 0) ? u_dut.u_reader_0.settle : u_dut.u_reader_1.settle;
      automatic bit room = (p == 0) ? u_dut.u_reader_0.room : u_dut.u_reader_1.room;
      automatic bit running = (p == 0) ? u_dut.u_lane_0.running : u_dut.u_lane_1.running;
      automatic bit lane_read = (p == 0)
          ? u_dut.u_lane_0.tone_take && u_dut.u_lane_0.state_valid_latched
          : u_dut.u_lane_1.tone_take && u_dut.u_lane_1.state_valid_latched;
      automatic bit last = (p == 0) ? u_dut.u_lane_0.tone_last : u_dut.u_lane_1.tone_last;
      automatic bit pilots = (p == 0) ? u_dut.u_lane_0.pilot_count != 0
                                      : u_dut.u_lane_1.pilot_count != 0;
      automatic bit queued = (p == 0) ? u_dut.u_lane_0.current_valid
                                      : u_dut.u_lane_1.current_valid;
      automatic bit meeting = !rst && reading && room &&
                              u_dut.reader_al[p][6:1] == u_dut.lane_head_al[p][6:1];

      if (meeting && !reader_before[p] && lane_read)
        settle_meetings[p]++;
      if (meeting && !settle && lane_ended[p] && queued && pilots &&
          ref_valid[int'(u_dut.lane_head_al[p])])
        gap_meetings[p]++;
      if (meeting && !settle && running && !running_before[p] && lane_read)
        entry_meetings[p]++;

      reader_before[p]  = reading;
      running_before[p] = running;
      lane_ended[p]     = lane_read && last;
    end
  end

  // Lane p takes ALs p and p + 2 of sounding num + 1 back to back while
  // reader p, held on AL 128 + p (no estimate) and let go 100 cycles into the
  // first block, reads AL 130 + p in the bank of AL p + 2. A block on an idle
  // lane takes its tones at the pace of the pilot fetch, which runs on phase
  // p, so lane 0 meets its reader in the cycle after the block and lane 1 in
  // the first cycle of the next.
  task automatic blocks_in_reader_bank(input int p, input int num);
    while (u_dut.ro_al != 9'(128 + p) || ro_num != 16'(num)) @(posedge clk);
    dsp_stall[p] = 1'b1;
    push_block(num + 1, p, 1);
    push_block(num + 1, p + 2, 0);
    while (!((p == 0) ? u_dut.u_lane_0.running : u_dut.u_lane_1.running)) @(posedge clk);
    wait_cycles(100);
    dsp_stall[p] = 1'b0;
    wait_readout(num);
  endtask

  task automatic row_result(input string row, input int meetings, input int collisions_before);
    if (meetings == 0) begin
      fail($sformatf("%s: the reader and the lane never met in the cycle of the row", row));
      $display("FAIL %s: no meeting", row);
    end else if (collisions != collisions_before) begin
      $display("FAIL %s: meeting cycles %0d, cycles with two reads on one bank port %0d", row,
               meetings, collisions - collisions_before);
    end else begin
      $display("PASS %s: meeting cycles %0d", row, meetings);
    end
  endtask

  // DEADLINE WATCH TIMES
  // Microseconds of the core time base at the take of the last block of
  // AL 255, at its hand-out to the update lane, at the assignment of AL 255
  // to an output slot and at the end of the last transmit flush.
  int take_us;
  int take255_us;
  int hand255_us;
  int assign255_us;
  int flush_end_us;
  bit flush_hold_q;

  always @(posedge clk) begin
    if (!rst && u_dut.take)
      take_us = int'(u_dut.now_us);
    if (!rst && u_dut.dispatch == u_dut.D_DECIDE && u_dut.hdr_al == 8'd255)
      take255_us = take_us;
    if (!rst && u_dut.dispatch == u_dut.D_HAND && u_dut.held_al == 8'd255 &&
        u_dut.lane_room[1])
      hand255_us = int'(u_dut.now_us);
    if (!rst && u_dut.ro_fire && u_dut.ro_last)
      assign255_us = int'(u_dut.now_us);
    if (!rst && flush_hold_q && !u_dut.u_out.flush_hold)
      flush_end_us = int'(u_dut.now_us);
    flush_hold_q = u_dut.u_out.flush_hold;
  end

  task automatic deadline_result(input string row, input int expected, input int count_before,
                                 input bit scenario_ok, input string scenario);
    if (!scenario_ok) begin
      fail($sformatf("%s: the timing of the case was missed, %s", row, scenario));
      $display("FAIL %s: the timing of the case was missed, %s", row, scenario);
    end else if (int'(cnt_deadline) != count_before + expected) begin
      fail($sformatf("%s: CORE_DEADLINE advanced by %0d, expected %0d", row,
                     int'(cnt_deadline) - count_before, expected));
      $display("FAIL %s: CORE_DEADLINE advanced by %0d, expected %0d (%s)", row,
               int'(cnt_deadline) - count_before, expected, scenario);
    end else begin
      $display("PASS %s: CORE_DEADLINE advanced by %0d (%s)", row, expected, scenario);
    end
  endtask

  // LINK-DOWN RACE
  // A block whose count reaches the idle dispatcher in the cycle after the
  // link-down condition was registered, when the dispatcher acts on it.
  int land_meetings;

  always @(posedge clk)
    if (!rst && u_dut.link_stale_q && bf_count != 4'd0 && u_dut.dispatch == u_dut.D_IDLE)
      land_meetings++;

  // Stored at the falling edge of the first cycle of link_stale_q, so the
  // count rises at the edge where the dispatcher decides.
  task automatic land_at_link_decision(input int num, input int al);
    int slot;
    while (!u_dut.link_stale_q) @(negedge clk);
    slot = (fifo_head + fifo_count) % 8;
    slot_hdr[slot] = {16'(num), 8'(al), 7'd0, 1'b0};
    slot_num[slot] = num;
    slot_al[slot]  = al;
    slot_live[slot] = 1'b1;
    fifo_count = fifo_count + 1;
  endtask

  // Stored at the current falling edge, without waiting for one.
  task automatic store_block(input int num, input int al, input bit first);
    int slot;
    if (fifo_count == 8)
      fail("store_block: block FIFO full");
    slot = (fifo_head + fifo_count) % 8;
    slot_hdr[slot] = {16'(num), 8'(al), 7'd0, first};
    slot_num[slot] = num;
    slot_al[slot]  = al;
    slot_live[slot] = 1'b1;
    fifo_count = fifo_count + 1;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    fifo_count = 0;
    fifo_head = 0;
    for (int s = 0; s < 8; s++)
      slot_live[s] = 1'b0;
    for (int p = 0; p < 2; p++) begin
      st_expect[p] = 0;
      sel_delay[p].delete();
      sel_value[p].delete();
      sel_timer[p] = 0;
      snap_wr[p] = 0;
      snap_rd[p] = 0;
      dsp_al[p].delete();
      dsp_entry[p].delete();
      dsp_states[p].delete();
      dsp_done_timer[p] = 0;
      last_al[p] = -1;
    end
    tx_queue.delete();
    tx_timer = 0;
    tx_commits = 0;
    report_timer = 0;
    ob_free = 8'hFF;
    ob_sent = '0;
    for (int s = 0; s < 8; s++)
      tx_written[s] = 1'b0;
    for (int k = 0; k < 256; k++) begin
      ref_valid[k] = 1'b0;
      ref_set[k] = 0;
    end
    @(negedge clk);
    rst = 1'b0;
  endtask

  // SCENARIOS
  int stale_before;
  int lost_before;
  int dup_before;
  int reports_before;
  int row_collisions;
  int row_meetings;
  int held_before [2];
  int row_mismatches;
  int opened_before;
  bit pause_free;
  bit late_ok;
  int alone_before;
  int meet_before [4];
  int deadline_before;
  int flush_start_us;
  int readout_end_us;        // AL 255 leaves a few microseconds later

  initial begin
    errors = 0;
    cycle = 0;
    dsp_fast = 1'b0;
    dsp_paced = 1'b0;
    pace_cycle = 0;
    rate_commits = 0;
    rate_max_gap = 0;
    rate_last_take = 0;
    deadline_pulses = 0;
    reader_wait[0] = 0;
    reader_wait[1] = 0;
    reader_wait_max = 0;
    states_checked = 0;
    conflict_cycles = 0;
    noread_share_cycles = 0;
    collisions = 0;
    rst = 1'b1;
    fifo_head = 0;
    fifo_count = 0;
    bf_ready = 1'b1;
    bf_flush_pending = 1'b0;
    link_aligned = 1'b1;
    ob_free = 8'hFF;
    ob_sent = '0;
    tx_running = 1'b1;
    tx_start = 1'b0;
    tx_commits = 0;
    tx_timer = 0;
    report_timer = 0;
    reports_started = 0;
    tx_send_cycles = 8;
    cal_active = 1'b0;
    cfg_doppler_class = 16'b00_01_10_11_11_10_01_00;
    cfg_rho = {RHO_RESET_3, RHO_RESET_2, RHO_RESET_1, RHO_RESET_0};
    // G_2_1 is moved off G_2, so that every entry differs and a gain from
    // the wrong bin shows in h'.
    cfg_g   = {G_RESET_2_3, G_RESET_2_2, G_RESET_2_1 - 18'd256, G_RESET_1_3, G_RESET_1_2,
               G_RESET_1_1, G_RESET_0_3, G_RESET_0_2, G_RESET_0_1,
               G_RESET_3, G_RESET_2, G_RESET_1, G_RESET_0};
    cfg_t_snr = T_SNR_RESET;
    cfg_t_ds  = {T_DS2_RESET, T_DS1_RESET, T_DS0_RESET};
    cfg_window_us = 16'd60;
    for (int k = 0; k < 256; k++) begin
      ref_valid[k] = 1'b0;
      ref_set[k] = 0;
      for (int t = 0; t < 256; t++) begin
        ref_state[k][t][0] = 0;
        ref_state[k][t][1] = 0;
      end
    end
    for (int s = 0; s < 8; s++) begin
      slot_hdr[s] = '0;
      slot_num[s] = 0;
      slot_al[s] = 0;
      slot_live[s] = 1'b0;
      tx_written[s] = 1'b0;
    end
    for (int p = 0; p < 2; p++) begin
      st_expect[p] = 0;
      sel_timer[p] = 0;
      snap_wr[p] = 0;
      snap_rd[p] = 0;
      dsp_stall[p] = 1'b0;
      dsp_done_timer[p] = 0;
      last_al[p] = -1;
      last_num[p] = -1;
      settle_meetings[p] = 0;
      gap_meetings[p] = 0;
      entry_meetings[p] = 0;
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // A first sounding of a few ALs, the window declares the rest stale
    $display("sounding 100: ALs 0 to 3 and 128 to 130, window stale");
    foreach (ref_valid[k])
      if (k < 4 || (k >= 128 && k <= 130))
        push_block(100, k, k == 0);
    wait_readout(100);
    expect_commits(100, 7);
    if (cnt_opened != 1 || cnt_stale != 249 || cnt_committed != 7)
      fail($sformatf("after 100: opened %0d stale %0d committed %0d", cnt_opened, cnt_stale,
                     cnt_committed));

    // Newer number without the first flag, AL 1 skipped and kept
    $display("sounding 101: AL 1 skipped, old state kept");
    stale_before = int'(cnt_stale);
    dsp_stall[0] = 1'b1;
    reader_full(0, 1'b1);
    push_block(101, 0, 0);
    push_block(101, 2, 0);
    push_block(101, 3, 0);
    push_block(101, 128, 0);
    push_block(101, 130, 0);
    wait_cycles(12000);
    expect_commits(101, 5);
    expect_committed(101, 1, 0);

    // Readout of 101 is held at AL 0, so the update of AL 0 for 102 must
    // wait while AL 1 goes ahead.
    $display("sounding 102: interlock holds AL 0 behind the readout of 101");
    cfg_window_us = 16'd1000;
    push_block(102, 0, 1);
    push_block(102, 1, 0);
    wait_cycles(3000);
    expect_committed(102, 0, 0);
    expect_committed(102, 1, 1);
    if (u_dut.u_lane_0.running)
      fail("update of AL 0 runs while the readout of 101 still reads it");
    cfg_window_us = 16'd60;
    dsp_stall[0] = 1'b0;
    reader_full(0, 1'b0);
    wait_cycles(2000);
    expect_committed(102, 0, 1);

    // Update of AL 2 for 102 while the readout of 101 reads AL 130 in the same bank
    $display("sounding 102: AL 2 updated while AL 130 of 101 is read");
    wait_reader(0, 130);
    push_block(102, 2, 0);
    wait_readout(101);
    if (conflict_cycles < 64)
      fail($sformatf("update and readout shared a bank for only %0d cycles", conflict_cycles));
    wait_readout(102);
    expect_commits(102, 3);

    // Next sounding closes 103 after four ALs, and a late block is discarded
    $display("sounding 103 and 104: next-sounding stale, old and duplicate blocks");
    dup_before = int'(cnt_duplicate);
    foreach (ref_valid[k])
      if (k < 4)
        push_block(103, k, k == 0);
    push_block(103, 2, 0);
    push_block(104, 0, 1);
    push_block(103, 5, 0);
    push_block(104, 1, 0);
    wait_readout(103);
    wait_readout(104);
    expect_commits(103, 4);
    expect_commits(104, 2);
    if (int'(cnt_duplicate) != dup_before + 1 || cnt_old != 1)
      fail($sformatf("duplicate %0d old %0d", cnt_duplicate, cnt_old));

    // Link down with nothing in flight, the readout declares what it waits at
    $display("sounding 105: link-down stale");
    cfg_window_us = 16'd2000;
    push_block(105, 0, 1);
    push_block(105, 1, 0);
    wait_cycles(3000);
    stale_before = int'(cnt_stale);
    link_aligned = 1'b0;
    wait_readout(105);
    link_aligned = 1'b1;
    if (int'(cnt_stale) != stale_before + 254)
      fail($sformatf("sounding 105: %0d link-down declarations, expected 254",
                     int'(cnt_stale) - stale_before));
    push_block(105, 40, 0);
    wait_cycles(200);
    expect_commits(105, 2);
    if (int'(cnt_duplicate) != dup_before + 2)
      fail("late block after a link-down stale was not discarded");

    // Block FIFO flush while lane 0 updates
    $display("sounding 106: block FIFO flush during an update");
    cfg_window_us = 16'd100;
    foreach (ref_valid[k])
      if (k < 16 && k % 2 == 0)
        push_block(106, k, k == 0);
    while (!u_dut.u_lane_0.running) @(posedge clk);
    wait_cycles(20);
    rx_flush();
    push_block(106, 20, 0);
    wait_readout(106);
    expect_committed(106, 0, 1);
    expect_committed(106, 8, 1);
    expect_committed(106, 10, 0);
    expect_committed(106, 14, 0);
    expect_committed(106, 20, 1);

    // Output buffer flush during readout
    $display("sounding 107: output buffer flush");
    tx_send_cycles = 200;
    foreach (ref_valid[k])
      if (k < 6)
        push_block(107, k, k == 0);
    wait_reader(0, 4);
    tx_flush();
    tx_send_cycles = 8;
    wait_readout(107);
    if (cnt_lost == 0)
      fail("no block counted lost at the transmit flush");

    // open_lane_busy: the next sounding arrives while lane 0 still updates AL 0
    $display("sounding 108 and 109: open waits for the lane");
    cfg_window_us = 16'd2000;
    push_block(108, 0, 1);
    while (!u_dut.u_lane_0.running) @(posedge clk);
    cfg_window_us = 16'd100;
    push_block(109, 0, 1);
    push_block(109, 1, 0);
    push_block(109, 2, 0);
    wait_readout(108);
    wait_readout(109);
    expect_commits(108, 1);
    expect_commits(109, 3);

    // linkdown_block_in_lane: link lost while lane 0 updates the AL the readout waits at
    $display("sounding 110: link down with a block in the lane");
    cfg_window_us = 16'd2000;
    push_block(110, 0, 1);
    while (!u_dut.u_lane_0.running) @(posedge clk);
    stale_before = int'(cnt_stale);
    link_aligned = 1'b0;
    wait_readout(110);
    link_aligned = 1'b1;
    expect_commits(110, 1);
    if (int'(cnt_stale) != stale_before + 255)
      fail($sformatf("sounding 110: %0d link-down declarations, expected 255",
                     int'(cnt_stale) - stale_before));

    // linkdown_block_in_fifo: AL 1 lost, AL 2 queued behind lane 0 when the link drops
    $display("sounding 111: link down with a block queued");
    push_block(111, 0, 1);
    push_block(111, 2, 0);
    link_aligned = 1'b0;
    wait_readout(111);
    link_aligned = 1'b1;
    expect_commits(111, 2);
    expect_committed(111, 2, 1);

    // restart_numbering and restart_first_lost
    $display("soundings 1000, 0, 2000 and 1: front-end restarts");
    foreach (ref_valid[k])
      if (k <= 40)
        push_block(1000, k, k == 0);
    push_block(0, 0, 1);
    push_block(0, 1, 0);
    wait_readout(1000);
    expect_commits(1000, 41);
    cfg_window_us = 16'd100;
    push_block(2000, 0, 1);
    wait_readout(0);
    expect_commits(0, 2);
    push_block(0, 1, 0);
    push_block(1, 0, 1);
    push_block(1, 1, 0);
    wait_readout(2000);
    wait_readout(1);
    expect_commits(1, 2);
    if (cnt_old != 2)
      fail($sformatf("old blocks %0d, expected 2", cnt_old));

    // Deadline: readout held back for more than 1 ms after the last pilot
    $display("sounding 114: deadline miss");
    dsp_stall[0] = 1'b1;
    dsp_stall[1] = 1'b1;
    push_block(114, 0, 1);
    push_block(114, 1, 0);
    wait_cycles(110000);
    dsp_stall[0] = 1'b0;
    dsp_stall[1] = 1'b0;
    wait_readout(114);
    wait_cycles(3000);
    if (cnt_deadline != 1 || deadline_pulses != 1)
      fail($sformatf("deadline counter %0d, pulses %0d, expected 1", cnt_deadline,
                     deadline_pulses));

    // update_rate and readout_rate: blocks back to back, then full-rate readout
    // The readout stand-in runs at the pace of readout_dsp here.
    $display("sounding 117: update and readout rates");
    cfg_window_us = 16'd400;
    pace_restart(4, 39);
    dsp_paced = 1'b1;
    rate_commits = 0;
    foreach (ref_valid[k])
      if (k < 40 || (k >= 90 && k < 100) || k >= 250)
        push_block(117, k, k == 0);
    wait_readout(117);
    wait_cycles(600);
    expect_commits(117, 56);
    $display("update: %0d cycles for %0d commits after the first, %0d per block and lane",
             rate_last_commit - rate_first_commit, rate_commits - 1,
             2 * (rate_last_commit - rate_first_commit) / (rate_commits - 1));
    if (2 * (rate_last_commit - rate_first_commit) > 277 * (rate_commits - 1))
      fail("update lanes slower than the pilot link at its raw rate");
    $display("readout: longest hand-out interval %0d cycles per AL on lane 0", rate_max_gap);
    if (rate_max_gap > 521)
      fail("readout lane slower than 521 cycles per AL");
    $display("readout: longest AL %0d and %0d cycles on lanes 0 and 1", pace_max[0], pace_max[1]);
    if (pace_max[0] == 0 || pace_max[1] == 0)
      fail("no AL measured at the readout pace");
    if (pace_max[0] > 521 || pace_max[1] > 521)
      fail("readout lane slower than 521 cycles per AL");

    // Both readers meet their update lanes near AL 128 of sounding 118 while
    // the lanes update ALs 0 to 39 of 126 with state reads. The states that
    // each reader has read ahead cover its hold, so no AL takes longer.
    $display("soundings 118 and 126: readout pace at a meeting");
    held_before = reader_held;
    pace_restart(100, 167);
    foreach (ref_valid[k])
      if (k < 40 || (k >= 100 && k < 168))
        push_block(118, k, k == 0);
    wait_reader(0, 128);
    foreach (ref_valid[k])
      if (k < 40)
        push_block(126, k, k == 0);
    wait_readout(118);
    wait_cycles(600);
    dsp_paced = 1'b0;
    wait_readout(126);
    expect_commits(126, 40);
    $display("readout: longest AL at a meeting %0d and %0d cycles on lanes 0 and 1, readers held %0d and %0d cycles",
             pace_max[0], pace_max[1], reader_held[0] - held_before[0], reader_held[1] - held_before[1]);
    if (reader_held[0] - held_before[0] < 200 || reader_held[1] - held_before[1] < 200)
      fail("a reader of sounding 118 was not held by a meeting");
    if (pace_max[0] > 521 || pace_max[1] > 521)
      fail("readout AL at a meeting over 521 cycles");

    // core_reset_generation: core reset in the middle of an update
    $display("sounding 115 and 116: core reset during an update");
    push_block(115, 0, 1);
    push_block(115, 1, 0);
    while (!u_dut.u_lane_0.running) @(posedge clk);
    wait_cycles(100);
    core_reset();
    if (cnt_opened != 0 || ing_valid)
      fail("core reset left a sounding or a counter");
    foreach (ref_valid[k])
      if (k >= 10 && k < 14)
        push_block(116, k, k == 10);
    wait_readout(116);
    expect_commits(116, 4);

    // A second reset right after the first sounding after a reset, so every
    // generation bit is 1 when the next sounding opens with generation 1.
    core_reset();
    foreach (ref_valid[k])
      if (k >= 10 && k < 14)
        push_block(119, k, k == 10);
    wait_readout(119);
    expect_commits(119, 4);

    // reader_settle: a reader takes AL 130 while lane 0 updates AL 2 in the
    // same bank. The descriptor of AL 128 (no estimate) is held, then released
    // while the lane runs.
    $display("soundings 120 and 121: reader joins a bank that the update lane uses");
    row_collisions = collisions;
    row_meetings = settle_meetings[0];
    cfg_window_us = 16'd100;
    push_block(120, 2, 1);
    push_block(120, 130, 0);
    while (u_dut.ro_al != 9'd128 || ro_num != 16'd120) @(posedge clk);
    dsp_fast = 1'b1;
    dsp_stall[0] = 1'b1;
    wait_cycles(600);
    push_block(121, 2, 1);
    while (!u_dut.u_lane_0.running) @(posedge clk);
    wait_cycles(40);
    dsp_stall[0] = 1'b0;
    wait_reader(0, 130);
    wait_readout(120);
    wait_readout(121);
    dsp_fast = 1'b0;
    expect_commits(121, 1);
    row_result("reader_settle", settle_meetings[0] - row_meetings, row_collisions);

    // rx_reset_stall: the receive domain resets while AL 200, the first
    // block of 123, waits in the dispatcher for the readout of 122. The
    // flush must wait until AL 200 is committed, and the blocks behind it
    // are dropped.
    $display("soundings 122 and 123: block FIFO flush during an interlock stall");
    cfg_window_us = 16'd20;
    dsp_stall[0] = 1'b1;
    reader_full(0, 1'b1);
    push_block(122, 0, 1);
    push_block(122, 1, 0);
    while (!u_dut.in_al[8] || ro_num != 16'd122) @(posedge clk);
    cfg_window_us = 16'd1000;
    for (int al = 200; al < 208; al++)
      push_block(123, al, al == 200);
    wait_cycles(200);
    if (!u_dut.split || u_dut.in_al != 9'd0)
      fail("the stale sweep of 123 does not wait for the readout of 122");
    fork
      rx_flush();
    join_none
    wait_cycles(3000);
    if (!bf_flush_pending)
      fail("block FIFO flush acknowledged while AL 200 waits for the interlock");
    dsp_stall[0] = 1'b0;
    reader_full(0, 1'b0);
    wait_cycles(1);
    while (bf_flush_pending) @(posedge clk);
    expect_committed(123, 200, 1);
    push_block(123, 209, 0);
    push_block(123, 210, 0);
    wait_readout(122);
    wait_readout(123);
    expect_commits(123, 3);
    expect_committed(123, 201, 0);
    expect_committed(123, 209, 1);
    expect_committed(123, 210, 1);

    // A no-estimate block of AL 6 in lane 0 while reader 0 reads AL 134 of
    // the sounding before, in the same bank. The lane reads nothing, so the
    // reader must not wait for it.
    $display("soundings 124 and 125: no-estimate update in the reader's bank");
    cfg_window_us = 16'd100;
    push_block(124, 134, 1);
    wait_reader(0, 134);
    dsp_fast = 1'b1;
    push_block(125, 6, 1);
    wait_readout(124);
    wait_readout(125);
    dsp_fast = 1'b0;
    expect_committed(125, 6, 1);
    if (noread_share_cycles < 64)
      fail($sformatf("a no-estimate block shared the reader's bank for only %0d cycles",
                     noread_share_cycles));

    // lane_block_gap: lane 0 ends its block of AL 0 while reader 0 reads
    // AL 130, and its next block, AL 2, is in that bank. The reader may read
    // in the cycle after the last tone.
    $display("soundings 130 and 131: lane_block_gap, lane 0 ends a block beside reader 0");
    core_reset();
    cfg_window_us = 16'd100;
    dsp_fast = 1'b1;
    foreach (ref_valid[k])
      if (k < 4 || k == 130 || k == 131)
        push_block(130, k, k == 0);
    row_collisions = collisions;
    row_meetings = gap_meetings[0];
    blocks_in_reader_bank(0, 130);
    row_result("lane_block_gap", gap_meetings[0] - row_meetings, row_collisions);

    // hold_register_entry: lane 1 goes from CHECK to RUN on its block of AL 3
    // while reader 1 reads AL 131 in the same bank.
    $display("soundings 131 and 132: hold_register_entry, lane 1 starts a block beside reader 1");
    row_collisions = collisions;
    row_meetings = entry_meetings[1];
    blocks_in_reader_bank(1, 131);
    row_result("hold_register_entry", entry_meetings[1] - row_meetings, row_collisions);
    wait_readout(132);
    dsp_fast = 1'b0;
    expect_commits(131, 2);
    expect_commits(132, 2);

    // Output buffer flush of 5,000 cycles, long enough for the lanes to drain
    $display("sounding 133: early hand-out in a long output buffer flush");
    tx_send_cycles = 200;
    early_last_al = -1;
    foreach (ref_valid[k])
      if (k < 8)
        push_block(133, k, k == 0);
    wait_reader(0, 4);
    lost_before = int'(cnt_lost);
    early_watch = 1'b1;
    tx_flush(5000);
    tx_send_cycles = 8;
    wait_readout(133);
    early_watch = 1'b0;
    $display("early hand-out of AL %0d on lane %0d, held %0d cycles", early_al, early_lane,
             early_hold_cycles);
    if (early_takes != 1 || !early_fired || early_hold_cycles < 100)
      fail($sformatf("%0d early hand-outs, assigned %0d, held %0d cycles", early_takes,
                     early_fired, early_hold_cycles));
    if (int'(cnt_lost) == lost_before)
      fail("no block counted lost at the long transmit flush");

    // Transmit flushes drop a report that waits for a slot and one that is
    // being written. Each frees its set once, and three more soundings follow.
    $display("soundings 140 to 144: transmit flushes drop a waiting and a written report");
    cfg_window_us = 16'd100;
    wait_cycles(2000);
    reports_before = reports_started;
    foreach (ref_valid[k])
      if (k < 4)
        push_block(140, k, k == 0);
    while (u_dut.ro_al < 9'd250 || ro_num != 16'd140) @(posedge clk);
    tx_send_cycles = 3000;
    while (!u_dut.u_out.report_due) @(posedge clk);
    wait_cycles(20);
    if (!u_dut.u_out.report_due)
      fail("the report of 140 found a slot at once");
    tx_flush();
    tx_send_cycles = 8;
    wait_readout(140);
    wait_cycles(2000);
    if (reports_started != reports_before)
      fail("a report dropped before it had a slot was written");
    if (sets_bound.size() != 0)
      fail("the report dropped before it had a slot kept its set");
    foreach (ref_valid[k])
      if (k < 4)
        push_block(141, k, k == 0);
    while (reports_started == reports_before) @(posedge clk);
    wait_cycles(100);
    tx_flush();
    wait_readout(141);
    wait_cycles(2000);
    if (sets_bound.size() != 0)
      fail("the report dropped while it was written kept its set");
    for (int n = 142; n < 145; n++) begin
      foreach (ref_valid[k])
        if (k < 4)
          push_block(n, k, k == 0);
      wait_readout(n);
    end
    wait_cycles(2000);
    if (reports_started != reports_before + 4 || sets_bound.size() != 0)
      fail($sformatf("after the flushes %0d reports written, expected 4, %0d sets bound",
                     reports_started - reports_before, sets_bound.size()));

    // linkdown_land_between: the readout waits at AL 2 when the link drops,
    // and the block of AL 2 reaches the count in the cycle between the
    // registered link-down condition and the decision. It must be taken and
    // committed, and only ALs 3 to 255 declared stale.
    $display("sounding 145: linkdown_land_between, a block lands under the link-down decision");
    cfg_window_us = 16'd2000;
    push_block(145, 0, 1);
    push_block(145, 1, 0);
    wait_cycles(3000);
    stale_before = int'(cnt_stale);
    dup_before = int'(cnt_duplicate);
    row_meetings = land_meetings;
    @(negedge clk);
    link_aligned = 1'b0;
    land_at_link_decision(145, 2);
    wait_readout(145);
    link_aligned = 1'b1;
    expect_commits(145, 3);
    if (land_meetings == row_meetings) begin
      fail("linkdown_land_between: the block did not land in the cycle of the registered condition");
      $display("FAIL linkdown_land_between: no meeting");
    end else if (!committed.exists(145 * 256 + 2) || int'(cnt_stale) - stale_before != 253 ||
                 int'(cnt_duplicate) != dup_before || fifo_count != 0) begin
      fail($sformatf("linkdown_land_between: AL 2 committed %0d, %0d declared stale, %0d discarded, %0d blocks left",
                     committed.exists(145 * 256 + 2), int'(cnt_stale) - stale_before,
                     int'(cnt_duplicate) - dup_before, fifo_count));
      $display("FAIL linkdown_land_between: AL 2 committed %0d, %0d declared stale (expected 253), %0d discarded, %0d blocks left in the FIFO",
               committed.exists(145 * 256 + 2), int'(cnt_stale) - stale_before,
               int'(cnt_duplicate) - dup_before, fifo_count);
    end else begin
      $display("PASS linkdown_land_between: meeting cycles %0d, AL 2 committed, 253 declared stale",
               land_meetings - row_meetings);
    end

    // calset_pause: sounding 150 is read out to its end and no sounding
    // follows. Its set must be free once its last block has left the lanes,
    // while 150 is still the ingest sounding, and two late blocks of 150,
    // one with the first-block flag, are discarded and take no set.
    $display("soundings 150 and 151: calset_pause, the last sounding releases its set");
    cfg_window_us = 16'd100;
    row_mismatches = cal_mismatches;
    foreach (ref_valid[k])
      if (k < 4)
        push_block(150, k, k == 0);
    while (ing_num != 16'd150) @(posedge clk);
    @(negedge clk);
    cal_active = 1'b1;
    wait_readout(150);
    wait_cycles(20);
    dup_before = int'(cnt_duplicate);
    opened_before = int'(cnt_opened);
    pause_free = ing_valid && ing_num == 16'd150 && !u_dut.split && cal_in_use == 2'b00;
    push_block(150, 2, 0);
    push_block(150, 255, 1);
    wait_cycles(200);
    late_ok = int'(cnt_duplicate) == dup_before + 2 && int'(cnt_opened) == opened_before &&
              desc_count[150] == 256 && cal_in_use == 2'b00;
    foreach (ref_valid[k])
      if (k < 4)
        push_block(151, k, k == 0);
    wait_readout(151);
    if (!pause_free || !late_ok || cal_mismatches != row_mismatches) begin
      fail("calset_pause: the set of 150 was not released or late blocks took it again");
      $display("FAIL calset_pause: free in the pause %0d, late blocks discarded without a set %0d, %0d cycles of cal_in_use wrong",
               pause_free, late_ok, cal_mismatches - row_mismatches);
    end else begin
      $display("PASS calset_pause: set 0 free while 150 is the ingest sounding, 2 late blocks discarded");
    end

    // calset_gap: the output link is slowed after the ingest of 152 has
    // ended, so the readout waits for slots with no block out. The sounding
    // alone holds its set then.
    $display("sounding 152: calset_gap, the readout waits for output slots");
    row_mismatches = cal_mismatches;
    foreach (ref_valid[k])
      if (k < 4)
        push_block(152, k, k == 0);
    while (ing_num != 16'd152 || !u_dut.in_al[8]) @(posedge clk);
    alone_before = hold_alone_cycles;
    tx_send_cycles = 2000;
    for (int n = 0; n < 40000 && hold_alone_cycles - alone_before < 1000; n++)
      @(posedge clk);
    tx_send_cycles = 8;
    wait_readout(152);
    if (hold_alone_cycles - alone_before < 1000 || cal_mismatches != row_mismatches) begin
      fail("calset_gap: the set was not held through the wait for slots");
      $display("FAIL calset_gap: %0d cycles with the sounding alone holding its set, %0d cycles of cal_in_use wrong",
               hold_alone_cycles - alone_before, cal_mismatches - row_mismatches);
    end else begin
      $display("PASS calset_gap: %0d cycles with the sounding alone holding its set",
               hold_alone_cycles - alone_before);
    end

    // calset_open_release: AL 255 of each sounding is kept at its reader,
    // the block that opens the next sounding is stored 6 cycles before to 2
    // cycles after the reader is let go, and cal_active toggles in each open
    // cycle. Between them the opens come 0 to 3 cycles after the hand-out of
    // AL 255, one cycle later being the cycle of the release decision.
    $display("soundings 160 to 169: calset_open_release, an open beside the release");
    row_mismatches = cal_mismatches;
    meet_before = open_meet;
    cfg_window_us = 16'd20;
    dsp_fast = 1'b1;
    swap_at_open = 1'b1;
    push_block(160, 0, 1);
    for (int trial = 0; trial < 9; trial++) begin
      automatic int num = 160 + trial;
      automatic int offset = trial - 6;
      while (!(u_dut.ro_al == 9'd255 && ro_num == 16'(num) && u_dut.in_al[8])) @(negedge clk);
      force u_dut.u_reader_1.hand_ready = 1'b0;
      wait_cycles(40);
      @(negedge clk);
      if (offset < 0) begin
        store_block(num + 1, 0, 1'b1);
        repeat (-offset) @(negedge clk);
        release u_dut.u_reader_1.hand_ready;
      end else begin
        release u_dut.u_reader_1.hand_ready;
        repeat (offset) @(negedge clk);
        store_block(num + 1, 0, 1'b1);
      end
      wait_cycles(100);
    end
    wait_readout(169);
    swap_at_open = 1'b0;
    dsp_fast = 1'b0;
    if (open_meet[0] == meet_before[0] || open_meet[1] == meet_before[1] ||
        open_meet[2] == meet_before[2] || open_meet[3] == meet_before[3] ||
        cal_mismatches != row_mismatches) begin
      fail("calset_open_release: an open beside the release was missed or cal_in_use was wrong");
      $display("FAIL calset_open_release: opens 0, 1, 2 and 3 cycles after AL 255 %0d %0d %0d %0d, %0d cycles of cal_in_use wrong",
               open_meet[0] - meet_before[0], open_meet[1] - meet_before[1],
               open_meet[2] - meet_before[2], open_meet[3] - meet_before[3],
               cal_mismatches - row_mismatches);
    end else begin
      $display("PASS calset_open_release: opens 0, 1, 2 and 3 cycles after AL 255 %0d %0d %0d %0d",
               open_meet[0] - meet_before[0], open_meet[1] - meet_before[1],
               open_meet[2] - meet_before[2], open_meet[3] - meet_before[3]);
    end

    // deadline_take: sounding 170 has only AL 0, and its window resolves the
    // rest. AL 255 of 171 is taken at once, then waits in the dispatcher
    // behind the skip sweep while the readout of 170 is held for 1,100 us.
    // It leaves more than 1,000 us after the take and less than that after
    // the hand-out, so 170 and 171 are both late.
    $display("soundings 170 and 171: deadline_take, the watch starts at the take");
    cfg_window_us = 16'd60;
    deadline_before = int'(cnt_deadline);
    dsp_stall[0] = 1'b1;
    dsp_stall[1] = 1'b1;
    reader_full(0, 1'b1);
    reader_full(1, 1'b1);
    push_block(170, 0, 1);
    wait_cycles(10000);
    cfg_window_us = 16'd2000;
    push_block(171, 0, 1);
    push_block(171, 255, 0);
    wait_cycles(110000);
    dsp_stall[0] = 1'b0;
    dsp_stall[1] = 1'b0;
    reader_full(0, 1'b0);
    reader_full(1, 1'b0);
    wait_readout(170);
    wait_readout(171);
    readout_end_us = int'(u_dut.now_us);
    wait_cycles(3000);
    deadline_result("deadline_take", 2, deadline_before,
                    readout_end_us - take255_us > 1000 && readout_end_us - hand255_us < 900,
                    $sformatf("AL 255 of 171 taken at %0d us, handed out at %0d us, readout ended at %0d us",
                              take255_us, hand255_us, readout_end_us));

    // deadline_flush: a transmit flush of 1,100 us comes while sounding 172
    // is read out, before its AL 255 is handed out. Its watch ran at the
    // flush, so the late AL 255 is not counted.
    $display("sounding 172: deadline_flush, a flush before the hand-out of AL 255");
    cfg_window_us = 16'd100;
    deadline_before = int'(cnt_deadline);
    tx_send_cycles = 200;
    foreach (ref_valid[k])
      if (k < 8 || k == 255)
        push_block(172, k, k == 0);
    wait_reader(0, 4);
    wait_cycles(1000);
    flush_start_us = int'(u_dut.now_us);
    tx_flush(110000);
    tx_send_cycles = 8;
    wait_readout(172);
    readout_end_us = int'(u_dut.now_us);
    wait_cycles(3000);
    deadline_result("deadline_flush", 0, deadline_before,
                    take255_us < flush_start_us && assign255_us > flush_start_us &&
                    readout_end_us - take255_us > 1000,
                    $sformatf("AL 255 taken at %0d us, flush at %0d us, assigned at %0d us, readout ended at %0d us",
                              take255_us, flush_start_us, assign255_us, readout_end_us));

    // deadline_flush_held: as deadline_take, with a transmit flush while
    // AL 255 of 174 waits in the dispatcher. The flush ends once the held
    // readout has drained, before that block goes to its lane. Both watches
    // ran at the flush, that of 174 from a block taken before it, so neither
    // counts.
    $display("soundings 173 and 174: deadline_flush_held, a flush while AL 255 waits in the dispatcher");
    cfg_window_us = 16'd60;
    deadline_before = int'(cnt_deadline);
    dsp_stall[0] = 1'b1;
    dsp_stall[1] = 1'b1;
    reader_full(0, 1'b1);
    reader_full(1, 1'b1);
    push_block(173, 0, 1);
    wait_cycles(10000);
    cfg_window_us = 16'd2000;
    push_block(174, 0, 1);
    push_block(174, 255, 0);
    wait_cycles(20000);
    flush_start_us = int'(u_dut.now_us);
    tx_flush();
    wait_cycles(90000);
    dsp_stall[0] = 1'b0;
    dsp_stall[1] = 1'b0;
    reader_full(0, 1'b0);
    reader_full(1, 1'b0);
    wait_readout(173);
    wait_readout(174);
    readout_end_us = int'(u_dut.now_us);
    wait_cycles(3000);
    deadline_result("deadline_flush_held", 0, deadline_before,
                    take255_us < flush_start_us && hand255_us > flush_end_us &&
                    readout_end_us - take255_us > 1000,
                    $sformatf("AL 255 of 174 taken at %0d us, flush from %0d to %0d us, handed out at %0d us, readout ended at %0d us",
                              take255_us, flush_start_us, flush_end_us, hand255_us, readout_end_us));

    // deadline_after_flush: a short flush after AL 0 of sounding 175, then
    // ALs 1 and 255 with the readout held for 1,100 us. The watch starts
    // after the flush and counts the late sounding.
    $display("sounding 175: deadline_after_flush, a watch that starts after a flush");
    deadline_before = int'(cnt_deadline);
    push_block(175, 0, 1);
    wait_cycles(3000);
    tx_flush();
    while (u_dut.u_out.flush_hold) @(posedge clk);
    dsp_stall[0] = 1'b1;
    dsp_stall[1] = 1'b1;
    reader_full(0, 1'b1);
    reader_full(1, 1'b1);
    push_block(175, 1, 0);
    push_block(175, 255, 0);
    wait_cycles(110000);
    dsp_stall[0] = 1'b0;
    dsp_stall[1] = 1'b0;
    reader_full(0, 1'b0);
    reader_full(1, 1'b0);
    wait_readout(175);
    readout_end_us = int'(u_dut.now_us);
    wait_cycles(3000);
    deadline_result("deadline_after_flush", 1, deadline_before,
                    take255_us >= flush_end_us && readout_end_us - take255_us > 1000,
                    $sformatf("flush ended at %0d us, AL 255 taken at %0d us, readout ended at %0d us",
                              flush_end_us, take255_us, readout_end_us));

    wait_cycles(2000);
    $display("states checked %0d, conflict cycles %0d (%0d without lane reads), stale %0d, lost %0d, deadline %0d",
             states_checked, conflict_cycles, noread_share_cycles, cnt_stale, cnt_lost,
             cnt_deadline);
    $display("longest reader wait behind its update lane: %0d cycles", reader_wait_max);
    $display("cal_in_use compared in %0d cycles, %0d of them wrong", cal_cycle, cal_mismatches);
    if (reader_wait_max == 0)
      fail("no reader ever gave way to its update lane");
    if (states_checked < 20 * 256)
      fail("too few states checked");
    if (stale_steps == 0)
      fail("no stale step was checked");
    $display("quality reports written %0d, report sets still bound %0d", reports_started,
             sets_bound.size());
    if (reports_started < 20)
      fail("too few quality reports checked");
    if (errors == 0)
      $display("PASS tb_core_engine");
    else
      $display("FAIL tb_core_engine: %0d errors", errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL tb_core_engine: time-out");
    $finish;
  end

endmodule
