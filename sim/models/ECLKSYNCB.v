// Behavioural model of the ECP5 edge clock synchronizer with its glitch-free stop.
`timescale 1ns / 1ps
/* verilator lint_off PROCASSINIT */

module ECLKSYNCB (ECLKI, STOP, ECLKO);
    input ECLKI;
    input STOP;
    output ECLKO;

    // STOP passes two flops on the falling edge, so the gate only moves while ECLKI is low
    // and the output never carries a runt pulse. A stopped output rests low.
    reg stop_meta = 1'b0;
    reg stop_sync = 1'b0;

    always @(negedge ECLKI) begin
        stop_meta <= STOP;
        stop_sync <= stop_meta;
    end

    assign ECLKO = ECLKI & ~stop_sync;

endmodule
/* verilator lint_on PROCASSINIT */
