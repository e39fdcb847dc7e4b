// Repeated snapshot of a vector from another clock domain into reg_clk.
module host_snapshot #(
  parameter int WIDTH     = 32,
  parameter int OLD_LIMIT = 256    // reg_clk cycles without a snapshot before it is old
) (
  input  logic             reg_clk,
  input  logic             rst_reg,
  input  logic             far_clk,
  input  logic             rst_far,
  input  logic [WIDTH-1:0] far_data,
  output logic [WIDTH-1:0] snapshot,
  output logic             fresh,        // pulse, snapshot has just been loaded
  output logic             old
);

  localparam int AGE_BITS = $clog2(OLD_LIMIT + 1);

  logic idle;
  logic far_valid;

  // A snapshot request carries no data and is simply repeated after a
  // time-out, so those outputs stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  host_handshake #(
    .REQ_WIDTH (1),
    .RSP_WIDTH (WIDTH)
  ) u_handshake (
    .reg_clk      (reg_clk),
    .rst_reg      (rst_reg),
    .start        (idle),
    .start_data   (1'b0),
    .idle         (idle),
    .done         (fresh),
    .timeout      (),
    .response     (snapshot),
    .far_clk      (far_clk),
    .rst_far      (rst_far),
    .far_valid    (far_valid),
    .far_request  (),
    .far_done     (far_valid),
    .far_response (far_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // AGE
  logic [AGE_BITS-1:0] age;

  always_ff @(posedge reg_clk or posedge rst_reg) begin
    if (rst_reg)                           age <= '0;
    else if (fresh)                        age <= '0;
    else if (age != AGE_BITS'(OLD_LIMIT))  age <= age + 1'b1;
  end

  assign old = (age == AGE_BITS'(OLD_LIMIT));

endmodule
