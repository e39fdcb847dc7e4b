// Behavioural model of the ECP5 edge clock divider in its divide-by-2 mode.
`timescale 1ns / 1ps
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */

module CLKDIVF (CLKI, RST, ALIGNWD, CDIVX);
    parameter GSR = "DISABLED";
    parameter DIV = "2.0";
    input CLKI;
    input RST;
    input ALIGNWD;
    output CDIVX;

    reg divided = 1'b0;
    reg align_last = 1'b0;

    initial begin
        if (DIV != "2.0")
            $error("CLKDIVF model: only DIV \"2.0\" is modelled, got %s", DIV);
    end

    // DIVIDER
    // The output rises on the first CLKI edge after RST falls. A rising ALIGNWD holds the
    // output for one CLKI cycle, which slips the divided clock by one edge clock period.
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            divided <= 1'b0;
            align_last <= 1'b0;
        end else begin
            align_last <= ALIGNWD;
            if (!(ALIGNWD && !align_last))
                divided <= ~divided;
        end
    end

    assign CDIVX = divided;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
