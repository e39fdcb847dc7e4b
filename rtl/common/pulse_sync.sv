// Carries single-cycle pulses between clock domains through a toggle.
module pulse_sync (
    input  logic src_clk,
    input  logic src_rst,
    input  logic src_pulse,
    input  logic dst_clk,
    input  logic dst_rst,
    output logic dst_pulse
);

    logic toggle;
    logic toggle_sync;
    logic toggle_last;

    // SOURCE
    // Pulses must be at least three destination cycles apart. A reset of one side alone can
    // show up as one extra pulse at the destination.
    always_ff @(posedge src_clk or posedge src_rst) begin
        if (src_rst)
            toggle <= 1'b0;
        else if (src_pulse)
            toggle <= ~toggle;
    end

    // DESTINATION
    sync_bits #(.WIDTH(1)) sync (.clk(dst_clk), .rst(dst_rst), .d(toggle), .q(toggle_sync));

    always_ff @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst)
            toggle_last <= 1'b0;
        else
            toggle_last <= toggle_sync;
    end

    assign dst_pulse = toggle_sync ^ toggle_last;

endmodule
