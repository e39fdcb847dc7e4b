// Quality report writer: reads the report entries of both statistics units and forms the block.
module report_writer (
  input  logic        clk,
  input  logic        rst,

  // START, FROM THE OUTPUT SEQUENCER
  input  logic        start,
  input  logic [2:0]  start_slot,
  input  logic [15:0] start_num,
  input  logic [1:0]  start_set,

  // ENTRY READS, LANE p AT BIT p
  output logic [1:0]  rp_req,
  output logic [3:0]  rp_set,
  output logic [13:0] rp_index,          // {j, b, k}
  input  logic [1:0]  rp_ack,
  input  logic [1:0]  rp_valid,
  input  logic [71:0] rp_data,
  input  logic [11:0] rp_count,

  // WORDS TO READOUT LANE 1
  output logic        rw_valid,
  output logic [9:0]  rw_pos,
  output logic [31:0] rw_word,
  output logic [2:0]  rw_slot
);

  // LOCAL RESET
  // keep stops synthesis from merging this copy with those of other units.
  logic rst_local;

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) rst_local <= 1'b1;
    else     rst_local <= 1'b0;
  end

  localparam int KEEP_DEPTH = 16;
  localparam logic [9:0] POS_CRC = 10'd513;

  // START
  logic        start_q;
  logic        active;
  logic [15:0] number;
  logic [1:0]  set;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      start_q <= 1'b0;
    else
      start_q <= start;
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      number  <= start_num;
      set     <= start_set;
      rw_slot <= start_slot;
    end
  end

  // ENTRY REGISTERS
  logic [1:0]       ack_q;
  logic [1:0]       valid_q;
  logic [1:0][35:0] data_q;
  logic [1:0][5:0]  count_q;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      ack_q   <= '0;
      valid_q <= '0;
    end else begin
      ack_q   <= rp_ack;
      valid_q <= rp_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q  <= rp_data;
    count_q <= rp_count;
  end

  // REQUESTS
  // Entry p of the payload order (p = 32l + 2b + k) lives in lane p[5] at
  // index {p[7:6], p[4:0]}. The ack is seen a cycle late, so the next entry is
  // asked for before the last one is known to be taken. A request that is
  // refused is asked for again two cycles later, and an entry taken out of
  // order meanwhile is read but its word is dropped (go-back-N).
  logic [8:0] ask;                       // entry asked for in this cycle
  logic       ask_valid;
  logic [8:0] asked;                     // entry of the cycle before
  logic [1:0] asked_lane;
  logic [8:0] expect_next;               // next entry to keep, 256 when all are kept
  logic       taken;
  logic       in_order;
  logic       retry;
  logic [8:0] ask_next;
  logic       ask_more;
  logic [6:0] index_q;                   // index of ask, for both lanes

  // Order of the reads in flight, one bit per read taken: 1 if its word is kept
  logic       keep_mem [KEEP_DEPTH];
  logic [3:0] keep_wr;
  logic [3:0] keep_rd;
  logic [4:0] keep_count;
  logic [4:0] keep_count_next;
  logic       answer;
  logic       keep;

  assign taken      = (asked_lane & ack_q) != 2'b00;
  assign in_order   = asked_lane != 2'b00 && asked == expect_next;
  assign retry      = in_order && !taken;
  assign ask_next   = retry ? expect_next : ask + 9'(ask_valid);
  assign answer     = valid_q != 2'b00;
  assign keep       = keep_mem[keep_rd];
  assign keep_count_next = keep_count + 5'(taken) - 5'(answer);
  // Two reads can be taken before their acks are seen.
  assign ask_more   = active && !ask_next[8] && keep_count_next <= 5'(KEEP_DEPTH - 2);

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      ask         <= '0;
      ask_valid   <= 1'b0;
      asked_lane  <= '0;
      expect_next <= '0;
      keep_wr     <= '0;
      keep_rd     <= '0;
      keep_count  <= '0;
      rp_req      <= '0;
    end else begin
      if (start_q) begin
        ask         <= '0;
        expect_next <= '0;
      end else begin
        ask <= ask_next;
        if (in_order && taken)
          expect_next <= expect_next + 9'd1;
      end
      ask_valid  <= ask_more && !start_q;
      rp_req[0]  <= ask_more && !start_q && !ask_next[5];
      rp_req[1]  <= ask_more && !start_q && ask_next[5];
      asked_lane <= rp_req;
      if (taken)
        keep_wr <= keep_wr + 4'd1;
      if (answer)
        keep_rd <= keep_rd + 4'd1;
      keep_count <= keep_count_next;
    end
  end

  always_ff @(posedge clk) begin
    asked   <= ask;
    index_q <= {ask_next[7:6], ask_next[4:0]};
    if (taken)
      keep_mem[keep_wr] <= in_order;
  end

  assign rp_set   = {set, set};
  assign rp_index = {index_q, index_q};

`ifndef SYNTHESIS
  always @(posedge clk)
    if (answer && (keep_count == '0 || valid_q == 2'b11))
      $error("report entry answer without a read in flight, or from both lanes at once");
`endif

  // FLOATING CODE
  // e is the smallest of 0 to 6 with x < 2^(13 + 4e), one step per nibble
  // above bit 12, and the mantissa is x >> 4e.
  logic        code_valid;
  logic        code_header;
  logic        code_crc;
  logic [7:0]  code_entry;
  logic [5:0]  code_count;
  logic [35:0] code_x;                   // selected entry
  logic [2:0]  code_exponent;
  logic [15:0] code;
  logic [7:0]  emitted;                  // payload words formed
  logic        crc_due;
  logic [35:0] x;
  logic [5:0]  nibble_used;              // nibble i of x above bit 12 is not zero
  logic [2:0]  exponent;

  assign x = valid_q[1] ? data_q[1] : data_q[0];

  always_comb begin
    for (int i = 0; i < 5; i++)
      nibble_used[i] = x[13 + 4*i +: 4] != 4'd0;
    nibble_used[5] = x[35:33] != 3'd0;
    exponent = 3'd0;
    for (int i = 0; i < 6; i++)
      if (nibble_used[i])
        exponent = 3'(i + 1);
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      active      <= 1'b0;
      code_valid  <= 1'b0;
      code_header <= 1'b0;
      code_crc    <= 1'b0;
      emitted     <= '0;
      crc_due     <= 1'b0;
    end else begin
      code_valid  <= start_q || (answer && keep) || crc_due;
      code_header <= start_q;
      code_crc    <= crc_due;
      crc_due     <= 1'b0;
      if (start_q) begin
        active  <= 1'b1;
        emitted <= '0;
      end else if (answer && keep) begin
        emitted <= emitted + 8'd1;
        crc_due <= emitted == 8'd255;
      end
      if (crc_due)
        active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    code_entry <= emitted;
    code_count <= valid_q[1] ? count_q[1] : count_q[0];
    code_x        <= x;
    code_exponent <= exponent;
  end

  // The exponent is registered with its entry and the shift is made in the
  // word stage, so neither stage holds the lane select, the exponent search
  // and the shift together.
  assign code = {code_exponent, 13'(code_x >> {code_exponent, 2'b00})};

  // WORD
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      rw_valid <= 1'b0;
    else
      rw_valid <= code_valid;
  end

  always_ff @(posedge clk) begin
    rw_pos <= code_header ? 10'd0 : code_crc ? POS_CRC : 10'(code_entry) + 10'd1;
    if (code_header)
      rw_word <= {number, 15'd0, 1'b1};
    else
      rw_word <= {2'b00, code_entry[7:5], code_entry[4:1], code_entry[0], code_count, code};
  end

endmodule
