// Four-phase request and acknowledge channel from reg_clk to another clock domain.
module host_handshake #(
  parameter int REQ_WIDTH = 1,
  parameter int RSP_WIDTH = 1,
  parameter int TIMEOUT   = 64,    // reg_clk cycles before a request is dropped
  parameter int GAP       = 8,     // reg_clk cycles of idle acknowledge before the next request
  parameter bit RESPONSE_RESET = 1'b1  // 0 where the response is read only with done
) (
  // REGISTER SIDE
  input  logic                 reg_clk,
  input  logic                 rst_reg,
  input  logic                 start,
  input  logic [REQ_WIDTH-1:0] start_data,
  output logic                 idle,
  output logic                 done,
  output logic                 timeout,
  output logic [RSP_WIDTH-1:0] response,

  // FAR SIDE
  input  logic                 far_clk,
  input  logic                 rst_far,
  output logic                 far_valid,
  output logic [REQ_WIDTH-1:0] far_request,
  input  logic                 far_done,
  input  logic [RSP_WIDTH-1:0] far_response
);

  localparam int TIMER_BITS = $clog2(TIMEOUT + 1);
  localparam int GAP_BITS   = $clog2(GAP + 1);

  logic                 req;
  logic                 ack;
  logic                 ready;           // far side out of reset
  logic [REQ_WIDTH-1:0] req_hold;
  logic [RSP_WIDTH-1:0] rsp_hold;

  // REGISTER SIDE
  logic                  ack_seen;
  logic                  ready_seen;
  logic                  take;           // answer seen, word taken in this cycle
  logic [TIMER_BITS-1:0] timer;
  logic [GAP_BITS-1:0]   gap_count;

  // The synchronizer resets to "acknowledged", so a register reset never
  // launches a request before the far side is seen idle.
  sync_bits #(.RESET_VALUE(1'b1)) u_ack_sync (.clk(reg_clk), .rst(rst_reg), .d(ack), .q(ack_seen));
  sync_bits u_ready_sync (.clk(reg_clk), .rst(rst_reg), .d(ready), .q(ready_seen));

  assign idle = ~req & ~ack_seen & ready_seen & (gap_count == GAP_BITS'(GAP));

  // The answer is taken in the cycle after the acknowledge is seen, while the
  // request is still up, so the far side keeps the response word held.
  always_ff @(posedge reg_clk or posedge rst_reg) begin
    if (rst_reg) take <= 1'b0;
    else         take <= req & ack_seen & ~take;
  end

  always_ff @(posedge reg_clk or posedge rst_reg) begin
    if (rst_reg) begin
      req       <= 1'b0;
      timer     <= '0;
      gap_count <= '0;
      done      <= 1'b0;
      timeout   <= 1'b0;
    end else begin
      done    <= 1'b0;
      timeout <= 1'b0;

      if (req) begin
        timer <= timer + 1'b1;
        if (take) begin
          req  <= 1'b0;
          done <= 1'b1;
        end else if (!ack_seen && (timer == TIMER_BITS'(TIMEOUT) || !ready_seen)) begin
          req     <= 1'b0;
          timeout <= 1'b1;
        end
        gap_count <= '0;
      end else if (ack_seen) begin
        gap_count <= '0;
      end else if (start && idle) begin
        req       <= 1'b1;
        timer     <= '0;
      end else if (gap_count != GAP_BITS'(GAP)) begin
        gap_count <= gap_count + 1'b1;
      end
    end
  end

  // The request word has no reset, so a register reset never changes it
  // while the far side may be sampling it.
  always_ff @(posedge reg_clk) begin
    if (start && idle) req_hold <= start_data;
  end

  assign far_request = req_hold;

  // FAR SIDE
  // The synchronizer and the edge flop reset to "requested", so the far side
  // answers only a request that it has seen rise after its own reset. The
  // register side withdraws its request while ready is low and raises the
  // next one only once ready is back, so the far side sees it low after the
  // reset and then rise, and the first answer follows the reset at once
  // rather than after the time-out. A far reset too short for the register
  // side to see is still covered by the time-out.
  logic req_far;
  logic req_last;
  logic pending;

  always_ff @(posedge far_clk or posedge rst_far) begin
    if (rst_far) ready <= 1'b0;
    else         ready <= 1'b1;
  end

  sync_bits #(.RESET_VALUE(1'b1)) u_req_sync (.clk(far_clk), .rst(rst_far), .d(req), .q(req_far));

  always_ff @(posedge far_clk or posedge rst_far) begin
    if (rst_far) req_last <= 1'b1;
    else         req_last <= req_far;
  end

  assign far_valid = req_far & ~req_last;

  always_ff @(posedge far_clk or posedge rst_far) begin
    if (rst_far) begin
      pending <= 1'b0;
      ack     <= 1'b0;
    end else if (!req_far) begin
      pending <= 1'b0;
      ack     <= 1'b0;
    end else if ((far_valid || pending) && far_done) begin
      pending <= 1'b0;
      ack     <= 1'b1;
    end else if (far_valid) begin
      pending <= 1'b1;
    end
  end

  // The response word has no reset for the same reason as the request word.
  // It follows far_response while no acknowledge is out, so it holds the
  // answered word from the cycle ack rises until the register side has
  // taken it. A wide word is spread over the die, so each 8 bits take their
  // enable from a kept copy of ack beside them, and on the register side from
  // a kept copy of the take pulse. With copies for 32 bits, one copy of the
  // core snapshot drove bits on both sides of the die. The ack copies hold
  // through a far reset, because the register side may still take the word
  // after it.
  localparam int COPIES = (RSP_WIDTH + 7) / 8;

  for (genvar c = 0; c < COPIES; c++) begin : g_hold
    localparam int LOW  = 8 * c;
    localparam int HIGH = (8 * c + 7 < RSP_WIDTH) ? 8 * c + 7 : RSP_WIDTH - 1;

    logic acked;
    logic taking;

    (* keep *) always_ff @(posedge reg_clk or posedge rst_reg) begin
      if (rst_reg) taking <= 1'b0;
      else         taking <= req & ack_seen & ~take;
    end

    // A snapshot is read by the host at any time and must read 0 after a
    // register reset. An answer is read only with done, which rises on the
    // edge that loads it.
    if (RESPONSE_RESET) begin : g_cleared
      always_ff @(posedge reg_clk or posedge rst_reg) begin
        if (rst_reg)     response[HIGH:LOW] <= '0;
        else if (taking) response[HIGH:LOW] <= rsp_hold[HIGH:LOW];
      end
    end else begin : g_plain
      always_ff @(posedge reg_clk) begin
        if (taking) response[HIGH:LOW] <= rsp_hold[HIGH:LOW];
      end
    end

    (* keep *) always_ff @(posedge far_clk or posedge rst_far) begin
      if (rst_far)
        acked <= 1'b1;
      else if (!req_far)
        acked <= 1'b0;
      else if ((far_valid || pending) && far_done)
        acked <= 1'b1;
    end

    always_ff @(posedge far_clk) begin
      if (!acked) rsp_hold[HIGH:LOW] <= far_response[HIGH:LOW];
    end
  end

endmodule
