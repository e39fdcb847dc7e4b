// Output block sequence: slot assignment, in-order commit, quality report, transmit flush and deadline watch.
module core_out_seq (
  input  logic        clk,
  input  logic        rst,

  // ASSIGNMENT
  output logic        can_assign,
  output logic        can_start,         // a reader may take the first AL of the restarted sequence
  output logic [2:0]  slot,
  input  logic        assign_fire,
  input  logic        assign_lane,
  input  logic        assign_calset,
  input  logic        assign_last,       // AL 255 of its sounding
  input  logic        assign_watch,      // the watch of its sounding runs
  input  logic [31:0] assign_pilot_us,   // time of the take of its last accepted block
  input  logic [15:0] assign_num,        // with assign_last, sounding of the report
  input  logic [1:0]  assign_report_set,

  // READOUT COMPLETION
  input  logic [1:0]  block_done,

  // QUALITY REPORT
  output logic        report_start,
  output logic [2:0]  report_slot,
  output logic [15:0] report_num,
  output logic [1:0]  report_set,
  output logic        free_valid,
  output logic [1:0]  free_set,

  // OUTPUT BUFFER
  input  logic [7:0]  ob_free,
  output logic        ob_commit,
  input  logic [3:0]  ob_sent,
  input  logic        ob_ready,
  input  logic        ob_flush,
  (* keep *) output logic ob_ready_q,  // ob_ready a cycle later, for the readout hand-out
  output logic        flush_hold,        // from a transmit flush until the sequence restarts

  input  logic [31:0] now_us,
  output logic [1:0]  set_busy,
  output logic [31:0] cnt_sent,
  output logic [31:0] cnt_lost,
  output logic [31:0] cnt_deadline,
  output logic        deadline_miss
);

  // LOCAL RESET
  // keep stops synthesis from merging this copy with those of other units.
  logic rst_local;

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) rst_local <= 1'b1;
    else     rst_local <= 1'b0;
  end

  // FLUSH STATUS
  // ob_ready and ob_flush come from the transmitter's handshake state at the
  // far edge of the die. Both are registered here so that the wire has a whole
  // cycle, and every load below takes the copy. The output buffer's write gate
  // takes its own copy on the same edge.
  logic ob_flush_q;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      ob_ready_q <= 1'b0;
      ob_flush_q <= 1'b0;
    end else begin
      ob_ready_q <= ob_ready;
      ob_flush_q <= ob_flush;
    end
  end

  localparam int QD = 16;

  // SEQUENCE
  logic [15:0] seq;
  logic [15:0] sent_total;
  logic [3:0]  sent_prev;
  logic        sent_synced;
  logic [3:0]  sent_delta;
  logic [15:0] outstanding;

  assign slot        = seq[2:0];
  assign sent_delta  = ob_sent - sent_prev;
  assign outstanding = seq - sent_total;

  // QUALITY REPORT STATE
  // The report is block 257 of its sounding. It becomes due with the
  // assignment of AL 255, takes the next slot on lane 1, and holds every
  // further assignment until lane 1 reports it done.
  logic        report_due;       // AL 255 assigned, no slot yet
  logic        report_waiting;   // slot assigned, writer not started
  logic        report_writing;
  logic        report_hold;      // from AL 255's assignment to the report's block_done
  logic        report_live;      // its set is bound
  logic        report_fire;
  logic [4:0]  lane1_open;       // lane 1 blocks assigned and not done, the report excluded
  logic        fire;             // an AL or the report takes the next slot

  assign fire = assign_fire || report_fire;

  // COMMIT QUEUE
  // One entry per assigned block in sequence order. Blocks finish in order
  // within a lane, so a count of done pulses per lane is enough.
  logic [QD-1:0] queue_lane;
  logic [QD-1:0] queue_calset;
  logic          report_in_queue;
  logic [3:0]    report_entry;
  logic          head_report;
  logic [4:0]    queue_wr;
  logic [4:0]    queue_rd;
  logic [4:0]    done_pending [2];
  logic          head_lane;
  logic          pop;
  logic          queue_empty;
  logic [4:0]    set_count [2];

  assign queue_empty = queue_wr == queue_rd;
  assign head_report = report_in_queue && queue_rd[3:0] == report_entry;
  assign head_lane   = queue_lane[queue_rd[3:0]];
  assign pop         = !queue_empty && done_pending[head_lane] != '0;
  // The slot and count check is registered and one cycle old. The sequencer
  // never assigns in two consecutive cycles, so it never acts on a stale one.
  logic room_q;

  // ob_flush is high only in a cycle where ob_ready is low, so ob_ready_q
  // alone covers both.
  assign can_assign  = room_q && ob_ready_q && !flush_hold && !report_hold;
  assign report_fire = room_q && ob_ready_q && !flush_hold && report_due;

  // RESTART
  // Once the blocks assigned before a flush have drained, the first AL of the
  // new sequence may go to its reader while ob_ready_q is still low. Its
  // assignment then comes in the first cycle of ob_ready_q, when the hold ends,
  // so its first word can be taken in that cycle.
  logic restart_q;

  assign can_start = restart_q && !ob_ready_q;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      restart_q <= 1'b0;
    else
      restart_q <= flush_hold && queue_empty && !ob_ready_q;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (ob_flush_q && ob_ready_q)
      $error("ob_flush while ob_ready");
    if (assign_fire && !can_assign && !(flush_hold && ob_ready_q && queue_empty))
      $error("assignment outside a free slot and the restart cycle");
  end
