`timescale 1ns / 1ps

module tb_report_state;

  // PROBES
  // The report state of the output sequencer, the set binding of the
  // dispatcher, the clears of the statistics units and the testbench's own
  // output link receiver.
  wire        clk            = tb_top.dut.core_clk;
  wire        rst_core       = tb_top.dut.rst_core;
  wire        ob_flush       = tb_top.dut.u_core_engine.u_out.ob_flush_q;
  wire        report_due     = tb_top.dut.u_core_engine.u_out.report_due;
  wire        report_writing = tb_top.dut.u_core_engine.u_out.report_writing;
  wire        report_commit  = tb_top.dut.u_core_engine.u_out.report_commit;
  wire [15:0] report_num     = tb_top.dut.u_core_engine.u_out.report_num;
  wire [1:0]  report_set     = tb_top.dut.u_core_engine.u_out.report_set;
  wire        ing_valid      = tb_top.dut.u_core_engine.ing_valid;
  wire [15:0] ing_num        = tb_top.dut.u_core_engine.ing_num;
  wire [8:0]  in_al          = tb_top.dut.u_core_engine.in_al;
  wire [1:0]  ingest_set     = tb_top.dut.u_core_engine.report_set_i;
  wire [2:0]  set_bound      = tb_top.dut.u_core_engine.report_set_busy;
  wire        open_now       = tb_top.dut.u_core_engine.open_now;
  wire [15:0] open_num       = tb_top.dut.u_core_engine.open_num;
  wire [1:0]  open_set       = tb_top.dut.u_core_engine.next_report_set;
  wire [1:0]  clear_busy     = tb_top.dut.clear_busy;

  string plant = "";

  initial
    void'($value$plusargs("plant=%s", plant));

  // STATES
  // Each state is judged from the values of one core cycle. A report is
  // committed from the end of the clear that its commit starts until its
  // first group reaches the receiver.
  typedef enum int {FILLING, DUE, WRITING, COMMITTED, CLEARING, SENDING, STATES} state_t;

  bit   now_in[STATES];
  bit   committed = 1'b0;
  bit   clear_pending = 1'b0;         // the clear after the commit has not ended
  bit   clear_seen = 1'b0;
  bit   sending;

  function automatic int state_index(input string name);
    case (name)
      "filling":   return FILLING;
      "due":       return DUE;
      "writing":   return WRITING;
      "committed": return COMMITTED;
      "clearing":  return CLEARING;
      "sending":   return SENDING;
      default:     return -1;
    endcase
  endfunction

  function automatic string state_name(input int index);
    case (index)
      FILLING:   return "filling";
      DUE:       return "due";
      WRITING:   return "writing";
      COMMITTED: return "committed";
      CLEARING:  return "clearing";
      SENDING:   return "sending";
      default:   return "?";
    endcase
  endfunction

  function automatic string found();
    string text = "";
    for (int index = 0; index < STATES; index++)
      if (now_in[index])
        text = {text, text == "" ? "" : " and ", state_name(index)};
    return text == "" ? "no report state" : text;
  endfunction

  // The plant makes the hold wait for a later state than the one the case
  // names, so that the check at the reset must fire.
  function automatic int hold_index(input string name);
    int index = state_index(name);
    if (plant == "reset_state")
      return index == SENDING ? DUE : index + 1;
    return index;
  endfunction

  // HOLD AND CHECK
  // The hold of the reset write ends in the first core cycle in which the
  // report has entered the state after the hold began. Filling ends it at
  // once, because a sounding fills for hundreds of microseconds.
  bit   hold_active = 1'b0;
  bit   hold_blocked;                 // the state held when the hold began
  int   hold_target;

  // Every core and transmit reset prints what it found. One that a case
  // holds for a state must find it.
  function automatic void check_reset(input string domain);
    string name = tb_top.state_expected;
    int    expected = state_index(name);
    tb_top.note($sformatf("%s reset found %s, last report sounding %04x set %0d, ingest sounding %04x set %0d",
                          domain, found(), report_num, report_set, ing_num, ingest_set));
    if (name == "" || tb_top.state_domain != domain)
      return;
    tb_top.state_expected = "";
    if (expected < 0 || !now_in[expected])
      tb_top.miss($sformatf("%s reset found %s, expected the report %s", domain, found(), name));
  endfunction

  always @(posedge clk) begin
    if (rst_core || !tb_top.started) begin
      committed = 1'b0;
      clear_pending = 1'b0;
      hold_active = 1'b0;
      now_in = '{default: 1'b0};
    end else begin
      sending = tb_top.out_groups >= 0 && tb_top.current.report;
      now_in[FILLING]   = ing_valid && !in_al[8] && set_bound[ingest_set];
      now_in[DUE]       = report_due;
      now_in[WRITING]   = report_writing;
      now_in[COMMITTED] = committed && !clear_pending && !sending;
      now_in[CLEARING]  = clear_busy != 2'b00;
      now_in[SENDING]   = sending;
      if (report_commit) begin
        committed = 1'b1;
        clear_pending = 1'b1;
        clear_seen = 1'b0;
      end else if (sending || ob_flush) begin
        committed = 1'b0;
      end
      if (clear_busy != 2'b00)
        clear_seen = 1'b1;
      else if (clear_seen)
        clear_pending = 1'b0;

      // Hold
      if (tb_top.state_wanted != "" && !tb_top.state_entered) begin
        if (!hold_active) begin
          hold_active = 1'b1;
          hold_target = hold_index(tb_top.state_wanted);
          hold_blocked = now_in[hold_target] && hold_target != FILLING;
        end
        if (!now_in[hold_target])
          hold_blocked = 1'b0;
        else if (!hold_blocked)
          tb_top.state_entered = 1'b1;
      end else begin
        hold_active = 1'b0;
      end

      // Transmit reset
      // The flush acts on the report in the cycle of ob_flush.
      if (ob_flush)
        check_reset("transmit");

      // Set binding
      // Each opening takes the next expectation of the case, in order.
      if (open_now && tb_top.open_expected.size() != 0) begin
        int number;
        int set;
        int seen;
        number = tb_top.open_expected[0] >> 2;
        set = tb_top.open_expected[0] & 3;
        seen = int'(open_set);
        void'(tb_top.open_expected.pop_front());
        if (plant == "open_set")
          seen = (seen + 1) % 3;
        if (int'(open_num) != number || seen != set)
          tb_top.miss($sformatf("sounding %04x opened with report set %0d, expected sounding %04x with set %0d",
                                open_num, seen, number, set));
        else
          tb_top.note($sformatf("sounding %04x opened with report set %0d", open_num, seen));
      end
    end
  end

  // Core reset
  // The states are those of the last core cycle before rst_core rose.
  always @(posedge rst_core)
    if (tb_top.started && tb_top.reset_n)
      check_reset("core");

endmodule

bind tb_top tb_report_state report_state ();
