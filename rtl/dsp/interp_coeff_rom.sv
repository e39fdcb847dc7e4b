// Interpolator tap ROM, 8 sets x 16 rows x 8 taps of {Q, I}.
module interp_coeff_rom #(
  parameter COEFF_FILE = "rtl/gen/interp_coeffs.mem"
) (
  input  logic        clk,
  input  logic        en,
  input  logic [9:0]  addr,                  // set*128 + row*8 + tap
  output logic [35:0] data                   // two cycles after addr
);

  logic [35:0] rom [0:1023];
  logic [35:0] rom_out;

  initial
    $readmemh(COEFF_FILE, rom);

  // The EBR output is registered once more in the fabric because its clock
  // to output delay of about 4 ns leaves too little for the route to the tap
  // store.
  always_ff @(posedge clk) begin
    if (en)
      rom_out <= rom[addr];
    data <= rom_out;
  end

endmodule
