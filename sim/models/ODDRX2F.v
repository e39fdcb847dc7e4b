// Behavioural model of the ECP5 4:1 output DDR gearbox.
`timescale 1ns / 1ps
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module ODDRX2F (SCLK, ECLK, RST, D3, D2, D1, D0, Q);
    parameter GSR = "ENABLED";
    input SCLK;
    input ECLK;
    input RST;
    input D3;
    input D2;
    input D1;
    input D0;
    output Q;

    reg [3:0] hold = 4'd0;
    reg [3:0] word = 4'd0;
    reg       loaded = 1'b0;        // toggles on every SCLK edge
    reg       taken = 1'b0;
    reg       second = 1'b0;        // second edge clock cycle of a word
    reg       out = 1'b0;

    // LOAD
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            hold <= 4'd0;
            loaded <= 1'b0;
        end else begin
            hold <= {D3, D2, D1, D0};
            loaded <= ~loaded;
        end
    end

    // SERIALIZE
    // A word starts on the first ECLK rising edge strictly after its SCLK edge. With ECLK
    // and SCLK from one divider that is one edge clock period after the load, and with the
    // 90 degree edge clock a quarter period after it. One process drives Q on both edges to
    // keep it free of zero-width glitches, because Q may clock a receiver in loopback tests.
    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            word <= 4'd0;
            taken <= 1'b0;
            second <= 1'b0;
            out <= 1'b0;
        end else if (ECLK) begin
            if (loaded != taken) begin
                taken <= loaded;
                word <= hold;
                second <= 1'b0;
                out <= hold[0];
            end else begin
                second <= 1'b1;
                out <= word[2];
            end
        end else begin
            out <= second ? word[3] : word[1];
        end
    end

    assign Q = out;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
