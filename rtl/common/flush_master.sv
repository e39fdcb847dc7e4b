// Side of a crossing FIFO that runs the flush handshake and restarts both pointers.
module flush_master #(
    parameter int GUARD_CYCLES = 4,
    parameter bit LATE_COPIES = 1'b0
) (
    input  logic clk,
    input  logic rst,
    input  logic want_async,    // the other side asks for a flush
    input  logic ack_async,     // the other side is frozen with its pointer at zero
    input  logic can_flush,     // local work that must finish first is done
    output logic flush,         // to the other side
    output logic start,         // one-cycle pulse as a requested flush begins
    output logic clear,         // one-cycle pulse, restart the local pointers at zero
    output logic ready,         // transfers allowed
    output logic pending,       // a flush is requested or running
    output logic running,       // no flush requested or running, a flop
    output logic running_near   // running one cycle later, for the loads of this unit
);

    typedef enum logic [2:0] {RUN, WAIT_LOCAL, WAIT_ACK, GUARD, WAIT_RELEASE} state_t;

    state_t state;
    logic   want_sync;
    logic   ack_sync;
    localparam int GUARD_BITS = $clog2(GUARD_CYCLES + 1);
    localparam logic [GUARD_BITS-1:0] GUARD_LAST = GUARD_BITS'(GUARD_CYCLES - 1);

    logic [GUARD_BITS-1:0] guard;

    sync_bits #(.WIDTH(2)) sync (.clk(clk), .rst(rst), .d({want_async, ack_async}), .q({want_sync, ack_sync}));

    // HANDSHAKE
    // A reset leaves this side frozen and requesting, so a reset of either side flushes
    // the FIFO. The local pointers change only while the other side holds its view frozen,
    // and the guard lets their synchronized copies settle before the release.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= WAIT_ACK;
            running <= 1'b0;
            flush <= 1'b1;
            start <= 1'b0;
            clear <= 1'b0;
            guard <= '0;
        end else begin
            start <= 1'b0;
            clear <= 1'b0;
            case (state)
                RUN: begin
                    if (want_sync) begin
                        state <= WAIT_LOCAL;
                        running <= 1'b0;
                        start <= 1'b1;
                    end
                end
                WAIT_LOCAL: begin
                    if (can_flush) begin
                        state <= WAIT_ACK;
                        flush <= 1'b1;
                    end
                end
                WAIT_ACK: begin
                    if (ack_sync) begin
                        state <= GUARD;
                        clear <= 1'b1;
                        guard <= '0;
                    end
                end
                GUARD: begin
                    guard <= guard + 1'b1;
                    if (guard == GUARD_LAST) begin
                        state <= WAIT_RELEASE;
                        flush <= 1'b0;
                    end
                end
                WAIT_RELEASE: begin
                    if (!ack_sync) begin
                        state <= RUN;
                        running <= 1'b1;
                    end
                end
                default: begin
                    state <= WAIT_ACK;
                    running <= 1'b0;
                end
            endcase
        end
    end

    // LATE COPY
    // The loads of running in this unit take this copy. A unit across the die
    // registers running and start at its own input instead, so that every load
    // acts in the same cycle and the wire across the die runs from flop to flop.
    if (LATE_COPIES) begin : g_late
        (* keep *) always_ff @(posedge clk or posedge rst) begin
            if (rst) running_near <= 1'b0;
            else     running_near <= running;
        end
    end else begin : g_no_late
        assign running_near = 1'b0;
    end

    assign ready = (state == RUN) || (state == WAIT_LOCAL);
    assign pending = (state != RUN);

endmodule
