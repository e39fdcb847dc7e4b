`timescale 1ns / 1ps

module tb_readout_bound;

  // BOUNDS
  // The plusargs tighten a bound to show that its check fires.
  int al_bound         = 521;     // cycles per AL, plus the AL's own hold
  int hold_bound       = 260;     // cycles of one hold
  int meeting_bound    = 66;      // meetings per lane that one sounding's update blocks cause
  int hold_sum_bound   = 14706;   // hold cycles per lane that one sounding's update blocks cause
  int depth_bound      = 8;       // output buffer slots
  int ahead_bound      = 4;       // blocks ahead of a held AL at its first hold cycle
  int span_bound       = 70048;   // first to last block of a sounding on the output link
  int latency_bound_us = 1000;    // last output after the last pilot or the window end
  int meetings_min     = -1;      // meetings per lane the case must show, from the stimulus

  // The span is 255 block times of 274.67 cycles, 70,040 cycles. The 8 more
  // cover the rounding of transmit-clock events to whole core cycles.

  localparam real BLOCK_NS = 412.0 / 150.0e-3;   // output block on the link

  bit    armed = 1'b0;
  string plant = "";

  // PROBES
  wire        clk         = tb_top.dut.core_clk;
  wire        rst         = tb_top.dut.rst_core;
  wire        fire        = tb_top.dut.u_core_engine.ro_fire;
  wire [8:0]  ro_al       = tb_top.dut.u_core_engine.ro_al;
  wire [15:0] ro_num      = tb_top.dut.u_core_engine.num_r_now;
  wire [15:0] ing_num     = tb_top.dut.u_core_engine.ing_num;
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
  wire [1:0]  lane_running;
  wire [7:0]  lane_al [2];
  wire [1:0]  refused;

  assign reading_al[0] = tb_top.dut.u_core_engine.u_reader_0.reading_al;
  assign reading_al[1] = tb_top.dut.u_core_engine.u_reader_1.reading_al;

  // A refusal is a cycle in which the reader has an AL, FIFO room
  // and no settle cycle, and still does not issue.
  assign refused[0] = tb_top.dut.u_core_engine.u_reader_0.reading &&
                      !tb_top.dut.u_core_engine.u_reader_0.settle &&
                      tb_top.dut.u_core_engine.u_reader_0.room &&
                      !tb_top.dut.u_core_engine.u_reader_0.issue;
  assign refused[1] = tb_top.dut.u_core_engine.u_reader_1.reading &&
                      !tb_top.dut.u_core_engine.u_reader_1.settle &&
                      tb_top.dut.u_core_engine.u_reader_1.room &&
                      !tb_top.dut.u_core_engine.u_reader_1.issue;
  assign lane_reads[0]   = tb_top.dut.u_core_engine.u_lane_0.state_valid_latched;
  assign lane_reads[1]   = tb_top.dut.u_core_engine.u_lane_1.state_valid_latched;
  assign lane_running[0] = tb_top.dut.u_core_engine.u_lane_0.running;
  assign lane_running[1] = tb_top.dut.u_core_engine.u_lane_1.running;
  assign lane_al[0]      = tb_top.dut.u_core_engine.u_lane_0.head_al;
  assign lane_al[1]      = tb_top.dut.u_core_engine.u_lane_1.head_al;

  // Request registers of the state memory. A read and a write reach the
  // block RAM the same number of cycles after their registers, so they are
  // compared at the registers.
  wire [1:0]  read_en  = {tb_top.dut.u_core_engine.u_reader_1.rd_en, tb_top.dut.u_core_engine.u_reader_0.rd_en};
  wire [5:0]  read_bank [2];
  wire [8:0]  read_row [2];
  wire [1:0]  write_en = tb_top.dut.u_core_engine.wr_en;
  wire [5:0]  write_bank [2];
  wire [8:0]  write_row [2];

  assign read_bank[0]  = tb_top.dut.u_core_engine.u_reader_0.rd_bank;
  assign read_bank[1]  = tb_top.dut.u_core_engine.u_reader_1.rd_bank;
  assign read_row[0]   = tb_top.dut.u_core_engine.u_reader_0.rd_row;
  assign read_row[1]   = tb_top.dut.u_core_engine.u_reader_1.rd_row;
  assign write_bank[0] = tb_top.dut.u_core_engine.wr_bank[5:0];
  assign write_bank[1] = tb_top.dut.u_core_engine.wr_bank[11:6];
  assign write_row[0]  = tb_top.dut.u_core_engine.wr_row[8:0];
  assign write_row[1]  = tb_top.dut.u_core_engine.wr_row[17:9];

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
    bit    held;             // the reader waited for a resolution before this AL
    int    slot_wait;        // cycles the reader waited for an output slot before it
    int    hold;             // refused readout cycles
    int    hold_noread;      // of them, with no update read behind them
    int    ahead;            // blocks ahead of it at its first refusal
    int    peak;             // assigned blocks in the output buffer during its hold
    int    cause;            // sounding of the update block that held it
  } readout_t;

  readout_t lane_queue[2][$];
  bit       al_wait_seen[2];
  int       slot_wait[2];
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
    int     hold_sum[2];      // holds of this sounding's ALs
    int     meetings[2];      // meetings of this sounding's ALs
    int     caused[2];        // meetings that this sounding's update blocks caused
    int     caused_hold[2];
    int     distance[2];      // largest distance from an update block to its reader
    bit     overlapped;       // its update blocks ran while an older sounding was read out
    int     resume_al;        // first AL after its readout last waited for a resolution
    int     resume_seq;
    longint sent_resume;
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
  int run_lane_meetings[2] = '{0, 0};
  int run_peak = 0;
  longint run_span = 0;
  int run_measured = 0;
  int run_checked = 0;
  int run_distance = -256;
  int run_shared_writes = 0;
  real run_latency_us = 0.0;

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
      entry.caused[p] = 0;
      entry.caused_hold[p] = 0;
      entry.distance[p] = -256;
      entry.total[p] = 0;
    end
    entry.overlapped = 1'b0;
    entry.resume_al = 0;
    entry.resume_seq = -1;
    entry.sent_resume = -1;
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

  // The 1 ms runs from the last pilot block of the number, or from the end
  // of its window when the front end did not deliver it whole, as in the
  // latency check of the testbench.
  function automatic realtime latency_reference(input int number);
    realtime reference;
    bit      whole;
    if (!tb_top.pilot_end.exists(number))
      return -1.0;
    reference = tb_top.pilot_end[number];
    whole = tb_top.pilot_complete.exists(number) && &tb_top.pilot_complete[number];
    if (!whole && tb_top.pilot_start[number] + tb_top.pilot_window[number] * 1000.0 > reference)
      reference = tb_top.pilot_start[number] + tb_top.pilot_window[number] * 1000.0;
    return reference;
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
    void'($value$plusargs("bound_latency_us=%d", latency_bound_us));
    void'($value$plusargs("plant=%s", plant));
    wait (tb_top.started);
    armed = tb_top.case_name.len() > 5 && tb_top.case_name.substr(0, 4) == "full_";
    if (armed)
      tb_top.note($sformatf("readout bound: %0d per AL, hold %0d, %0d meetings and %0d hold per lane, %0d ahead",
                            al_bound, hold_bound, meeting_bound, hold_sum_bound, ahead_bound));
  end

  // MONITOR
  bit       report_due = 1'b0;       // AL 255 handed out, its report not yet done
  int       last_al_done = -1;
  bit [1:0] lane_started = '0;
  bit [1:0] window_open = '0;
  int       window_al[2];
  int       met_al_of_seq[int];
  int       met_number_of_seq[int];

  always @(posedge clk) begin
    if (armed && rst) begin
      // A core reset ends every record. The full-length cases have none.
      for (int p = 0; p < 2; p++) begin
        lane_queue[p].delete();
        al_wait_seen[p] = 1'b0;
        slot_wait[p] = 0;
        last_done_valid[p] = 1'b0;
      end
      window_open = '0;
      report_due = 1'b0;
    end else if (armed) begin
      cycle++;

      // Environment waits
      // A wait for an output slot delays the AL by at most its own length,
      // while a wait for a resolution can drain the interpolator.
      for (int p = 0; p < 2; p++)
        if (hand_ready[p] && no_al)
          al_wait_seen[p] = 1'b1;
        else if (hand_ready[p] && no_slot)
          slot_wait[p]++;

      // Update blocks
      // The distance runs from the reader's AL to the lane's AL in the order
      // of readout, so 128 is the shared bank.
      for (int p = 0; p < 2; p++) begin
        if (lane_running[p] && lane_reads[p] && !lane_started[p]) begin
          int distance;
          open_sounding(int'(ing_num));
          distance = (ing_num != ro_num ? 256 : 0) + int'(lane_al[p]) - int'(reading_al[p]);
          if (distance > soundings[int'(ing_num)].distance[p])
            soundings[int'(ing_num)].distance[p] = distance;
          if (distance > run_distance)
            run_distance = distance;
        end
        lane_started[p] = lane_running[p] && lane_reads[p];
        if (lane_running[p] && lane_reads[p] && split && plant != "own_ingest") begin
          open_sounding(int'(ing_num));
          soundings[int'(ing_num)].overlapped = 1'b1;
        end
      end

      // Hand-out
      if (fire) begin
        readout_t entry;
        int p;
        p = int'(ro_al[0]);
        if (report_due)
          bound_miss("report", $sformatf("sounding %04x AL %0d handed out before the report of the sounding before was done",
                                ro_num, ro_al[7:0]));
        report_due = tb_top.reports_expected && ro_al[7:0] == 8'd255;
        entry.al = int'(ro_al[7:0]);
        entry.number = int'(ro_num);
        entry.seq = int'(seq);
        // The first AL of each lane in a sounding also waits for the hand-over
        // from the sounding before.
        entry.held = al_wait_seen[p] || !last_done_valid[p] || entry.al < 2;
        entry.slot_wait = slot_wait[p];
        entry.hold = 0;
        entry.hold_noread = 0;
        entry.ahead = -1;
        entry.peak = 0;
        entry.cause = -1;
        open_sounding(entry.number);
        if (entry.al == 0 || (al_wait_seen[p] && entry.al >= 2)) begin
          soundings[entry.number].resume_al = entry.al;
          soundings[entry.number].resume_seq = entry.seq;
        end
        al_wait_seen[p] = 1'b0;
        slot_wait[p] = 0;
        lane_queue[p].push_back(entry);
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
            if (lane_queue[p][index].hold == 0) begin
              lane_queue[p][index].ahead = lane_queue[p][index].seq - link_sent;
              lane_queue[p][index].cause = int'(ing_num);
            end
            lane_queue[p][index].hold++;
            if (int'(outstanding) > lane_queue[p][index].peak)
              lane_queue[p][index].peak = int'(outstanding);
            if (!lane_reads[p])
              lane_queue[p][index].hold_noread++;
          end
        end

      // Snapshot
      // No state of an AL may be written between its reader's first and last
      // read. The lane writes the shared bank during a meeting, but the
      // other AL's rows.
      for (int p = 0; p < 2; p++) begin
        if (read_en[p] && read_row[p][7:0] == 8'd0) begin
          window_open[p] = 1'b1;
          window_al[p] = {read_row[p][8], read_bank[p], 1'(p)};
        end
        if (window_open[p] && write_en[p] && int'(write_bank[p]) == (window_al[p] >> 1) % 64) begin
          bit same_rows;
          same_rows = write_row[p][8] == 1'(window_al[p] >> 7);
          if (plant == "mix")
            same_rows = !same_rows;
          if (same_rows)
            bound_miss("snapshot", $sformatf("state write to row %0d of bank %0d while reader %0d reads AL %0d",
                                  write_row[p], write_bank[p], p, window_al[p]));
          else
            run_shared_writes++;
        end
        if (read_en[p] && read_row[p][7:0] == 8'd255)
          window_open[p] = 1'b0;
      end

      // Completions
      // Lane 1 writes the report after AL 255, and it is given no block
      // from the hand-out of AL 255 until the report is done.
      for (int p = 0; p < 2; p++)
        if (done[p]) begin
          readout_t entry;
          if (lane_queue[p].size() == 0 && p == 1 && report_due && last_al_done == 255) begin
            report_due = 1'b0;
          end else if (lane_queue[p].size() == 0) begin
            bound_miss("records", $sformatf("lane %0d finished a block it was never given", p));
          end else begin
            entry = lane_queue[p].pop_front();
            last_al_done = entry.al;
            finish_al(p, entry, last_done_valid[p] ? cycle - last_done[p] : -1);
          end
          last_done[p] = cycle;
          last_done_valid[p] = 1'b1;
        end

      // Output buffer
      foreach (soundings[number])
        if (soundings[number].sent_last < 0 && soundings[number].seq_first >= 0 &&
            int'(outstanding) > soundings[number].peak)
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
      if (met_al_of_seq.exists(link_sent)) begin
        meeting_latency(met_number_of_seq[link_sent], met_al_of_seq[link_sent]);
        met_al_of_seq.delete(link_sent);
        met_number_of_seq.delete(link_sent);
      end
      foreach (soundings[number]) begin
        if (soundings[number].seq_first == link_sent)
          soundings[number].sent_first = cycle;
        if (soundings[number].resume_seq == link_sent)
          soundings[number].sent_resume = cycle;
        if (soundings[number].seq_last == link_sent) begin
          soundings[number].sent_last = cycle;
          finish_sounding(number);
        end
      end
      link_sent++;
    end
  end

  // The rest of the sounding needs at least one block time per AL after the
  // met block, so its last output can leave no earlier than that.
  function automatic void meeting_latency(input int number, input int al);
    realtime reference = latency_reference(number);
    real     projected;
    if (reference < 0.0)
      return;
    projected = ($realtime + (255 - al) * BLOCK_NS - reference) / 1000.0;
    if (projected > latency_bound_us)
      bound_miss("latency", $sformatf("sounding %04x AL %0d met its lane and leaves the sounding's last output at least %0.1f us after its last pilot or window, bound %0d us",
                            number, al, projected, latency_bound_us));
  endfunction

  // PER AL
  function automatic void finish_al(input int p, input readout_t entry, input longint interval);
    int    number = entry.number;
    string name = $sformatf("sounding %04x AL %0d", number, entry.al);

    if (entry.hold > 0) begin
      int cause = entry.cause;
      open_sounding(cause);
      soundings[number].meetings[p]++;
      soundings[number].hold_sum[p] += entry.hold;
      soundings[cause].caused[p]++;
      soundings[cause].caused_hold[p] += entry.hold;
      run_meetings++;
      run_lane_meetings[p]++;
      met_al_of_seq[entry.seq] = entry.al;
      met_number_of_seq[entry.seq] = number;
      if (entry.hold > soundings[number].worst_hold[p])
        soundings[number].worst_hold[p] = entry.hold;
      if (entry.hold > run_worst_hold)
        run_worst_hold = entry.hold;
      tb_top.note($sformatf("readout bound: %s meets update lane %0d of sounding %04x, hold %0d, %0d blocks ahead, buffer %0d of %0d, readout %0d after %0d waiting for a slot",
                            name, p, cause, entry.hold, entry.ahead, entry.peak, depth_bound, interval,
                            entry.slot_wait));
      if (entry.hold > hold_bound)
        bound_miss("hold", $sformatf("%s held %0d cycles, bound %0d", name, entry.hold, hold_bound));
      if (entry.hold_noread > 0)
        bound_miss("hold without reads", $sformatf("%s held %0d cycles by an update block that reads nothing",
                              name, entry.hold_noread));
      if (soundings[cause].caused[p] > meeting_bound)
        bound_miss("meetings", $sformatf("%s is meeting %0d of lane %0d caused by sounding %04x, bound %0d",
                              name, soundings[cause].caused[p], p, cause, meeting_bound));
      if (soundings[cause].caused_hold[p] > hold_sum_bound)
        bound_miss("hold per sounding", $sformatf("%s brings the holds of lane %0d caused by sounding %04x to %0d cycles, bound %0d",
                              name, p, cause, soundings[cause].caused_hold[p], hold_sum_bound));
      if (entry.ahead < ahead_bound)
        bound_miss("ahead", $sformatf("%s held with %0d blocks ahead of it in the output buffer, %0d needed",
                              name, entry.ahead, ahead_bound));
      if (entry.peak > depth_bound)
        bound_miss("depth", $sformatf("%s held with %0d blocks assigned, depth %0d", name, entry.peak, depth_bound));
      if (cause == number && !soundings[number].overlapped)
        bound_miss("own ingest", $sformatf("%s meets its own sounding's update lane, whose readout was never held back",
                              name));
    end

    // The first AL of a lane and an AL that waited for a resolution include
    // pipeline fill, so they are counted but not bounded. A wait for an
    // output slot is added to the bound and left out of the figures.
    if (entry.held || interval < 0) begin
      soundings[number].unmeasured[p]++;
      return;
    end
    soundings[number].measured[p]++;
    soundings[number].total[p] += interval - entry.slot_wait;
    run_measured++;
    if (entry.hold > 0) begin
      if (interval - entry.slot_wait - entry.hold > soundings[number].worst_meeting[p])
        soundings[number].worst_meeting[p] = int'(interval) - entry.slot_wait - entry.hold;
      if (interval - entry.slot_wait > run_worst_meeting)
        run_worst_meeting = int'(interval) - entry.slot_wait;
    end else begin
      if (interval - entry.slot_wait > soundings[number].worst[p])
        soundings[number].worst[p] = int'(interval) - entry.slot_wait;
      if (interval - entry.slot_wait > run_worst)
        run_worst = int'(interval) - entry.slot_wait;
    end
    if (interval > al_bound + entry.hold + entry.slot_wait)
      bound_miss("per AL", $sformatf("%s took %0d cycles on lane %0d, bound %0d%s%s", name, interval, p,
                            al_bound + entry.hold + entry.slot_wait,
                            entry.hold > 0 ? $sformatf(" with its hold of %0d", entry.hold) : "",
                            entry.slot_wait > 0 ? $sformatf(" and %0d waiting for a slot", entry.slot_wait) : ""));
  endfunction

  // PER SOUNDING
  function automatic void finish_sounding(input int number);
    sounding_t s = soundings[number];
    longint    span = s.sent_last - s.sent_first;
    longint    resumed = s.sent_last - s.sent_resume;
    longint    resumed_bound = longint'(span_bound - s.resume_al * BLOCK_NS / 10.0);
    realtime   reference = latency_reference(number);
    real       latency = reference < 0.0 ? -1.0 : ($realtime - reference) / 1000.0;

    run_checked++;
    if (s.peak > run_peak)
      run_peak = s.peak;
    if (latency > run_latency_us)
      run_latency_us = latency;
    for (int p = 0; p < 2; p++) begin
      tb_top.note($sformatf("readout bound: sounding %04x lane %0d: %0d ALs in %0d cycles, %0d with fill, worst %0d",
                            number, p, s.measured[p], s.total[p], s.unmeasured[p], s.worst[p]));
      tb_top.note($sformatf("readout bound: sounding %04x lane %0d: %0d meetings, %0d hold cycles, worst %0d plus its hold",
                            number, p, s.meetings[p], s.hold_sum[p], s.worst_meeting[p]));
      tb_top.note($sformatf("readout bound: sounding %04x lane %0d: its update blocks caused %0d meetings and %0d hold cycles, largest distance %0d",
                            number, p, s.caused[p], s.caused_hold[p], s.distance[p]));
      if (s.total[p] > longint'(s.measured[p]) * al_bound + s.hold_sum[p])
        bound_miss("per sounding", $sformatf("sounding %04x lane %0d took %0d cycles for %0d ALs, bound %0d",
                              number, p, s.total[p], s.measured[p],
                              longint'(s.measured[p]) * al_bound + s.hold_sum[p]));
    end
    tb_top.note($sformatf("readout bound: sounding %04x: link span %0d cycles, %0d from AL %0d, output buffer peak %0d of %0d, latency %0.1f us%s",
                          number, span, resumed, s.resume_al, s.peak, depth_bound, latency,
                          s.overlapped ? ", update behind an older readout" : ""));
    if (latency > latency_bound_us)
      bound_miss("latency", $sformatf("sounding %04x: last output %0.1f us after its last pilot or window, bound %0d us",
                            number, latency, latency_bound_us));

    // A readout that waited for a resolution leaves a gap on the link, so
    // the blocks count from the first AL after its last wait.
    if (s.resume_al < 8 && span > run_span)
      run_span = span;
    if (s.sent_first < 0 || s.seq_first < 0 || s.sent_resume < 0)
      bound_miss("span", $sformatf("sounding %04x ended without its AL 0 on the link", number));
    else if (resumed > resumed_bound)
      bound_miss("span", $sformatf("sounding %04x took %0d cycles on the output link from AL %0d, bound %0d",
                            number, resumed, s.resume_al, resumed_bound));
  endfunction

  // COMPLETENESS
  // Every sounding that was read out must have been checked by the time its
  // last expected block arrives at the pins, and a run with no sounding
  // checked fails. A case that names a number of meetings must show them
  // on both lanes, and each meeting must have put the snapshot check to work.
  initial begin
    wait (tb_top.started);
    #1.0;
    if (armed) begin
      wait (tb_top.entry_first.size() != 0 && tb_top.entry_next == tb_top.entry_first.size());
      meetings_min = tb_top.meetings_expected;
      void'($value$plusargs("bound_meetings_min=%d", meetings_min));
      if (run_checked == 0)
        bound_miss("completeness", "no sounding reached the output link whole");
      foreach (soundings[number])
        if (soundings[number].seq_last >= 0 && soundings[number].sent_last < 0)
          bound_miss("completeness", $sformatf("AL 255 of sounding %04x arrived before its check ran", number));
      for (int p = 0; p < 2; p++)
        if (run_lane_meetings[p] < meetings_min)
          bound_miss("completeness", $sformatf("lane %0d met its update lane %0d times, the case needs %0d",
                                p, run_lane_meetings[p], meetings_min));
      if (run_meetings > 0 && run_shared_writes == 0)
        bound_miss("completeness", "meetings without a write to a bank under readout");
      $display("BOUND %s: %0d soundings checked, %0d ALs bounded, worst %0d cycles per AL, worst meeting AL %0d",
               tb_top.case_name, run_checked, run_measured, run_worst, run_worst_meeting);
      $display("BOUND %s: %0d meetings (%0d and %0d per lane), worst hold %0d cycles, output buffer peak %0d, worst link span %0d cycles",
               tb_top.case_name, run_meetings, run_lane_meetings[0], run_lane_meetings[1], run_worst_hold, run_peak,
               run_span);
      $display("BOUND %s: largest distance %0d, %0d writes to a bank under readout, worst latency %0.1f us",
               tb_top.case_name, run_distance, run_shared_writes, run_latency_us);
      foreach (misses_of[check])
        $display("BOUND %s: %0d misses of the %s check", tb_top.case_name, misses_of[check], check);
    end
  end

endmodule

bind tb_top tb_readout_bound readout_bound ();
