// Behavioural model of the ECP5 1:4 input DDR gearbox.
`timescale 1ns / 1ps
/* verilator lint_off PROCASSINIT */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off UNUSEDPARAM */

module IDDRX2F (D, SCLK, ECLK, RST, ALIGNWD, Q3, Q2, Q1, Q0);
    parameter GSR = "ENABLED";
    input D;
    input SCLK;
    input ECLK;
    input RST;
    input ALIGNWD;
    output Q3;
    output Q2;
    output Q1;
    output Q0;

    reg       rise_sample = 1'b0;
    reg [3:0] shift = 4'd0;         // bit 0 oldest
    reg [3:0] word = 4'd0;

    // CAPTURE
    always @(posedge ECLK or posedge RST) begin
        if (RST)
            rise_sample <= 1'b0;
        else
            rise_sample <= D;
    end

    // Bits move on the falling edge so that the word is stable when SCLK rises together with
    // ECLK. The word seen at an SCLK edge holds the two edge clock cycles before it.
    always @(negedge ECLK or posedge RST) begin
        if (RST)
            shift <= 4'd0;
        else
            shift <= {D, rise_sample, shift[3:2]};
    end

    // TRANSFER
    always @(posedge SCLK or posedge RST) begin
        if (RST)
            word <= 4'd0;
        else
            word <= shift;
    end

    always @(posedge ALIGNWD) begin
        if (!RST)
            $error("IDDRX2F model: ALIGNWD is not modelled, tie it low");
    end

    assign {Q3, Q2, Q1, Q0} = word;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on SYNCASYNCNET */
/* verilator lint_on UNUSEDPARAM */
