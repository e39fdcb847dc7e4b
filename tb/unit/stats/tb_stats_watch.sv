`timescale 1ns / 1ps

// Write port of the statistics block RAM. A write is stamped with the cycle
// number that the checks of tb_stats give the cycle in which it is presented.
module tb_stats_watch (
  input logic       clk,
  input logic       write,
  input logic [8:0] address
);

  initial
    tb_stats.watched_rams++;

  always @(negedge clk)
    if (write === 1'b1) begin
      tb_stats.row_written[address] = tb_stats.cycle + 1;
      tb_stats.last_write_row = int'(address);
      tb_stats.last_write_cycle = tb_stats.cycle + 1;
    end

endmodule

bind ebr_512x36 tb_stats_watch watch (
  .clk     (write_clk),
  .write   (write_on && write_enable != 4'b0000),
  .address (write_address)
);