`endif

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      room_q <= 1'b0;
    else
      room_q <= ob_free[seq[2:0]] && outstanding < 16'd8 && (queue_wr - queue_rd) != 5'(QD) &&
                !fire;
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      queue_lane[queue_wr[3:0]]   <= assign_lane || report_fire;
      queue_calset[queue_wr[3:0]] <= assign_calset;
    end
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      queue_wr        <= '0;
      queue_rd        <= '0;
      done_pending[0] <= '0;
      done_pending[1] <= '0;
      set_count[0]    <= '0;
      set_count[1]    <= '0;
      ob_commit       <= 1'b0;
    end else begin
      if (fire)
        queue_wr <= queue_wr + 1'b1;
      if (pop)
        queue_rd <= queue_rd + 1'b1;
      for (int p = 0; p < 2; p++) begin
        done_pending[p] <= done_pending[p] + 5'(block_done[p]) - 5'(pop && head_lane == 1'(p));
        set_count[p]    <= set_count[p] + 5'(assign_fire && assign_calset == 1'(p)) -
                           5'(pop && !head_report && queue_calset[queue_rd[3:0]] == 1'(p));
      end
      ob_commit <= pop && !flush_hold && !ob_flush_q;
    end
  end

  assign set_busy = {set_count[1] != '0, set_count[0] != '0};

  // TRANSMIT FLUSH
  // Blocks that were assigned before the flush still finish in the readout
  // lanes, so the sequence restarts at zero only after they have all
  // drained. The hold itself ends with ob_ready_q.
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      flush_hold <= 1'b0;
      seq        <= '0;
      sent_total <= '0;
      sent_synced <= 1'b0;
      cnt_sent   <= '0;
      cnt_lost   <= '0;
    end else begin
      if (ob_flush_q) begin
        flush_hold <= 1'b1;
        cnt_lost   <= cnt_lost + 32'(outstanding) + 32'(report_due);
      end else if (flush_hold && queue_empty) begin
        flush_hold <= !ob_ready_q;
        seq        <= 16'(assign_fire);
        sent_total <= '0;
      end else if (fire) begin
        seq <= seq + 1'b1;
      end

      // ob_sent is only followed, not counted, in the first cycle after reset
      // and while the output buffer refuses transfers, since its count may
      // restart at zero then.
      sent_synced <= 1'b1;
      if (sent_synced && ob_ready_q && !flush_hold && !ob_flush_q) begin
        sent_total <= sent_total + 16'(sent_delta);
        cnt_sent   <= cnt_sent + 32'(sent_delta);
      end
    end
  end

  always_ff @(posedge clk)
    sent_prev <= ob_sent;

  // REPORT SEQUENCE
  // A transmit flush drops a report that is due or not yet committed and
  // frees its set at once. A report that already has a slot still runs
  // through the writer, as an AL handed out before the flush does, because
  // its queue entry drains on its block_done.
  logic report_commit;

  assign report_commit = pop && head_report && !flush_hold && !ob_flush_q;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      report_due      <= 1'b0;
      report_in_queue <= 1'b0;
      report_waiting  <= 1'b0;
      report_writing  <= 1'b0;
      report_hold     <= 1'b0;
      report_live     <= 1'b0;
      report_start    <= 1'b0;
      lane1_open      <= '0;
      free_valid      <= 1'b0;
    end else begin
      lane1_open <= lane1_open + 5'(assign_fire && assign_lane) -
                    5'(block_done[1] && !report_writing);

      if (assign_fire && assign_last) begin
        report_due  <= 1'b1;
        report_hold <= 1'b1;
        report_live <= 1'b1;
      end else if (ob_flush_q && report_due) begin
        report_due  <= 1'b0;
        report_hold <= 1'b0;
      end else if (report_fire) begin
        report_due     <= 1'b0;
        report_waiting <= 1'b1;
      end

      if (report_fire)
        report_in_queue <= 1'b1;
      else if (pop && head_report)
        report_in_queue <= 1'b0;

      report_start <= report_waiting && lane1_open == '0;
      if (report_waiting && lane1_open == '0) begin
        report_waiting <= 1'b0;
        report_writing <= 1'b1;
      end else if (report_writing && block_done[1]) begin
        report_writing <= 1'b0;
        report_hold    <= 1'b0;
      end

      free_valid <= report_live && (ob_flush_q || report_commit);
      if (report_live && (ob_flush_q || report_commit))
        report_live <= 1'b0;
    end
  end

  // The report's words are read only with report_start, head_report and
  // free_valid, which the reset clears, so they take no reset.
  always_ff @(posedge clk) begin
    if (assign_fire && assign_last) begin
      report_num <= assign_num;
      report_set <= assign_report_set;
    end else if (report_fire && !ob_flush_q) begin
      report_slot <= seq[2:0];
    end

    if (report_fire)
      report_entry <= queue_wr[3:0];

    if (report_live && (ob_flush_q || report_commit))
      free_set <= report_set;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (assign_fire && assign_last && report_live)
      $error("AL 255 assigned while the report before still holds its set");
`endif

  // DEADLINE WATCH
  // The watch runs a cycle behind the assignment from copies of its inputs
  // taken every cycle, and its decision is registered before it acts, so
  // neither the hand-out nor the wide compares reach the counter in one cycle. watch_due is never set in the cycle after
  // it acted or after a new watch was armed, so it acts once per watch.
  logic        arm;
  logic        arm_watch;
  logic [15:0] arm_seq;
  logic [31:0] arm_us;
  logic        watch_valid;
  logic [15:0] watch_seq;
  logic [31:0] watch_us;
  logic [15:0] watch_gap;
  logic [31:0] watch_age;
  logic        watch_due;
  logic        watch_late;

  assign watch_gap = sent_total - watch_seq - 16'd1;
  assign watch_age = now_us - watch_us;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      arm           <= 1'b0;
      watch_valid   <= 1'b0;
      watch_due     <= 1'b0;
      cnt_deadline  <= '0;
      deadline_miss <= 1'b0;
    end else begin
      arm <= assign_fire && assign_last;
      watch_due <= watch_valid && watch_gap < 16'h8000 && !watch_due && !arm &&
                   !ob_flush_q && !flush_hold;

      deadline_miss <= watch_due && watch_late;
      if (watch_due && watch_late)
        cnt_deadline <= cnt_deadline + 1'b1;

      if (ob_flush_q || flush_hold)
        watch_valid <= 1'b0;
      else if (arm)
        watch_valid <= arm_watch;
      else if (watch_due)
        watch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    watch_late <= watch_age > 32'd1000;
    arm_watch  <= assign_watch;
    arm_seq    <= seq;
    arm_us     <= assign_pilot_us;
    if (arm) begin
      watch_seq <= arm_seq;
      watch_us  <= arm_us;
    end
  end

endmodule
