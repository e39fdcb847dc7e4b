// Reads every word of the synthesized tap ROM and compares it with the file.
`timescale 1ns / 1ps

module tb_rom_netlist;

  logic        clk = 1'b0;
  logic [9:0]  addr = '0;
  logic [35:0] data;
  logic [35:0] expected [0:1023];
  int          bad = 0;

  interp_coeff_rom u_rom (.clk(clk), .en(1'b1), .addr(addr), .data(data));

  initial begin
    $readmemh("rtl/gen/interp_coeffs.mem", expected);
    for (int a = 0; a < 1024; a++) begin
      addr = 10'(a);
      repeat (2) begin
        #5 clk = 1'b1;
        #5 clk = 1'b0;
      end
      if (data !== expected[a]) begin
        bad++;
        if (bad <= 5)
          $display("ERROR word %0d: %h, expected %h", a, data, expected[a]);
      end
    end
    if (bad == 0)
      $display("PASS tb_rom_netlist");
    else
      $display("FAIL tb_rom_netlist: %0d of 1024 words differ", bad);
    $finish;
  end

endmodule
