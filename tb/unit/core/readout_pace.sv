// Readout pace probe, bound into the top-level testbench by tb/unit/core/pace.
module readout_pace_dsp #(
  parameter int LANE = 0
) (
  input logic       clk,
  input logic       rst,
  input logic       promote,
  input logic [7:0] al,
  input logic       noest
);

  longint cycle;

  always @(posedge clk) begin
    if (rst)
      cycle <= 0;
    else
      cycle <= cycle + 1;
    if (!rst && promote)
      $display("PACE promote %0d %0d %0d %0d", LANE, al, noest, cycle);
  end

endmodule

module readout_pace_core (
  input logic       clk,
  input logic       rst,
  input logic [1:0] held,
  input logic       slot_wait
);

  longint cycle;
  logic   slot_wait_q;

  // The reader is held when it has a read to issue and the arbiter refuses
  // it. The sequencer waits for a slot when the output link
  // is the limit.
  always @(posedge clk) begin
    if (rst)
      cycle <= 0;
    else
      cycle <= cycle + 1;
    slot_wait_q <= !rst && slot_wait;
    if (!rst && slot_wait != slot_wait_q)
      $display("PACE slot_wait %0d %0d", slot_wait, cycle);
    for (int p = 0; p < 2; p++) begin
      if (!rst && held[p])
        $display("PACE held %0d %0d", p, cycle);
    end
  end

endmodule

bind readout_dsp readout_pace_dsp #(.LANE(LANE)) u_pace (
  .clk, .rst, .promote, .al (nx_al), .noest (nx_noest)
);

bind core_engine readout_pace_core u_pace (
  .clk,
  .rst,
  .held ({u_reader_1.reading && !u_reader_1.settle && u_reader_1.room && !reader_phase[1],
          u_reader_0.reading && !u_reader_0.settle && u_reader_0.room && !reader_phase[0]}),
  .slot_wait (ro_offer && !out_can_assign)
);
