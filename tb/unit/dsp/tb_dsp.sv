// Unit testbench of the statistics, readout and calibration store units.
`timescale 1ns / 1ps

module tb_dsp;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int    errors = 0;
  int    cycle = 0;
  string vdir;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial
    if (!$value$plusargs("vectors=%s", vdir))
      vdir = "build/dsp/vectors";

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // STATISTICS UNDER TEST
  logic               st_rst = 1'b1;
  logic               st_start = 1'b0;
  logic [7:0]         st_al = '0;
  logic               st_valid = 1'b0;
  logic [7:0]         st_tone = '0;
  logic [31:0]        st_y = '0;
  logic [35:0]        st_h = '0;
  logic signed [10:0] t_snr = '0, t_ds0 = '0, t_ds1 = '0, t_ds2 = '0;
  logic               sel_valid;
  logic [2:0]         sel_set;
  logic [39:0]        sel_p;
  logic [43:0]        sel_e1, sel_e2;
  logic               st_rd_req = 1'b0;
  logic [7:0]         st_rd_al = '0;
  logic [35:0]        st_rd_data;
  logic               clear_busy;
  logic               rp_ack, rp_valid;
  logic [35:0]        rp_data;
  logic [5:0]         rp_count;

  stats_select u_stats (
    .clk(clk), .rst(st_rst),
    .st_start(st_start), .st_al(st_al), .st_set(2'd0), .st_valid(st_valid), .st_tone(st_tone),
    .st_y(st_y), .st_h(st_h), .t_snr(t_snr), .t_ds0(t_ds0), .t_ds1(t_ds1), .t_ds2(t_ds2),
    .sel_valid(sel_valid), .sel_set(sel_set), .sel_p(sel_p), .sel_e1(sel_e1), .sel_e2(sel_e2),
    .free_valid(1'b0), .free_set(2'd0), .clear_busy(clear_busy),
    .st_rd_req(st_rd_req), .st_rd_al(st_rd_al), .st_rd_data(st_rd_data),
    .rp_req(1'b0), .rp_set(2'd0), .rp_index(7'd0), .rp_ack(rp_ack), .rp_valid(rp_valid),
    .rp_data(rp_data), .rp_count(rp_count)
  );

  // The record is read with a strobe and taken at the unit's fixed bound.
  localparam int ST_READ_DELAY = 7;

  task automatic stats_read(input logic [7:0] al);
    st_rd_al = al;
    st_rd_req = 1'b1;
    @(negedge clk);
    st_rd_req = 1'b0;
    repeat (ST_READ_DELAY - 1) @(negedge clk);
  endtask

  // STATISTICS STIMULUS
  int          st_count = 0;
  int          st_done = 0;
  int          st_seen = 0;
  int          st_last_tone[$];
  logic [2:0]  st_exp_set[$];
  logic [39:0] st_exp_p[$];
  logic [43:0] st_exp_e1[$], st_exp_e2[$];
  logic [35:0] st_exp_record[256];
  logic        st_exp_known[256];
  int          st_max_latency = 0;
  int          st_extra = 0;
  int          rec_checked = 0;

  initial begin : stats_drive
    int fd, fe, b, t, al, gap, start, status, pending;
    logic [10:0] ts, d0, d1, d2;
    logic [31:0] y;
    logic [35:0] h, rec;
    logic [39:0] p;
    logic [43:0] e1, e2;
    int set_value;
    logic [31:0] first_y [256];
    logic [35:0] first_h [256];
    logic [43:0] first_thresholds;
    logic [2:0]  first_set;
    logic [39:0] first_p;
    logic [43:0] first_e1, first_e2;

    for (int a = 0; a < 256; a++)
      st_exp_known[a] = 1'b0;
    fd = $fopen({vdir, "/stats_in.txt"}, "r");
    fe = $fopen({vdir, "/stats_exp.txt"}, "r");
    if (fd == 0 || fe == 0) begin
      fail("statistics vectors missing");
      st_done = 1;
    end else begin
      status = $fscanf(fd, "%d", st_count);
      repeat (4) @(negedge clk);
      st_rst = 1'b0;
      for (b = 0; b < st_count; b++) begin
        status = $fscanf(fd, "%h %h %h %h %h %d %d", al, ts, d0, d1, d2, gap, start);
        status = $fscanf(fe, "%d %h %h %h %h", set_value, p, e1, e2, rec);
        st_exp_set.push_back(3'(set_value));
        st_exp_p.push_back(p);
        st_exp_e1.push_back(e1);
        st_exp_e2.push_back(e2);
        st_exp_record[al] = rec;
        st_exp_known[al] = 1'b1;
        if (b == 0) begin
          first_thresholds = {ts, d0, d1, d2};
          first_set = 3'(set_value);
          first_p = p;
          first_e1 = e1;
          first_e2 = e2;
        end

        // thresholds belong to a sounding, so they change only between results
        @(negedge clk);
        if ({ts, d0, d1, d2} != {t_snr, t_ds0, t_ds1, t_ds2}) begin
          pending = b;
          while (st_seen < pending)
            @(negedge clk);
          {t_snr, t_ds0, t_ds1, t_ds2} = {ts, d0, d1, d2};
        end
        if (start == 1) begin
          st_start = 1'b1;
          st_al = 8'(al);
          @(negedge clk);
          st_start = 1'b0;
          st_al = '0;
        end
        for (t = 0; t < 256; t++) begin
          status = $fscanf(fd, "%h %h", y, h);
          if (b == 0) begin
            first_y[t] = y;
            first_h[t] = h;
          end
          if (gap != 0)
            while ($urandom_range(99) < 20 * gap) begin
              st_valid = 1'b0;
              @(negedge clk);
            end
          st_valid = 1'b1;
          st_tone = 8'(t);
          st_y = y;
          st_h = h;
          st_start = start == 0 && t == 0;
          st_al = (start == 0 && t == 0) ? 8'(al) : 8'h00;
          @(negedge clk);
          if (t == 255)
            st_last_tone.push_back(cycle);
          st_valid = 1'b0;
          st_start = 1'b0;
        end
      end
      $fclose(fd);
      $fclose(fe);
      while (st_seen < st_count)
        @(negedge clk);

      // record memory, one read at a time
      for (int a = 0; a < 256; a += 2) begin
        stats_read(8'(a));
        if (st_exp_known[a]) begin
          rec_checked++;
          if (st_rd_data != st_exp_record[a])
            fail($sformatf("record of AL %0d: %h, expected %h", a, st_rd_data, st_exp_record[a]));
        end
      end

      // reset in the middle of a block, then block 0 of AL 0 again from the
      // first cycle after the unit's reset copy falls; the reset clears the
      // measured flags
      {t_snr, t_ds0, t_ds1, t_ds2} = first_thresholds;
      for (t = 0; t < 120; t++) begin
        st_valid = 1'b1;
        st_tone = 8'(t);
        st_y = first_h[255 - t][31:0];
        st_h = first_h[t];
        st_start = t == 0;
        st_al = 8'd4;
        @(negedge clk);
      end
      st_valid = 1'b0;
      st_start = 1'b0;
      st_rst = 1'b1;
      repeat (2) @(negedge clk);
      st_rst = 1'b0;
      wait (!u_stats.rst_local);
      @(negedge clk);
      st_extra = 1;
      st_exp_set.push_back(first_set);
      st_exp_p.push_back(first_p);
      st_exp_e1.push_back(first_e1);
      st_exp_e2.push_back(first_e2);
      for (t = 0; t < 256; t++) begin
        st_valid = 1'b1;
        st_tone = 8'(t);
        st_y = first_y[t];
        st_h = first_h[t];
        st_start = t == 0;
        st_al = 8'd0;
        @(negedge clk);
        if (t == 255)
          st_last_tone.push_back(cycle);
      end
      st_valid = 1'b0;
      st_start = 1'b0;
      while (st_seen < st_count + 1)
        @(negedge clk);
      repeat (2) @(negedge clk);

      stats_read(8'd0);
      if (st_rd_data != {4'h0, st_exp_record[0]})
        fail($sformatf("record of AL 0 after reset: %h", st_rd_data));
      stats_read(8'd2);
      if (st_rd_data != {5'h00, st_exp_record[2][30:0]})
        fail($sformatf("record of AL 2 after reset: %h", st_rd_data));
      stats_read(8'd4);
      if (st_rd_data != {5'h00, st_exp_record[4][30:0]})
        fail($sformatf("record of AL 4 after its block was cut: %h", st_rd_data));
      stats_read(8'd254);
      if (st_rd_data[31])
        fail("AL 254 reads as measured");
      st_done = 1;
    end
  end

  always @(posedge clk) begin
    if (sel_valid) begin
      if (st_exp_set.size() == 0) begin
        fail("unexpected sel_valid");
      end else begin
        if (sel_set != st_exp_set[0] || sel_p != st_exp_p[0] || sel_e1 != st_exp_e1[0]
            || sel_e2 != st_exp_e2[0])
          fail($sformatf("block %0d: set %0d P %h E1 %h E2 %h, expected %0d %h %h %h", st_seen,
                         sel_set, sel_p, sel_e1, sel_e2, st_exp_set[0], st_exp_p[0],
                         st_exp_e1[0], st_exp_e2[0]));
        if (cycle - st_last_tone[0] > st_max_latency)
          st_max_latency = cycle - st_last_tone[0];
        if (cycle - st_last_tone[0] > 40)
          fail($sformatf("block %0d: sel_valid %0d cycles after tone 255", st_seen,
                         cycle - st_last_tone[0]));
        void'(st_exp_set.pop_front());
        void'(st_exp_p.pop_front());
        void'(st_exp_e1.pop_front());
        void'(st_exp_e2.pop_front());
        void'(st_last_tone.pop_front());
        st_seen++;
      end
    end
  end

  // CALIBRATION STORE UNDER TEST
  logic        cal_rst = 1'b1;
  logic [1:0]  cal_rd_en;
  logic [1:0]  cal_rd_set;
  logic [19:0] cal_rd_addr;
  logic [71:0] cal_rd_data;
  logic [1:0]  cal_in_use = 2'b00;
  logic        frame_pulse = 1'b0;
  logic        cal_active;
  logic        cal_wr_valid = 1'b0;
  logic [10:0] cal_wr_addr = '0;
  logic [17:0] cal_wr_data = '0;
  logic        cal_wr_done, cal_wr_refused;
  logic        cal_commit_req = 1'b0;
  logic        cal_commit_pending;
  logic [15:0] cal_refused_count;

  cal_store u_cal (
    .clk(clk), .rst(cal_rst),
    .cal_rd_en(cal_rd_en), .cal_rd_set(cal_rd_set), .cal_rd_addr(cal_rd_addr),
    .cal_rd_data(cal_rd_data), .cal_in_use(cal_in_use), .frame_pulse(frame_pulse),
    .cal_active(cal_active), .cal_wr_valid(cal_wr_valid), .cal_wr_addr(cal_wr_addr),
    .cal_wr_data(cal_wr_data), .cal_wr_done(cal_wr_done), .cal_wr_refused(cal_wr_refused),
    .cal_commit_req(cal_commit_req), .cal_commit_pending(cal_commit_pending),
    .cal_refused_count(cal_refused_count)
  );

  task automatic cal_write(input logic [10:0] addr, input logic [17:0] data, output logic refused);
    @(negedge clk);
    cal_wr_valid = 1'b1;
    cal_wr_addr = addr;
    cal_wr_data = data;
    @(negedge clk);
    cal_wr_valid = 1'b0;
    for (int n = 0; n < 20 && !cal_wr_done; n++)
      @(negedge clk);
    if (!cal_wr_done)
      fail("cal_wr_done missing");
    refused = cal_wr_refused;
  endtask

  task automatic cal_commit();
    @(negedge clk);
    cal_commit_req = 1'b1;
    @(negedge clk);
    cal_commit_req = 1'b0;
    repeat (3) @(negedge clk);
    frame_pulse = 1'b1;
    @(negedge clk);
    frame_pulse = 1'b0;
  endtask

  // CALIBRATION TABLES FOR THE LANES
  logic cal_ready = 1'b0;

  initial begin : cal_program
    int fd, status;
    logic [17:0] value_i, value_q;
    logic refused;
    logic [17:0] table_i [2048];
    logic [17:0] table_q [2048];

    fd = $fopen({vdir, "/cal.txt"}, "r");
    if (fd == 0) begin
      fail("calibration vectors missing");
    end else begin
      for (int a = 0; a < 2048; a++) begin
        status = $fscanf(fd, "%h %h", value_i, value_q);
        table_i[a] = value_i;
        table_q[a] = value_q;
      end
      $fclose(fd);
    end
    repeat (3) @(negedge clk);
    cal_rst = 1'b0;
    for (int s = 1; s >= 0; s--) begin
      if (cal_active == 1'(s))
        fail("pending set is the active one");
      for (int a = 0; a < 1024; a++) begin
        cal_write({1'b0, 10'(a)}, table_i[s * 1024 + a], refused);
        if (refused)
          fail("table write refused");
        cal_write({1'b1, 10'(a)}, table_q[s * 1024 + a], refused);
        if (refused)
          fail("table write refused");
      end
      cal_commit();
      @(negedge clk);
      if (cal_active != 1'(s) || cal_commit_pending)
        fail("commit did not swap the sets");
    end
    cal_in_use = 2'b11;
    cal_write(11'd5, 18'd1, refused);
    if (!refused || cal_refused_count != 16'd1)
      fail("write to a set in use was not refused");
    cal_ready = 1'b1;
  end

  // READOUT LANES
  int lanes_done = 0;

  for (genvar p = 0; p < 2; p++) begin : g_lane
    logic        rst_lane = 1'b1;
    logic        desc_valid = 1'b0;
    logic        desc_ready;
    logic [7:0]  desc_al = '0;
    logic [15:0] desc_num = '0;
    logic        desc_stale = 1'b0, desc_noest = 1'b0, desc_calset = 1'b0;
    logic [2:0]  desc_set = '0, desc_slot = '0;
    logic        state_valid = 1'b0;
    logic        state_ready;
    logic [35:0] state = '0;
    logic        block_done;
    logic        hold = 1'b0;
    logic        ob_we;
    logic [2:0]  ob_slot;
    logic [9:0]  ob_word;
    logic [31:0] ob_wdata;

    readout_dsp #(.LANE(p)) u_rd (
      .clk(clk), .rst(rst_lane),
      .rd_desc_valid(desc_valid), .rd_desc_ready(desc_ready), .rd_desc_al(desc_al),
      .rd_desc_num(desc_num), .rd_desc_stale(desc_stale), .rd_desc_noest(desc_noest),
      .rd_desc_set(desc_set), .rd_desc_calset(desc_calset), .rd_desc_slot(desc_slot),
      .rd_state_valid(state_valid), .rd_state_ready(state_ready), .rd_state(state),
      .rd_block_done(block_done), .hold(hold),
      .cal_rd_en(cal_rd_en[p]), .cal_rd_set(cal_rd_set[p]), .cal_rd_addr(cal_rd_addr[10*p +: 10]),
      .cal_rd_data(cal_rd_data[36*p +: 36]),
      .rw_valid(1'b0), .rw_pos(10'd0), .rw_word(32'd0), .rw_slot(3'd0),
      .ob_we(ob_we), .ob_slot(ob_slot), .ob_word(ob_word), .ob_wdata(ob_wdata)
    );

    // vectors of this lane
    int          count = 0;
    int          v_al[64], v_num[64], v_stale[64], v_noest[64], v_set[64], v_calset[64];
    int          v_slot[64], v_gap[64], v_delay[64], v_abort[64], v_phase[64];
    logic [35:0] v_state[64][256];
    logic [31:0] v_word[64][514];
    logic        loaded = 1'b0;
    logic        reset_done = 1'b0;

    initial begin : load
      int fd, fe, status;
      fd = $fopen($sformatf("%s/rd%0d_in.txt", vdir, p), "r");
      fe = $fopen($sformatf("%s/rd%0d_exp.txt", vdir, p), "r");
      if (fd == 0 || fe == 0) begin
        fail("readout vectors missing");
      end else begin
        status = $fscanf(fd, "%d", count);
        for (int i = 0; i < count; i++) begin
          status = $fscanf(fd, "%h %h %d %d %d %d %d %d %d %d %d", v_al[i], v_num[i], v_stale[i],
                           v_noest[i], v_set[i], v_calset[i], v_slot[i], v_gap[i], v_delay[i],
                           v_abort[i], v_phase[i]);
          if (v_noest[i] == 0)
            for (int t = 0; t < 256; t++)
              status = $fscanf(fd, "%h", v_state[i][t]);
          for (int w = 0; w < 514; w++)
            status = $fscanf(fe, "%h", v_word[i][w]);
        end
        $fclose(fd);
        $fclose(fe);
      end
      repeat (3) @(negedge clk);
      rst_lane = 1'b0;
      loaded = 1'b1;
    end

    // Blocks 12 and 21 are held at their header, which the sequencer does
    // only with every earlier block of the lane written.
    function automatic bit held_block(input int i);
      return i == 12 || i == 21;
    endfunction

    // descriptors
    initial begin : descriptors
      wait (loaded && cal_ready);
      for (int i = 0; i < count; i++) begin
        if (i > 0 && v_abort[i-1] != 0)
          wait (reset_done);
        else
          repeat (v_delay[i]) @(negedge clk);
        if (held_block(i)) begin
          wait (expect_index == i);
          @(negedge clk);
          hold = 1'b1;
        end
        desc_valid = 1'b1;
        desc_al = 8'(v_al[i]);
        desc_num = 16'(v_num[i]);
        desc_stale = 1'(v_stale[i]);
        desc_noest = 1'(v_noest[i]);
        desc_set = 3'(v_set[i]);
        desc_calset = 1'(v_calset[i]);
        desc_slot = 3'(v_slot[i]);
        while (!desc_ready)
          @(negedge clk);
        @(negedge clk);
        desc_valid = 1'b0;
      end
    end

    // states, abandoned by a reset in the middle of an AL
    initial begin : states
      logic taken;
      wait (loaded && cal_ready);
      @(negedge clk);
      for (int i = 0; i < count; i++) begin
        if (v_noest[i] != 0)
          continue;
        if (i > 0 && v_abort[i-1] != 0)
          wait (reset_done);
        for (int t = 0; t < 256; t++) begin
          while (v_gap[i] != 0 && $urandom_range(99) < v_gap[i] && !rst_lane) begin
            state_valid = 1'b0;
            @(negedge clk);
          end
          if (rst_lane)
            break;
          state_valid = 1'b1;
          state = v_state[i][t];
          do begin
            taken = state_ready;
            @(negedge clk);
          end while (!taken && !rst_lane);
          state_valid = 1'b0;
          if (rst_lane)
            break;
        end
      end
    end

    // output capture and comparison
    logic [31:0] cap_word[8][514];
    logic        cap_seen[8][514];
    int          first_out[8];
    int          expect_index = 0;
    int          words_now = 0;
    int          pace_max = 0;
    int          pace_min = 100000;
    int          prev_first = -1;
    int          prev_phase = -1;
    logic        finished = 1'b0;

    initial
      for (int s = 0; s < 8; s++)
        for (int w = 0; w < 514; w++)
          cap_seen[s][w] = 1'b0;

    always @(posedge clk) begin
      if (rst_lane) begin
        if (ob_we)
          fail($sformatf("lane %0d writes during reset", p));
        for (int s = 0; s < 8; s++)
          for (int w = 0; w < 514; w++)
            cap_seen[s][w] <= 1'b0;
        if (loaded && expect_index < count && v_abort[expect_index] != 0)
          expect_index <= expect_index + 1;
        prev_first <= -1;
        words_now <= 0;
      end else begin
        if (ob_we && hold && ob_word != 10'd0)
          fail($sformatf("lane %0d writes word %0d while held", p, ob_word));
        if (ob_we && !hold) begin
          if (expect_index >= count
              || (ob_slot != 3'(v_slot[expect_index])
                  && (expect_index + 1 >= count || ob_slot != 3'(v_slot[expect_index + 1]))))
            fail($sformatf("lane %0d writes slot %0d out of turn", p, ob_slot));
          else if (ob_word > 10'd513)
            fail($sformatf("lane %0d writes word %0d", p, ob_word));
          else if (cap_seen[ob_slot][ob_word])
            fail($sformatf("lane %0d writes slot %0d word %0d twice", p, ob_slot, ob_word));
          else begin
            cap_word[ob_slot][ob_word] <= ob_wdata;
            cap_seen[ob_slot][ob_word] <= 1'b1;
            if (ob_word == 10'd1)
              first_out[ob_slot] <= cycle;
            if (ob_slot == 3'(v_slot[expect_index]))
              words_now <= words_now + 1;
          end
        end
        if (block_done) begin
          if (expect_index >= count) begin
            fail($sformatf("lane %0d: rd_block_done without a block", p));
          end else begin
            automatic int e = expect_index;
            automatic int s = v_slot[e];
            automatic int bad = 0;
            for (int w = 0; w < 514; w++) begin
              if (!cap_seen[s][w] || cap_word[s][w] != v_word[e][w]) begin
                bad++;
                if (bad <= 3)
                  fail($sformatf("lane %0d AL %0d word %0d: %h%s, expected %h", p, v_al[e], w,
                                 cap_word[s][w], cap_seen[s][w] ? "" : " (not written)",
                                 v_word[e][w]));
              end
              cap_seen[s][w] <= 1'b0;
            end
            if (prev_first >= 0 && prev_phase == 0 && v_phase[e] == 0) begin
              if (first_out[s] - prev_first > pace_max)
                pace_max <= first_out[s] - prev_first;
              if (first_out[s] - prev_first < pace_min)
                pace_min <= first_out[s] - prev_first;
            end
            prev_first <= first_out[s];
            prev_phase <= v_phase[e];
            expect_index <= e + 1;
            words_now <= 0;
            if (e + 1 == count)
              finished <= 1'b1;
          end
        end
      end
    end

    // The header must stay at the port with ob_we high for the whole hold,
    // and the port takes it in the cycle in which hold falls.
    int held_blocks = 0;

    initial begin : release_hold
      wait (loaded);
      forever begin
        wait (hold && ob_we);
        @(negedge clk);
        for (int n = 0; n < 40; n++) begin
          if (!ob_we || ob_word != 10'd0)
            fail($sformatf("lane %0d: held header left the port (we %0d, word %0d)", p, ob_we,
                           ob_word));
          @(negedge clk);
        end
        hold = 1'b0;
        held_blocks++;
      end
    end

    // core reset in the middle of the aborted AL
    initial begin : lane_reset
      wait (loaded);
      for (int i = 0; i < count; i++)
        if (v_abort[i] != 0) begin
          wait (expect_index == i && words_now >= 150);
          @(negedge clk);
          rst_lane = 1'b1;
          repeat (3) @(negedge clk);
          rst_lane = 1'b0;
          reset_done = 1'b1;
        end
    end

    initial begin : lane_end
      wait (finished);
      $display("lane %0d: %0d blocks, %0d to %0d cycles per AL in steady state, %0d held", p,
               count, pace_min, pace_max, held_blocks);
      if (held_blocks != 2)
        fail($sformatf("lane %0d: %0d blocks held at their header, expected 2", p, held_blocks));
      // 521 is the limit; the design issues exactly 514 tokens per AL
      if (pace_max > 514 || pace_max == 0)
        fail($sformatf("lane %0d: steady-state pace %0d cycles per AL", p, pace_max));
      lanes_done++;
    end
  end

  // CALIBRATION STORE, DIRECTED CHECKS
  logic        c2_rst = 1'b1;
  logic [1:0]  c2_rd_en = 2'b00;
  logic [1:0]  c2_rd_set = 2'b00;
  logic [19:0] c2_rd_addr = '0;
  logic [71:0] c2_rd_data;
  logic [1:0]  c2_in_use = 2'b00;
  logic        c2_frame = 1'b0;
  logic        c2_active;
  logic        c2_wr_valid = 1'b0;
  logic [10:0] c2_wr_addr = '0;
  logic [17:0] c2_wr_data = '0;
  logic        c2_wr_done, c2_wr_refused;
  logic        c2_commit_req = 1'b0;
  logic        c2_pending;
  logic [15:0] c2_refused;
  logic        c2_finished = 1'b0;

  cal_store u_cal_check (
    .clk(clk), .rst(c2_rst),
    .cal_rd_en(c2_rd_en), .cal_rd_set(c2_rd_set), .cal_rd_addr(c2_rd_addr),
    .cal_rd_data(c2_rd_data), .cal_in_use(c2_in_use), .frame_pulse(c2_frame),
    .cal_active(c2_active), .cal_wr_valid(c2_wr_valid), .cal_wr_addr(c2_wr_addr),
    .cal_wr_data(c2_wr_data), .cal_wr_done(c2_wr_done), .cal_wr_refused(c2_wr_refused),
    .cal_commit_req(c2_commit_req), .cal_commit_pending(c2_pending),
    .cal_refused_count(c2_refused)
  );

  // A write is started at a negedge and its outcome sampled at later negedges.
  task automatic c2_write(input logic [10:0] addr, input logic [17:0] data, output logic refused);
    c2_wr_valid = 1'b1;
    c2_wr_addr = addr;
    c2_wr_data = data;
    @(negedge clk);
    c2_wr_valid = 1'b0;
    for (int n = 0; n < 20 && !c2_wr_done; n++)
      @(negedge clk);
    if (!c2_wr_done)
      fail("cal_wr_done missing");
    refused = c2_wr_refused;
    @(negedge clk);
  endtask

  // Both lanes read the same set and address, compared once the read has had time to return.
  task automatic c2_read(input logic set, input logic [9:0] addr, input logic [35:0] expected,
                         input string what);
    c2_rd_en = 2'b11;
    c2_rd_set = {set, set};
    c2_rd_addr = {addr, addr};
    @(negedge clk);
    c2_rd_en = 2'b00;
    @(negedge clk);
    @(negedge clk);
    if (c2_rd_data[35:0] != expected || c2_rd_data[71:36] != expected)
      fail($sformatf("%s: set %0d addr %0d read %h %h, expected %h", what, set, addr,
                     c2_rd_data[35:0], c2_rd_data[71:36], expected));
  endtask

  initial begin : cal_checks
    logic refused;
    repeat (3) @(negedge clk);
    c2_rst = 1'b0;
    @(negedge clk);
    if (c2_active !== 1'b0 || c2_pending !== 1'b0 || c2_refused !== 16'd0)
      fail("calibration store reset state");

    // contents after configuration
    for (int a = 0; a < 1024; a += 33) begin
      c2_read(1'b0, 10'(a), {18'h00000, 18'h10000}, "initial");
      c2_read(1'b1, 10'(a), {18'h00000, 18'h10000}, "initial");
    end

    // writes go to the pending set only
    c2_write({1'b0, 10'd77}, 18'h2ABCD, refused);
    if (refused)
      fail("free pending set refused a write");
    c2_write({1'b1, 10'd77}, 18'h1F00F, refused);
    c2_read(1'b1, 10'd77, {18'h1F00F, 18'h2ABCD}, "pending write");
    c2_read(1'b0, 10'd77, {18'h00000, 18'h10000}, "active untouched");

    // read latency, exactly three cycles, with two reads back to back
    c2_write({1'b0, 10'd600}, 18'h00123, refused);
    c2_write({1'b1, 10'd600}, 18'h00456, refused);
    c2_rd_en = 2'b11;
    c2_rd_set = 2'b11;
    c2_rd_addr = {10'd77, 10'd77};
    @(negedge clk);
    c2_rd_addr = {10'd600, 10'd600};
    @(negedge clk);
    c2_rd_en = 2'b00;
    if (c2_rd_data[35:0] == {18'h1F00F, 18'h2ABCD} || c2_rd_data[71:36] == {18'h1F00F, 18'h2ABCD})
      fail("calibration read returned after two cycles");
    @(negedge clk);
    if (c2_rd_data[35:0] != {18'h1F00F, 18'h2ABCD} || c2_rd_data[71:36] != {18'h1F00F, 18'h2ABCD})
      fail($sformatf("calibration read of address 77 not returned after three cycles: %h %h",
                     c2_rd_data[35:0], c2_rd_data[71:36]));
    @(negedge clk);
    if (c2_rd_data[35:0] != {18'h00456, 18'h00123} || c2_rd_data[71:36] != {18'h00456, 18'h00123})
      fail($sformatf("calibration read of address 600 not returned after three cycles: %h %h",
                     c2_rd_data[35:0], c2_rd_data[71:36]));

    // refusal while the pending set is in use
    c2_in_use = 2'b10;
    c2_write({1'b0, 10'd78}, 18'h00001, refused);
    if (!refused || c2_refused != 16'd1)
      fail("write to a set in use not refused");
    c2_in_use = 2'b01;
    c2_write({1'b0, 10'd78}, 18'h00002, refused);
    if (refused)
      fail("write refused although only the active set is in use");
    c2_in_use = 2'b00;
    c2_read(1'b1, 10'd78, {18'h00000, 18'h00002}, "second write");

    // refusal while a commit is pending, swap at the frame pulse
    c2_commit_req = 1'b1;
    @(negedge clk);
    c2_commit_req = 1'b0;
    if (!c2_pending || c2_active)
      fail("commit request not pending");
    c2_write({1'b0, 10'd79}, 18'h00003, refused);
    if (!refused || c2_refused != 16'd2)
      fail("write during a pending commit not refused");
    repeat (5) @(negedge clk);
    if (c2_active)
      fail("set swapped without a frame pulse");
    c2_frame = 1'b1;
    @(negedge clk);
    c2_frame = 1'b0;
    if (c2_active !== 1'b1 || c2_pending)
      fail("frame pulse did not make set 1 active");
    c2_write({1'b0, 10'd79}, 18'h00004, refused);
    if (refused)
      fail("write to the new pending set refused");
    c2_read(1'b0, 10'd79, {18'h00000, 18'h00004}, "write after swap");
    c2_read(1'b1, 10'd79, {18'h00000, 18'h10000}, "new active untouched");

    // a request in the same cycle as the pulse waits for the next pulse
    c2_commit_req = 1'b1;
    c2_frame = 1'b1;
    @(negedge clk);
    c2_commit_req = 1'b0;
    c2_frame = 1'b0;
    if (c2_active !== 1'b1 || !c2_pending)
      fail("commit taken by the pulse of its own cycle");
    c2_frame = 1'b1;
    @(negedge clk);
    c2_frame = 1'b0;
    if (c2_active !== 1'b0 || c2_pending)
      fail("commit not taken by the next pulse");

    // lane 0 holds port A, so the write waits
    c2_rd_en = 2'b01;
    c2_rd_set = 2'b00;
    c2_rd_addr = {10'd0, 10'd77};
    c2_wr_valid = 1'b1;
    c2_wr_addr = {1'b0, 10'd80};
    c2_wr_data = 18'h12345;
    @(negedge clk);
    c2_wr_valid = 1'b0;
    repeat (4) begin
      if (c2_wr_done)
        fail("write done while port A was busy");
      if (c2_rd_data[35:0] != {18'h00000, 18'h10000})
        fail("lane 0 read disturbed by a waiting write");
      @(negedge clk);
    end
    c2_rd_en = 2'b00;
    for (int n = 0; n < 4 && !c2_wr_done; n++)
      @(negedge clk);
    if (!c2_wr_done || c2_wr_refused)
      fail("waiting write not completed");
    @(negedge clk);
    c2_read(1'b1, 10'd80, {18'h00000, 18'h12345}, "stolen write");

    // a pulse that meets a write in flight is held until the write lands
    c2_rd_en = 2'b01;
    c2_rd_addr = {10'd0, 10'd1};
    c2_wr_valid = 1'b1;
    c2_wr_addr = {1'b1, 10'd81};
    c2_wr_data = 18'h0BEEF;
    c2_commit_req = 1'b1;
    @(negedge clk);
    c2_wr_valid = 1'b0;
    c2_commit_req = 1'b0;
    c2_frame = 1'b1;
    @(negedge clk);
    c2_frame = 1'b0;
    repeat (2) begin
      if (c2_active !== 1'b0)
        fail("set swapped while a write was in flight");
      @(negedge clk);
    end
    c2_rd_en = 2'b00;
    repeat (3) @(negedge clk);
    if (c2_active !== 1'b1 || c2_pending)
      fail("held pulse did not swap after the write");
    c2_read(1'b1, 10'd81, {18'h0BEEF, 18'h10000}, "write before held swap");

    // core reset: set 0 active, no pending commit, count cleared
    c2_commit_req = 1'b1;
    @(negedge clk);
    c2_commit_req = 1'b0;
    c2_rst = 1'b1;
    repeat (2) @(negedge clk);
    c2_rst = 1'b0;
    // a request in the first cycle after reset is served, which is the cycle
    // after the unit's own copy of the reset falls
    wait (!u_cal_check.rst_local);
    @(negedge clk);
    c2_write({1'b0, 10'd82}, 18'h00055, refused);
    if (c2_active !== 1'b0 || c2_pending || refused)
      fail("state after core reset");
    c2_read(1'b1, 10'd82, {18'h00000, 18'h00055}, "write after reset");
    c2_read(1'b1, 10'd81, {18'h0BEEF, 18'h10000}, "contents kept over reset");

    // no write is taken while in reset
    c2_rst = 1'b1;
    c2_wr_valid = 1'b1;
    c2_wr_addr = {1'b0, 10'd83};
    c2_wr_data = 18'h00066;
    @(negedge clk);
    c2_wr_valid = 1'b0;
    @(negedge clk);
    if (c2_wr_done)
      fail("write taken during reset");
    c2_rst = 1'b0;
    @(negedge clk);
    c2_read(1'b1, 10'd83, {18'h00000, 18'h10000}, "write during reset");

    // A write is decided on cal_in_use of the cycle in which it arrives, so
    // one in the first free cycle lands and one in the last busy cycle is refused.
    c2_in_use = 2'b10;
    @(negedge clk);
    c2_in_use = 2'b00;
    c2_write({1'b0, 10'd84}, 18'h00077, refused);
    if (refused)
      fail("write in the first cycle after the release refused");
    c2_in_use = 2'b10;
    @(negedge clk);
    fork
      begin
        @(negedge clk);
        c2_in_use = 2'b00;
      end
    join_none
    c2_write({1'b0, 10'd85}, 18'h00088, refused);
    if (!refused || c2_refused != 16'd1)
      fail("write in the last cycle before the release accepted");
    c2_read(1'b1, 10'd84, {18'h00000, 18'h00077}, "write at the release");
    c2_read(1'b1, 10'd85, {18'h00000, 18'h10000}, "write before the release");

    // a swap in the cycle of a release takes place, and the next write goes
    // to the set that is pending after it
    c2_commit_req = 1'b1;
    @(negedge clk);
    c2_commit_req = 1'b0;
    c2_in_use = 2'b10;
    @(negedge clk);
    c2_frame = 1'b1;
    c2_in_use = 2'b00;
    @(negedge clk);
    c2_frame = 1'b0;
    if (c2_active !== 1'b1 || c2_pending)
      fail("swap in the cycle of a release not taken");
    c2_write({1'b0, 10'd86}, 18'h00099, refused);
    if (refused)
      fail("write after a swap in the cycle of a release refused");
    c2_read(1'b0, 10'd86, {18'h00000, 18'h00099}, "write after the swap at the release");
    c2_read(1'b1, 10'd86, {18'h00000, 18'h10000}, "active set after the swap at the release");

    // refused count saturates
    c2_in_use = 2'b11;
    for (int n = 0; n < 65540; n++) begin
      c2_wr_valid = 1'b1;
      @(negedge clk);
    end
    c2_wr_valid = 1'b0;
    @(negedge clk);
    if (c2_refused != 16'hFFFF)
      fail($sformatf("refused count %0d after 65540 refusals", c2_refused));
    c2_finished = 1'b1;
  end

  // END OF TEST
  initial begin
    fork
      begin
        wait (st_done != 0 && lanes_done == 2 && c2_finished);
        repeat (5) @(negedge clk);
      end
      begin
        repeat (400000) @(negedge clk);
        fail("time-out");
      end
    join_any
    if (st_seen != st_count + st_extra || st_extra == 0)
      fail($sformatf("%0d of %0d statistics results seen", st_seen, st_count + 1));
    if (rec_checked == 0)
      fail("no record read back");
    $display("statistics: %0d blocks, %0d records, sel_valid at most %0d cycles after tone 255",
             st_seen, rec_checked, st_max_latency);
    if (errors == 0)
      $display("PASS tb_dsp");
    else
      $display("FAIL tb_dsp: %0d errors", errors);
    $finish;
  end

endmodule
