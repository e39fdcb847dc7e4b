// Stand-in for the report read port of one statistics unit.
`timescale 1ns / 1ps

module report_port #(
    parameter int LANE    = 0,
    parameter int LATENCY = 3
) (
    input  logic        clk,
    input  logic        rst,
    input  int          busy_percent,
    input  logic        rp_req,
    input  logic [1:0]  rp_set,
    input  logic [6:0]  rp_index,
    output logic        rp_ack,
    output logic        rp_valid,
    output logic [35:0] rp_data,
    output logic [5:0]  rp_count,
    output int          reads
);

    initial reads = 0;

    logic [35:0] entry [3][128];
    logic [5:0]  count [3][4];

    // The read port is busy in a random share of the cycles, as it is while the
    // update lane's read-modify-writes and host reads take it.
    logic busy;

    always @(posedge clk)
        busy <= $urandom_range(99) < busy_percent;

    assign rp_ack = rp_req && !busy && !rst;

    logic        line_valid [LATENCY];
    logic [35:0] line_data [LATENCY];
    logic [5:0]  line_count [LATENCY];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int i = 0; i < LATENCY; i++)
                line_valid[i] <= 1'b0;
        end else begin
            line_valid[0] <= rp_req && rp_ack;
            line_data[0] <= entry[rp_set][rp_index];
            line_count[0] <= count[rp_set][rp_index[6:5]];
            for (int i = 1; i < LATENCY; i++) begin
                line_valid[i] <= line_valid[i - 1];
                line_data[i] <= line_data[i - 1];
                line_count[i] <= line_count[i - 1];
            end
            if (rp_req && rp_ack) begin
                reads <= reads + 1;
                if (rp_set > 2'd2)
                    $display("ERROR lane %0d: report read of set %0d", LANE, rp_set);
            end
        end
    end

    assign rp_valid = line_valid[LATENCY - 1];
    assign rp_data = line_data[LATENCY - 1];
    assign rp_count = line_count[LATENCY - 1];

endmodule
