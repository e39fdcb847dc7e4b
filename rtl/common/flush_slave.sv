// Side of a crossing FIFO that answers the flush handshake.
module flush_slave #(
    parameter int GUARD_CYCLES = 4
) (
    input  logic clk,
    input  logic rst,
    input  logic flush_async,   // the other side is frozen and asks for a flush
    input  logic can_ack,       // local work that must finish first is done
    output logic want,          // to the other side, raised by a local reset
    output logic ack,           // to the other side
    output logic clear,         // one-cycle pulse, restart the local pointers at zero
    output logic ready          // transfers allowed
);

    typedef enum logic [1:0] {RUN, GUARD, ACKED} state_t;

    state_t state;
    logic   flush_sync;
    localparam int GUARD_BITS = $clog2(GUARD_CYCLES + 1);
    localparam logic [GUARD_BITS-1:0] GUARD_LAST = GUARD_BITS'(GUARD_CYCLES - 1);

    logic [GUARD_BITS-1:0] guard;

    sync_bits #(.WIDTH(1)) sync (.clk(clk), .rst(rst), .d(flush_async), .q(flush_sync));

    // HANDSHAKE
    // The request drops together with the acknowledge, so the other side sees it low
    // before it sees the acknowledge fall and never starts a second flush.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= RUN;
            want <= 1'b1;
            ack <= 1'b0;
            clear <= 1'b0;
            guard <= '0;
        end else begin
            clear <= 1'b0;
            case (state)
                RUN: begin
                    if (flush_sync && can_ack) begin
                        state <= GUARD;
                        clear <= 1'b1;
                        guard <= '0;
                    end
                end
                GUARD: begin
                    guard <= guard + 1'b1;
                    if (guard == GUARD_LAST) begin
                        state <= ACKED;
                        ack <= 1'b1;
                        want <= 1'b0;
                    end
                end
                ACKED: begin
                    if (!flush_sync) begin
                        state <= RUN;
                        ack <= 1'b0;
                    end
                end
                default: state <= RUN;
            endcase
        end
    end

    assign ready = (state == RUN) && !want && !flush_sync;

endmodule
