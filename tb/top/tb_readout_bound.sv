`timescale 1ns / 1ps

module tb_readout_bound;

  // BOUNDS
  // The plusargs tighten a bound to show that its check fires.
  int al_bound       = 521;     // cycles per AL, plus the AL's own hold
  int hold_bound     = 260;     // cycles of one hold
  int meeting_bound  = 3;       // meetings per lane and sounding
  int hold_sum_bound = 530;     // hold cycles per lane and sounding
  int depth_bound    = 8;       // output buffer slots
  int ahead_bound    = 4;       // blocks ahead of a held AL at its first hold cycle
  int span_bound     = 70048;   // first to last block of a sounding on the output link

  // The span is 255 block times of 274.67 cycles, 70,040 cycles. The 8 more
  // cover the rounding of transmit-clock events to whole core cycles.

  bit armed = 1'b0;

  // PROBES
  wire        clk         = tb_top.dut.core_clk;
  wire        rst         = tb_top.dut.rst_core;
  wire        phase       = tb_top.dut.u_core_engine.phase;
  wire        fire        = tb_top.dut.u_core_engine.ro_fire;
  wire [8:0]  ro_al       = tb_top.dut.u_core_engine.ro_al;
  wire [15:0] ro_num      = tb_top.dut.u_core_engine.num_r_now;
  wire        ing_valid   = tb_top.dut.u_core_engine.ing_valid;
  wire        split       = tb_top.dut.u_core_engine.split;
  wire        look_ok     = tb_top.dut.u_core_engine.look_ok;
  wire        look_gen    = tb_top.dut.u_core_engine.look_gen;
  wire        gen_r       = tb_top.dut.u_core_engine.gen_r_now;
  wire [15:0] seq         = tb_top.dut.u_core_engine.u_out.seq;
  wire [15:0] outstanding = tb_top.dut.u_core_engine.u_out.outstanding;
  wire [7:0]  ob_free     = tb_top.dut.u_core_engine.u_out.ob_free;
  wire        flush_hold  = tb_top.dut.u_core_engine.u_out.flush_hold;
  wire [3:0]  tx_occupied = tb_top.dut.u_tx_link.occupied;
  wire        tx_clk      = tb_top.dut.u_tx_link.tx_clk;
  wire        block_sent  = tb_top.dut.u_tx_link.beat == 2'd3 && tb_top.dut.u_tx_link.current_block &&
                            tb_top.dut.u_tx_link.current_last;

  wire [1:0]  hand_ready = {tb_top.dut.u_core_engine.hand_ready[1], tb_top.dut.u_core_engine.hand_ready[0]};
  wire [1:0]  done       = {tb_top.dut.u_core_engine.rd_block_done_1, tb_top.dut.u_core_engine.rd_block_done_0};
  wire [7:0]  reading_al [2];
  wire [1:0]  lane_reads;
  wire [1:0]  refused;

  assign reading_al[0] = tb_top.dut.u_core_engine.u_reader_0.reading_al;
  assign reading_al[1] = tb_top.dut.u_core_engine.u_reader_1.reading_al;

  // A refusal is a readout cycle in which the reader has an AL, FIFO room
  // and no settle cycle, and still does not issue.
  assign refused[0] = !phase && tb_top.dut.u_core_engine.u_reader_0.reading &&
                      !tb_top.dut.u_core_engine.u_reader_0.settle &&
                      tb_top.dut.u_core_engine.u_reader_0.reserved != 4'(core_pkg::STATE_FIFO_DEPTH) &&
                      !tb_top.dut.u_core_engine.u_reader_0.issue;
  assign refused[1] = !phase && tb_top.dut.u_core_engine.u_reader_1.reading &&
                      !tb_top.dut.u_core_engine.u_reader_1.settle &&
                      tb_top.dut.u_core_engine.u_reader_1.reserved != 4'(core_pkg::STATE_FIFO_DEPTH) &&
                      !tb_top.dut.u_core_engine.u_reader_1.issue;
  assign lane_reads[0] = tb_top.dut.u_core_engine.u_lane_0.state_valid_latched;
  assign lane_reads[1] = tb_top.dut.u_core_engine.u_lane_1.state_valid_latched;

  // ENVIRONMENT
  // The reader waits for the environment when it is free and the sequencer
  // has no resolved AL or no output slot to give it.
  logic no_al;
  logic no_slot;

  assign no_al   = !ing_valid || (ro_al[8] && !split) || (look_ok && look_gen != gen_r);
  assign no_slot = flush_hold || !ob_free[seq[2:0]] || outstanding >= 16'd8;

  // RECORDS
  typedef struct {
    int    al;
    int    number;
    int    seq;
    bit    held;             // the reader waited for the environment before this AL
    int    hold;             // refused readout cycles, times two
    int    hold_noread;      // of them, with no update read behind them
    int    ahead;            // blocks ahead of it at its first refusal
  } readout_t;

  readout_t lane_queue[2][$];
  bit       env_seen[2];
  longint   cycle = 0;
  int       link_sent = 0;      // blocks whose last beat has left the transmitter
  longint   last_done[2];
  bit       last_done_valid[2];

  typedef struct {
    int     measured[2];
    int     unmeasured[2];
    int     worst[2];         // without a meeting
    int     worst_meeting[2]; // with a meeting, less its hold
    int     worst_hold[2];
    int     hold_sum[2];
    int     meetings[2];
    longint total[2];
    int     seq_first;
    int     seq_last;
    longint sent_first;
    longint sent_last;
    int     peak;
  } sounding_t;

  sounding_t soundings[int];

  // Worst figures of the run
  int run_worst = 0;
  int run_worst_meeting = 0;
  int run_worst_hold = 0;
  int run_meetings = 0;
  int run_peak = 0;
  longint run_span = 0;
  int run_measured = 0;
  int run_checked = 0;

  function automatic void open_sounding(input int number);
    sounding_t entry;
    if (soundings.exists(number))
      return;
    for (int p = 0; p < 2; p++) begin
      entry.measured[p] = 0;
      entry.unmeasured[p] = 0;
      entry.worst[p] = 0;
      entry.worst_meeting[p] = 0;
      entry.worst_hold[p] = 0;
      entry.hold_sum[p] = 0;
      entry.meetings[p] = 0;
      entry.total[p] = 0;
    end
    entry.seq_first = -1;
    entry.seq_last = -1;
    entry.sent_first = -1;
    entry.sent_last = -1;
    entry.peak = 0;
    soundings[number] = entry;
  endfunction

  int misses_of[string];

  function automatic void bound_miss(input string check, input string text);
    if (!misses_of.exists(check))
      misses_of[check] = 0;
    misses_of[check]++;
    tb_top.miss({"readout bound: ", text});
  endfunction

  // ARMING
  initial begin
    void'($value$plusargs("bound_al=%d", al_bound));
    void'($value$plusargs("bound_hold=%d", hold_bound));
    void'($value$plusargs("bound_meetings=%d", meeting_bound));
    void'($value$plusargs("bound_hold_sum=%d", hold_sum_bound));
    void'($value$plusargs("bound_depth=%d", depth_bound));
    void'($value$plusargs("bound_ahead=%d", ahead_bound));
    void'($value$plusargs("bound_span=%d", span_bound));
    wait (tb_top.started);
    armed = tb_top.case_name.len() > 5 && tb_top.case_name.substr(0, 4) == "full_";
    if (armed)
      tb_top.note($sformatf("readout bound: %0d per AL, hold %0d, %0d meetings and %0d hold per lane, %0d ahead",
                            al_bound, hold_bound, meeting_bound, hold_sum_bound, ahead_bound));
  end

  // MONITOR
  always @(posedge clk) begin
    if (armed && rst) begin
      // A core reset ends every record. The full-length cases have none.
      for (int p = 0; p < 2; p++) begin
        lane_queue[p].delete();
        env_seen[p] = 1'b0;
        last_done_valid[p] = 1'b0;
      end
    end else if (armed) begin
      cycle++;

      // Environment waits
      for (int p = 0; p < 2; p++)
        if (hand_ready[p] && (no_al || no_slot))
          env_seen[p] = 1'b1;

      // Hand-out
      if (fire) begin
        readout_t entry;
        int p;
        p = int'(ro_al[0]);
        entry.al = int'(ro_al[7:0]);
        entry.number = int'(ro_num);
        entry.seq = int'(seq);
        entry.held = env_seen[p] || !last_done_valid[p];
        entry.hold = 0;
        entry.hold_noread = 0;
        entry.ahead = -1;
        env_seen[p] = 1'b0;
        lane_queue[p].push_back(entry);
        open_sounding(entry.number);
        if (entry.al == 0)
          soundings[entry.number].seq_first = entry.seq;
        if (entry.al == 255)
          soundings[entry.number].seq_last = entry.seq;
      end

      // Refusals
      for (int p = 0; p < 2; p++)
        if (refused[p]) begin
          int index;
          index = -1;
          foreach (lane_queue[p][i])
            if (index < 0 && lane_queue[p][i].al == int'(reading_al[p]))
              index = i;
          if (index < 0) begin
            bound_miss("records", $sformatf("reader %0d refused on AL %0d, which it was never given",
                                  p, reading_al[p]));
          end else begin
            if (lane_queue[p][index].hold == 0)
              lane_queue[p][index].ahead = lane_queue[p][index].seq - link_sent;
            lane_queue[p][index].hold += 2;
            if (!lane_reads[p])
              lane_queue[p][index].hold_noread += 2;
          end
        end

      // Completions
      for (int p = 0; p < 2; p++)
        if (done[p]) begin
          readout_t entry;
          if (lane_queue[p].size() == 0) begin
            bound_miss("records", $sformatf("lane %0d finished a block it was never given", p));
          end else begin
            entry = lane_queue[p].pop_front();
            finish_al(p, entry, last_done_valid[p] ? cycle - last_done[p] : -1);
          end
          last_done[p] = cycle;
          last_done_valid[p] = 1'b1;
        end

      // Output buffer
      foreach (soundings[number])
        if (soundings[number].sent_last < 0 && int'(outstanding) > soundings[number].peak)
          soundings[number].peak = int'(outstanding);
      if (int'(outstanding) > depth_bound || int'(tx_occupied) > depth_bound)
        bound_miss("depth", $sformatf("output buffer holds %0d assigned and %0d committed blocks, depth %0d",
                              outstanding, tx_occupied, depth_bound));
    end
  end

  // OUTPUT LINK
  // A block counts as sent in the transmit cycle of its last beat, a few
  // cycles before its last bit reaches the pins. Blocks leave in sequence
  // order, and no full-length case resets the core or the transmitter.
  always @(posedge tx_clk) begin
    if (armed && block_sent) begin
      foreach (soundings[number]) begin
        if (soundings[number].seq_first == link_sent)
          soundings[number].sent_first = cycle;
        if (soundings[number].seq_last == link_sent) begin
          soundings[number].sent_last = cycle;
          finish_sounding(number);
        end
      end
      link_sent++;
    end
  end

  // PER AL
  function automatic void finish_al(input int p, input readout_t entry, input longint interval);
    int    number = entry.number;
    string name = $sformatf("sounding %04x AL %0d", number, entry.al);

    if (entry.hold > 0) begin
      soundings[number].meetings[p]++;
      soundings[number].hold_sum[p] += entry.hold;
      run_meetings++;
      if (entry.hold > soundings[number].worst_hold[p])
        soundings[number].worst_hold[p] = entry.hold;
      if (entry.hold > run_worst_hold)
        run_worst_hold = entry.hold;
      tb_top.note($sformatf("readout bound: %s meets update lane %0d, hold %0d, %0d blocks ahead, readout %0d",
                            name, p, entry.hold, entry.ahead, interval));
      if (entry.hold > hold_bound)
        bound_miss("hold", $sformatf("%s held %0d cycles, bound %0d", name, entry.hold, hold_bound));
      if (entry.hold_noread > 0)
        bound_miss("hold without reads", $sformatf("%s held %0d cycles by an update block that reads nothing",
                              name, entry.hold_noread));
      if (soundings[number].meetings[p] > meeting_bound)
        bound_miss("meetings", $sformatf("%s is meeting %0d of lane %0d in its sounding, bound %0d",
                              name, soundings[number].meetings[p], p, meeting_bound));
      if (soundings[number].hold_sum[p] > hold_sum_bound)
        bound_miss("hold per sounding", $sformatf("%s brings the holds of lane %0d to %0d cycles, bound %0d",
                              name, p, soundings[number].hold_sum[p], hold_sum_bound));
      if (entry.ahead < ahead_bound)
        bound_miss("ahead", $sformatf("%s held with %0d blocks ahead of it in the output buffer, %0d needed",
                              name, entry.ahead, ahead_bound));
    end

    // The first AL of a lane and an AL that waited for the environment
    // include pipeline fill, so they are counted but not bounded.
    if (entry.held || interval < 0) begin
      soundings[number].unmeasured[p]++;
      return;
    end
    soundings[number].measured[p]++;
    soundings[number].total[p] += interval;
    run_measured++;
    if (entry.hold > 0) begin
      if (interval - entry.hold > soundings[number].worst_meeting[p])
        soundings[number].worst_meeting[p] = int'(interval) - entry.hold;
      if (interval > run_worst_meeting)
        run_worst_meeting = int'(interval);
    end else begin
      if (interval > soundings[number].worst[p])
        soundings[number].worst[p] = int'(interval);
      if (interval > run_worst)
        run_worst = int'(interval);
    end
    if (interval > al_bound + entry.hold)
      bound_miss("per AL", $sformatf("%s took %0d cycles on lane %0d, bound %0d%s", name, interval, p,
                            al_bound + entry.hold,
                            entry.hold > 0 ? $sformatf(" with its hold of %0d", entry.hold) : ""));
  endfunction

  // PER SOUNDING
  function automatic void finish_sounding(input int number);
    sounding_t s = soundings[number];
    longint    span = s.sent_last - s.sent_first;

    run_checked++;
    if (s.peak > run_peak)
      run_peak = s.peak;
    if (span > run_span)
      run_span = span;
    for (int p = 0; p < 2; p++) begin
      tb_top.note($sformatf("readout bound: sounding %04x lane %0d: %0d ALs in %0d cycles, %0d with fill, worst %0d",
                            number, p, s.measured[p], s.total[p], s.unmeasured[p], s.worst[p]));
      tb_top.note($sformatf("readout bound: sounding %04x lane %0d: %0d meetings, %0d hold cycles, worst %0d plus its hold",
                            number, p, s.meetings[p], s.hold_sum[p], s.worst_meeting[p]));
      if (s.total[p] > longint'(s.measured[p]) * al_bound + hold_sum_bound)
        bound_miss("per sounding", $sformatf("sounding %04x lane %0d took %0d cycles for %0d ALs, bound %0d",
                              number, p, s.total[p], s.measured[p],
                              longint'(s.measured[p]) * al_bound + hold_sum_bound));
    end
    tb_top.note($sformatf("readout bound: sounding %04x: link span %0d cycles, output buffer peak %0d of %0d",
                          number, span, s.peak, depth_bound));
    if (s.sent_first < 0 || s.seq_first < 0)
      bound_miss("span", $sformatf("sounding %04x ended without its AL 0 on the link", number));
    else if (span > span_bound)
      bound_miss("span", $sformatf("sounding %04x took %0d cycles on the output link, bound %0d",
                            number, span, span_bound));
  endfunction

  // COMPLETENESS
  // Every sounding that was read out must have been checked by the time its
  // last expected block arrives at the pins, and a run with no sounding
  // checked fails.
  initial begin
    wait (tb_top.started);
    #1.0;
    if (armed) begin
      wait (tb_top.entry_first.size() != 0 && tb_top.entry_next == tb_top.entry_first.size());
      if (run_checked == 0)
        bound_miss("completeness", "no sounding reached the output link whole");
      foreach (soundings[number])
        if (soundings[number].seq_last >= 0 && soundings[number].sent_last < 0)
          bound_miss("completeness", $sformatf("AL 255 of sounding %04x arrived before its check ran", number));
      $display("BOUND %s: %0d soundings checked, %0d ALs bounded, worst %0d cycles per AL, worst meeting AL %0d",
               tb_top.case_name, run_checked, run_measured, run_worst, run_worst_meeting);
      $display("BOUND %s: %0d meetings, worst hold %0d cycles, output buffer peak %0d, worst link span %0d cycles",
               tb_top.case_name, run_meetings, run_worst_hold, run_peak, run_span);
      foreach (misses_of[check])
        $display("BOUND %s: %0d misses of the %s check", tb_top.case_name, misses_of[check], check);
    end
  end

endmodule

bind tb_top tb_readout_bound readout_bound ();
