// Moves a data word between clock domains with a toggle request and acknowledge.
module handshake_bus #(
    parameter int WIDTH = 32
) (
    input  logic             src_clk,
    input  logic             src_rst,
    input  logic             src_valid,
    output logic             src_ready,
    input  logic [WIDTH-1:0] src_data,
    input  logic             dst_clk,
    input  logic             dst_rst,
    output logic             dst_valid,     // one-cycle pulse
    output logic [WIDTH-1:0] dst_data
);

    logic [WIDTH-1:0] hold;
    logic             request;
    logic             request_sync;
    logic             acknowledge;
    logic             acknowledge_sync;

    // SOURCE
    // The word is held from the request until the acknowledge returns, so the destination
    // samples it only while it is stable.
    always_ff @(posedge src_clk or posedge src_rst) begin
        if (src_rst)
            request <= 1'b0;
        else if (src_valid && src_ready)
            request <= ~request;
    end

    always_ff @(posedge src_clk) begin
        if (src_valid && src_ready)
            hold <= src_data;
    end

    sync_bits #(.WIDTH(1)) ack_sync (.clk(src_clk), .rst(src_rst), .d(acknowledge), .q(acknowledge_sync));

    assign src_ready = (request == acknowledge_sync);

    // DESTINATION
    sync_bits #(.WIDTH(1)) req_sync (.clk(dst_clk), .rst(dst_rst), .d(request), .q(request_sync));

    always_ff @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst) begin
            acknowledge <= 1'b0;
            dst_valid <= 1'b0;
        end else begin
            dst_valid <= (request_sync != acknowledge);
            if (request_sync != acknowledge)
                acknowledge <= request_sync;
        end
    end

    // The word is read only with dst_valid.
    always_ff @(posedge dst_clk) begin
        if (request_sync != acknowledge)
            dst_data <= hold;
    end

endmodule
