// Active and pending calibration sets shared by both readout lanes.
module cal_store (
  input  logic        clk,
  input  logic        rst,

  input  logic [1:0]  cal_rd_en,
  input  logic [1:0]  cal_rd_set,
  input  logic [19:0] cal_rd_addr,        // lane p in bits 10p+9:10p
  output logic [71:0] cal_rd_data,        // lane p in bits 36p+35:36p

  input  logic [1:0]  cal_in_use,
  input  logic        frame_pulse,
  output logic        cal_active,

  input  logic        cal_wr_valid,
  input  logic [10:0] cal_wr_addr,
  input  logic [17:0] cal_wr_data,
  output logic        cal_wr_done,
  output logic        cal_wr_refused,

  input  logic        cal_commit_req,
  output logic        cal_commit_pending,
  output logic [15:0] cal_refused_count
);

  // LOCAL RESET
  // keep stops synthesis from merging this copy with those of other units.
  logic rst_local;

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) rst_local <= 1'b1;
    else     rst_local <= 1'b0;
  end

  // HOST WRITES
  logic        wr_busy;
  logic        wr_set;
  logic        wr_q;
  logic [9:0]  wr_addr;
  logic [17:0] wr_data;
  logic        wr_go;
  logic        refuse;
  logic        swap;
  logic        swap_wait;

  // The host port sits far from here and the refusal comes from the core
  // engine, so both are registered before they meet: the request with its
  // address and data, and in every cycle the refusal and the inactive set.
  // A write is thus decided on the state of the cycle in which it arrived,
  // as before, one cycle later. An accepted write holds a swap from that
  // cycle on, so it still lands in the set that was inactive when it came.
  logic        req_q;
  logic [10:0] req_addr;
  logic [17:0] req_data;
  logic        refuse_q;
  logic        req_set;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      req_q <= 1'b0;
    else
      req_q <= cal_wr_valid && !wr_busy;
  end

  always_ff @(posedge clk) begin
    req_addr <= cal_wr_addr;
    req_data <= cal_wr_data;
    refuse_q <= refuse;
    req_set  <= !cal_active;
  end

  // LANE READS
  // Each lane's read is registered once more before it reaches the memories.
  // Both lanes read the store from opposite sides of the die, so wherever it
  // is placed one lane's address had a whole cycle to cross it.
  logic [1:0]  rd_en_q;
  logic [1:0]  rd_set_q;
  logic [19:0] rd_addr_q;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      rd_en_q <= '0;
    else
      rd_en_q <= cal_rd_en;
  end

  always_ff @(posedge clk) begin
    rd_set_q  <= cal_rd_set;
    rd_addr_q <= cal_rd_addr;
  end

  // A write waits while lane 0 reads because it takes port A.
  assign wr_go  = wr_busy && !rd_en_q[0];
  assign refuse = cal_commit_pending || cal_in_use[!cal_active];
  assign swap   = (frame_pulse || swap_wait) && cal_commit_pending && !wr_busy && !(req_q && !refuse_q);

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      wr_busy           <= 1'b0;
      cal_wr_done       <= 1'b0;
      cal_wr_refused    <= 1'b0;
      cal_refused_count <= '0;
    end else begin
      cal_wr_done    <= 1'b0;
      cal_wr_refused <= 1'b0;
      if (req_q) begin
        if (refuse_q) begin
          cal_wr_done    <= 1'b1;
          cal_wr_refused <= 1'b1;
          if (cal_refused_count != 16'hFFFF)
            cal_refused_count <= cal_refused_count + 16'd1;
        end else begin
          wr_busy <= 1'b1;
        end
      end
      if (wr_go) begin
        wr_busy     <= 1'b0;
        cal_wr_done <= 1'b1;
      end
    end
  end

  // The held write is read only through wr_go, which needs wr_busy.
  always_ff @(posedge clk) begin
    if (req_q && !refuse_q) begin
      wr_set  <= req_set;
      wr_q    <= req_addr[10];
      wr_addr <= req_addr[9:0];
      wr_data <= req_data;
    end
  end

  // COMMIT AT THE FRAME PULSE
  // A pulse that finds a write still in flight is held until the write has
  // landed, so the write never reaches a set that is already active.
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      cal_active         <= 1'b0;
      cal_commit_pending <= 1'b0;
      swap_wait          <= 1'b0;
    end else begin
      if (swap) begin
        cal_active         <= !cal_active;
        cal_commit_pending <= 1'b0;
        swap_wait          <= 1'b0;
      end else begin
        if (cal_commit_req)
          cal_commit_pending <= 1'b1;
        if (frame_pulse && cal_commit_pending)
          swap_wait <= 1'b1;
      end
    end
  end

  // COEFFICIENT MEMORIES
  // One 2K x 18 memory per component, addressed by {set, antenna, group},
  // which Yosys splits into two 2K x 9 EBR. Port A serves lane 0 and the host
  // write, port B lane 1. Writes are refused for a set in use, so a lane never
  // reads a row while it is written and the collision check is switched off.
  // Without it Yosys duplicates every EBR.
  logic [10:0] addr_a;
  logic [10:0] addr_b;
  logic [17:0] rd_i_a, rd_q_a;
  logic [17:0] rd_i_b, rd_q_b;

  (* no_rw_check *) logic [17:0] mem_i [0:2047];
  (* no_rw_check *) logic [17:0] mem_q [0:2047];

  assign addr_a = wr_go ? {wr_set, wr_addr} : {rd_set_q[0], rd_addr_q[9:0]};
  assign addr_b = {rd_set_q[1], rd_addr_q[19:10]};

  initial
    for (int a = 0; a < 2048; a++) begin
      mem_i[a] = 18'h10000;
      mem_q[a] = 18'h00000;
    end

  always_ff @(posedge clk) begin
    if (wr_go && !wr_q)
      mem_i[addr_a] <= wr_data;
    else if (rd_en_q[0])
      rd_i_a <= mem_i[addr_a];
  end

  always_ff @(posedge clk) begin
    if (wr_go && wr_q)
      mem_q[addr_a] <= wr_data;
    else if (rd_en_q[0])
      rd_q_a <= mem_q[addr_a];
  end

  always_ff @(posedge clk) begin
    if (rd_en_q[1]) begin
      rd_i_b <= mem_i[addr_b];
      rd_q_b <= mem_q[addr_b];
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    cal_rd_data[35:0]  <= {rd_q_a, rd_i_a};
    cal_rd_data[71:36] <= {rd_q_b, rd_i_b};
  end

endmodule
