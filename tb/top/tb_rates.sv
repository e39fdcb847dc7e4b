`timescale 1ns / 1ps

module tb_rates;

  localparam real CORE_NS = 10.0;
  localparam real BLOCK_NS = 103 * 4 * 1000.0 / 150.0;  // output block on the link

  bit armed = 1'b0;

  // PROBES
  wire        clk        = tb_top.dut.core_clk;
  wire        rst        = tb_top.dut.rst_core;
  wire [1:0]  st_start   = tb_top.dut.st_start;
  wire [1:0]  st_valid   = tb_top.dut.st_valid;
  wire [15:0] st_tone    = tb_top.dut.st_tone;
  wire        fire       = tb_top.dut.u_core_engine.ro_fire;
  wire [8:0]  ro_al      = tb_top.dut.u_core_engine.ro_al;
  wire [15:0] ro_num     = tb_top.dut.u_core_engine.num_r_now;
  wire        ing_valid  = tb_top.dut.u_core_engine.ing_valid;
  wire        split      = tb_top.dut.u_core_engine.split;
  wire        look_ok    = tb_top.dut.u_core_engine.look_ok;
  wire        look_gen   = tb_top.dut.u_core_engine.look_gen;
  wire        gen_r      = tb_top.dut.u_core_engine.gen_r_now;
  wire [15:0] seq        = tb_top.dut.u_core_engine.u_out.seq;
  wire [15:0] outstanding = tb_top.dut.u_core_engine.u_out.outstanding;
  wire [7:0]  ob_free    = tb_top.dut.ob_free;
  wire        flush_hold = tb_top.dut.u_core_engine.u_out.flush_hold;
  wire [1:0]  hand_ready = {tb_top.dut.u_core_engine.hand_ready[1], tb_top.dut.u_core_engine.hand_ready[0]};
  wire [1:0]  dsp_next   = {tb_top.dut.g_lane[1].u_readout_dsp.nx_valid, tb_top.dut.g_lane[0].u_readout_dsp.nx_valid};
  wire [1:0]  done       = {tb_top.dut.u_core_engine.rd_block_done_1, tb_top.dut.u_core_engine.rd_block_done_0};
  wire [1:0]  refused;

  // A refusal is a cycle in which the reader has an AL, room in its
  // state FIFO and no settle cycle, and still does not issue.
  assign refused[0] = tb_top.dut.u_core_engine.u_reader_0.reading &&
                      !tb_top.dut.u_core_engine.u_reader_0.settle &&
                      tb_top.dut.u_core_engine.u_reader_0.room &&
                      !tb_top.dut.u_core_engine.u_reader_0.issue;
  assign refused[1] = tb_top.dut.u_core_engine.u_reader_1.reading &&
                      !tb_top.dut.u_core_engine.u_reader_1.settle &&
                      tb_top.dut.u_core_engine.u_reader_1.room &&
                      !tb_top.dut.u_core_engine.u_reader_1.issue;

  // The reader waits for the environment when the sequencer has no resolved
  // AL or no output slot to give it. The reader asks for its next AL long
  // before the interpolator needs it, so a wait counts only while the
  // interpolator holds no next AL, when it can delay a completion.
  logic no_al;
  logic no_slot;

  assign no_al   = !ing_valid || (ro_al[8] && !split) || (look_ok && look_gen != gen_r);
  assign no_slot = flush_hold || !ob_free[seq[2:0]] || outstanding >= 16'd8;

  // RECORDS
  typedef struct {
    realtime first_pilot;
    realtime last_write;
    longint  busy[2];
    int      blocks[2];
    int      bounded[2];
    longint  readout_total[2];
    int      readout_worst[2];
    int      meeting_worst[2];
    int      meetings[2];
    realtime first_end;          // AL 0 at the pins
    realtime last_end;           // AL 255 at the pins
    realtime report_end;         // its report at the pins
    int      sent;
  } sounding_t;

  sounding_t soundings[int];
  int        order[$];

  typedef struct {
    int  number;
    bit  held;
    int  hold;
  } readout_t;

  readout_t lane_queue[2][$];
  bit       env_seen[2];
  longint   cycle = 0;
  longint   last_done[2];
  bit       last_done_valid[2];
  bit       lane_busy[2];
  int       lane_number[2];

  initial begin
    wait (tb_top.started);
    armed = tb_top.case_name.len() > 5 && tb_top.case_name.substr(0, 4) == "full_";
  end

  // The sounding of a pilot block is the latest one started by the stimulus
  // at the time the block enters an update lane.
  function automatic int current_sounding();
    int      best = -1;
    realtime when = -1.0;
    foreach (tb_top.pilot_start[number])
      if (tb_top.pilot_start[number] <= $realtime && tb_top.pilot_start[number] > when) begin
        when = tb_top.pilot_start[number];
        best = number;
      end
    return best;
  endfunction

  function automatic void open_sounding(input int number);
    sounding_t entry;
    if (soundings.exists(number))
      return;
    entry.first_pilot = tb_top.pilot_start.exists(number) ? tb_top.pilot_start[number] : -1.0;
    entry.last_write = -1.0;
    for (int p = 0; p < 2; p++) begin
      entry.busy[p] = 0;
      entry.blocks[p] = 0;
      entry.bounded[p] = 0;
      entry.readout_total[p] = 0;
      entry.readout_worst[p] = 0;
      entry.meeting_worst[p] = 0;
      entry.meetings[p] = 0;
    end
    entry.first_end = -1.0;
    entry.last_end = -1.0;
    entry.report_end = -1.0;
    entry.sent = 0;
    soundings[number] = entry;
    order.push_back(number);
  endfunction

  // UPDATE LANES AND READOUT
  always @(posedge clk) begin
    if (armed && rst) begin
      for (int p = 0; p < 2; p++) begin
        lane_queue[p].delete();
        env_seen[p] = 1'b0;
        last_done_valid[p] = 1'b0;
        lane_busy[p] = 1'b0;
      end
    end else if (armed) begin
      cycle++;

      // Update lanes
      for (int p = 0; p < 2; p++) begin
        if (st_start[p]) begin
          lane_busy[p] = 1'b1;
          lane_number[p] = current_sounding();
          open_sounding(lane_number[p]);
          soundings[lane_number[p]].blocks[p]++;
        end
        if (lane_busy[p])
          soundings[lane_number[p]].busy[p]++;
        if (lane_busy[p] && st_valid[p] && st_tone[8 * p +: 8] == 8'd255) begin
          lane_busy[p] = 1'b0;
          soundings[lane_number[p]].last_write = $realtime;
        end
      end

      // Readout hand-out, holds and completion
      for (int p = 0; p < 2; p++)
        if (hand_ready[p] && !dsp_next[p] && (no_al || no_slot))
          env_seen[p] = 1'b1;
      if (fire) begin
        readout_t entry;
        int p;
        p = int'(ro_al[0]);
        entry.number = int'(ro_num);
        // The first AL of each lane in a sounding also waits for the
        // hand-over from the sounding before, and its report.
        entry.held = env_seen[p] || !last_done_valid[p] || ro_al[7:0] < 8'd2;
        entry.hold = 0;
        env_seen[p] = 1'b0;
        open_sounding(entry.number);
        lane_queue[p].push_back(entry);
      end
      for (int p = 0; p < 2; p++)
        if (refused[p] && lane_queue[p].size() != 0)
          lane_queue[p][0].hold++;
      for (int p = 0; p < 2; p++)
        if (done[p]) begin
          if (lane_queue[p].size() != 0) begin
            readout_t entry;
            int interval;
            entry = lane_queue[p].pop_front();
            if (!entry.held && last_done_valid[p]) begin
              interval = int'(cycle - last_done[p]);
              soundings[entry.number].bounded[p]++;
              soundings[entry.number].readout_total[p] += interval;
              if (entry.hold > 0) begin
                soundings[entry.number].meetings[p]++;
                if (interval > soundings[entry.number].meeting_worst[p])
                  soundings[entry.number].meeting_worst[p] = interval;
              end else if (interval > soundings[entry.number].readout_worst[p]) begin
                soundings[entry.number].readout_worst[p] = interval;
              end
            end
          end
          last_done[p] = cycle;
          last_done_valid[p] = 1'b1;
        end
    end
  end

  // OUTPUT LINK
  // check_block sets previous_end last for every block at the pins.
  always @(tb_top.previous_end) begin
    if (armed && tb_top.blocks_received > 0) begin
      int number;
      number = int'(tb_top.previous_number);
      open_sounding(number);
      soundings[number].sent++;
      if (tb_top.previous_al == 8'd0)
        soundings[number].first_end = tb_top.previous_end;
      if (tb_top.previous_al == 8'd255)
        soundings[number].last_end = tb_top.previous_end;
    end
  end

  // check_report sets report_end last for every report at the pins.
  always @(tb_top.report_end) begin
    if (armed && tb_top.reports_received > 0) begin
      int number;
      number = int'(tb_top.report_number);
      open_sounding(number);
      soundings[number].report_end = tb_top.report_end;
    end
  end

  // REPORT
  // One line per figure, read by tb/top/rates.py. Only soundings that the
  // front end sent whole at the pins and that left whole are reported.
  function automatic void report(input string figure, input int number, input real value, input string unit);
    $display("RATE %s %04x %s %0.3f %s", tb_top.case_name, number, figure, value, unit);
  endfunction

  // The report is written at the end of the run, when the last block has
  // been counted whatever the order of the final events.
  final begin
    int reported = 0;
    if (armed) begin
      foreach (order[index]) begin
        int        number;
        sounding_t s;
        bit        whole;
        number = order[index];
        s = soundings[number];
        whole = tb_top.pilot_complete.exists(number) && &tb_top.pilot_complete[number];
        if (!whole || s.sent != 256 || s.first_end < 0 || s.last_end < 0 || s.last_write < 0) begin
          $display("RATE %s skipped %04x: whole %b, %0d blocks sent, %0d and %0d blocks updated",
                   tb_top.case_name, number, whole, s.sent, s.blocks[0], s.blocks[1]);
          continue;
        end
        reported++;
        report("ingest_us", number, (s.last_write - s.first_pilot) / 1000.0, "us");
        for (int p = 0; p < 2; p++) begin
          report($sformatf("update%0d_busy_us", p), number, s.busy[p] * CORE_NS / 1000.0, "us");
          report($sformatf("update%0d_busy_fraction", p), number,
                 real'(s.busy[p]) * CORE_NS / (s.last_write - s.first_pilot), "");
          report($sformatf("update%0d_cycles_per_block", p), number,
                 s.blocks[p] > 0 ? real'(s.busy[p]) / s.blocks[p] : -1.0, "cycles");
          report($sformatf("readout%0d_als_bounded", p), number, real'(s.bounded[p]), "");
          report($sformatf("readout%0d_mean_cycles", p), number,
                 s.bounded[p] > 0 ? real'(s.readout_total[p]) / s.bounded[p] : -1.0, "cycles");
          report($sformatf("readout%0d_worst_cycles", p), number, real'(s.readout_worst[p]), "cycles");
          report($sformatf("readout%0d_meetings", p), number, real'(s.meetings[p]), "");
          report($sformatf("readout%0d_worst_meeting_cycles", p), number, real'(s.meeting_worst[p]), "cycles");
        end
        report("link_busy_us", number, (s.last_end - s.first_end + BLOCK_NS) / 1000.0, "us");
        report("latency_us", number, (s.last_end - tb_top.pilot_end[number]) / 1000.0, "us");
        // A sounding without its report leaves these two out, which fails the table.
        if (s.report_end >= 0) begin
          report("report_latency_us", number, (s.report_end - tb_top.pilot_end[number]) / 1000.0, "us");
          report("report_after_last_us", number, (s.report_end - s.last_end) / 1000.0, "us");
        end
      end
      $display("RATE %s end %0d soundings", tb_top.case_name, reported);
    end
  end

endmodule

bind tb_top tb_rates rates ();
