// Shared sizes and helpers of the core engine.
package core_pkg;

  // STATE MEMORY
  localparam int READ_LATENCY = 7;   // request register to read-data register
  localparam int WRITE_LATENCY = 3;  // write register to the EBR write edge

  // UPDATE LANE
  localparam int BLOCK_QUEUE_DEPTH = 4;
  localparam int PILOT_FIFO_PAIRS = 8;

  // READOUT
  localparam int STATE_FIFO_DEPTH = 512;  // one block RAM

  // SOUNDING NUMBERS
  function automatic logic is_newer(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] diff;
    diff = a - b;
    return diff != 16'd0 && diff < 16'h8000;
  endfunction

  // ARITHMETIC
  // The range test looks at the three top bits only, so synthesis does not
  // build two more carry chains behind the adder that feeds it.
  function automatic logic signed [17:0] sat18(input logic signed [19:0] x);
    if (x[19:17] == 3'b000 || x[19:17] == 3'b111) return x[17:0];
    return x[19] ? -18'sd131072 : 18'sd131071;
  endfunction

endpackage
