// Behavioural model of the ECP5 global clock buffer with its enable.
`timescale 1ns / 1ps

module DCCA (CLKI, CE, CLKO);
    input CLKI;
    input CE;
    output CLKO;

    assign CLKO = CLKI & CE;
endmodule
