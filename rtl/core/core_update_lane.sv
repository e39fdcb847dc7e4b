// Time-update lane: pilot fetch, state read, recursive filter and write-back.
module core_update_lane
  import core_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // BLOCKS FROM THE DISPATCHER
  input  logic        block_push,
  input  logic [7:0]  block_al,
  input  logic [1:0]  block_bin,    // spread bin of the AL's stored set
  input  logic [2:0]  block_slot,
  output logic        block_room,

  // ISSUE HEAD
  output logic        head_valid,
  output logic [7:0]  head_al,
  output logic [1:0]  head_bin,
  input  logic        head_go,
  input  logic [17:0] head_rho,
  input  logic [17:0] head_g,
  input  logic        head_state_valid,

  // BLOCK FIFO
  input  logic        fetch_turn,
  output logic        bf_rd_en,
  output logic [2:0]  bf_rd_slot,
  output logic [6:0]  bf_rd_pair,
  input  logic [63:0] bf_rd_data,
  output logic        fetch_done,
  output logic [2:0]  fetch_done_slot,
  output logic        busy,

  // STATE MEMORY
  input  logic        issue_allowed,
  output logic        reads_next,   // running with state reads in the next cycle
  output logic        rd_en,
  output logic [5:0]  rd_bank,
  output logic [8:0]  rd_row,
  input  logic [35:0] rd_data,
  output logic        wr_en,
  output logic [5:0]  wr_bank,
  output logic [8:0]  wr_row,
  output logic [35:0] wr_data,

  // STATISTICS
  output logic        st_start,
  output logic [7:0]  st_al,
  output logic        st_valid,
  output logic [7:0]  st_tone,
  output logic [31:0] st_y,
  output logic [35:0] st_h,
  input  logic        sel_valid,
  input  logic [2:0]  sel_set,

  // COMMIT
  output logic        commit,
  output logic [7:0]  commit_al,
  output logic [2:0]  commit_set
);

  // LOCAL RESET
  // keep stops synthesis from merging this copy with those of other units.
  logic rst_local;

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) rst_local <= 1'b1;
    else     rst_local <= 1'b0;
  end

  localparam int QW = $clog2(BLOCK_QUEUE_DEPTH);

  // BLOCK QUEUE
  logic [7:0]  queue_al   [BLOCK_QUEUE_DEPTH];
  logic [1:0]  queue_bin  [BLOCK_QUEUE_DEPTH];
  logic [2:0]  queue_slot [BLOCK_QUEUE_DEPTH];
  logic [QW:0] wr_ptr;
  logic [QW:0] fetch_ptr;
  logic [QW:0] issue_ptr;
  logic [QW:0] commit_ptr;

  logic        current_valid;
  logic [QW:0] issue_ptr_next;
  logic        issue_step;
  logic        head_bypass;

  assign current_valid = issue_ptr != wr_ptr;

  // The queue flags go to the dispatcher as flops, loaded from the next
  // values of the pointers.
  logic [QW:0] wr_ptr_next;
  logic [QW:0] commit_ptr_next;
  logic        commit_go;

  assign wr_ptr_next     = wr_ptr + (QW+1)'(block_push);
  assign commit_ptr_next = commit_ptr + (QW+1)'(commit_go);

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      block_room <= 1'b1;
      busy       <= 1'b0;
    end else begin
      block_room <= (wr_ptr_next - commit_ptr_next) != (QW+1)'(BLOCK_QUEUE_DEPTH);
      busy       <= commit_ptr_next != wr_ptr_next;
    end
  end

  // The head goes out registered, so the core's table lookups start from a
  // register. head_al and head_bin are loaded with the entry that issue_ptr
  // will point at, so they hold the queue head in the same cycle as
  // issue_ptr does. An entry pushed into that slot in the same cycle is taken
  // from the push, which only happens while the queue is empty.
  // Both candidates are selected from issue_ptr alone, so the late
  // issue_step only picks one of them.
  logic [QW-1:0] issue_index;
  logic [QW-1:0] step_index;
  logic [7:0]    stay_al;
  logic [7:0]    step_al;
  logic [1:0]    stay_bin;
  logic [1:0]    step_bin;

  assign issue_ptr_next = issue_ptr + (QW+1)'(issue_step);
  assign head_bypass    = block_push && wr_ptr[QW-1:0] == issue_ptr_next[QW-1:0];
  assign issue_index    = issue_ptr[QW-1:0];
  assign step_index     = issue_index + 1'b1;
  assign stay_al        = queue_al[issue_index];
  assign step_al        = queue_al[step_index];
  assign stay_bin       = queue_bin[issue_index];
  assign step_bin       = queue_bin[step_index];

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      head_valid <= 1'b0;
    else
      head_valid <= current_valid;
  end

  always_ff @(posedge clk) begin
    if (head_bypass) begin
      head_al  <= block_al;
      head_bin <= block_bin;
    end else begin
      head_al  <= issue_step ? step_al : stay_al;
      head_bin <= issue_step ? step_bin : stay_bin;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (current_valid && head_al != queue_al[issue_ptr[QW-1:0]])
      $error("update lane head %0d is not the queue head %0d", head_al, queue_al[issue_ptr[QW-1:0]]);
`endif

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      wr_ptr <= '0;
    else if (block_push)
      wr_ptr <= wr_ptr + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (block_push) begin
      queue_al[wr_ptr[QW-1:0]]   <= block_al;
      queue_bin[wr_ptr[QW-1:0]]  <= block_bin;
      queue_slot[wr_ptr[QW-1:0]] <= block_slot;
    end
  end

  // PILOT FETCH
  // Pair data returns two cycles after bf_rd_en is seen at the port.
  logic [6:0] fetch_pair;
  logic [3:0] pair_credit;     // pairs in the pilot FIFO or on their way
  logic [1:0] fetch_pipe;
  logic [1:0] fetch_last_pipe;
  logic [2:0] fetch_slot_pipe [2];
  logic       fetch_go;
  logic       pair_pop;

  assign fetch_go = fetch_turn && fetch_ptr != wr_ptr &&
                    pair_credit < 4'(PILOT_FIFO_PAIRS);

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      fetch_ptr       <= '0;
      fetch_pair      <= '0;
      bf_rd_en        <= 1'b0;
      bf_rd_slot      <= '0;
      bf_rd_pair      <= '0;
      fetch_pipe      <= '0;
      fetch_last_pipe <= '0;
      fetch_done      <= 1'b0;
      pair_credit     <= '0;
    end else begin
      bf_rd_en <= fetch_go;
      if (fetch_go) begin
        bf_rd_slot <= queue_slot[fetch_ptr[QW-1:0]];
        bf_rd_pair <= fetch_pair;
        fetch_pair <= fetch_pair + 1'b1;
        if (fetch_pair == 7'd127)
          fetch_ptr <= fetch_ptr + 1'b1;
      end
      fetch_pipe      <= {fetch_pipe[0], bf_rd_en};
      fetch_last_pipe <= {fetch_last_pipe[0], bf_rd_en && bf_rd_pair == 7'd127};
      fetch_done      <= fetch_pipe[1] && fetch_last_pipe[1];
      pair_credit     <= pair_credit + 4'(fetch_go) - 4'(pair_pop);
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot_pipe[0] <= bf_rd_slot;
    fetch_slot_pipe[1] <= fetch_slot_pipe[0];
    fetch_done_slot    <= fetch_slot_pipe[1];
  end

  // PILOT FIFO
  localparam int PW = $clog2(PILOT_FIFO_PAIRS);

  logic [63:0] pilot_mem [PILOT_FIFO_PAIRS];
  logic [PW-1:0] pilot_wr;
  logic [PW-1:0] pilot_rd;
  logic [PW:0]   pilot_count;
  logic          pilot_half;
  logic          tone_take;
  logic [31:0]   pilot_y;

  assign pair_pop = tone_take && pilot_half;
  assign pilot_y  = pilot_half ? pilot_mem[pilot_rd][63:32] : pilot_mem[pilot_rd][31:0];

  always_ff @(posedge clk) begin
    if (fetch_pipe[1])
      pilot_mem[pilot_wr] <= bf_rd_data;
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      pilot_wr    <= '0;
      pilot_rd    <= '0;
      pilot_count <= '0;
      pilot_half  <= 1'b0;
    end else begin
      if (fetch_pipe[1])
        pilot_wr <= pilot_wr + 1'b1;
      if (tone_take) begin
        pilot_half <= !pilot_half;
        if (pilot_half)
          pilot_rd <= pilot_rd + 1'b1;
      end
      pilot_count <= pilot_count + (PW+1)'(fetch_pipe[1]) - (PW+1)'(pair_pop);
    end
  end

  // ISSUE
  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_WAIT,
    ISSUE_CHECK,
    ISSUE_RUN
  } issue_state_t;

  issue_state_t issue_state;
  logic [7:0]   tone;
  logic         tone_last;       // tone == 255, kept as a flop
  logic         block_tag;       // alternates per block, selects the gain set
  logic [17:0]  rho_set [2];
  logic [17:0]  g_set   [2];
  logic         state_valid_latched;
  logic         running;

  assign running    = issue_state == ISSUE_RUN;
  assign tone_take  = running && pilot_count != '0 &&
                      (issue_allowed || !state_valid_latched);
  assign issue_step = tone_take && tone_last;

  // Next-cycle value of running && state_valid_latched, for the registered
  // hold decision of the readout reader.
  assign reads_next = (issue_state == ISSUE_CHECK && head_go && head_state_valid) ||
                      (running && state_valid_latched && !(tone_take && tone_last));

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      issue_state   <= ISSUE_IDLE;
      issue_ptr     <= '0;
      tone          <= '0;
      tone_last     <= 1'b0;
      block_tag     <= 1'b0;
      state_valid_latched <= 1'b0;
      rd_en         <= 1'b0;
    end else begin
      rd_en <= tone_take && state_valid_latched;
      case (issue_state)
        ISSUE_IDLE:
          if (current_valid)
            issue_state <= ISSUE_WAIT;
        ISSUE_WAIT:
          issue_state <= ISSUE_CHECK;
        ISSUE_CHECK:
          if (head_go) begin
            issue_state   <= ISSUE_RUN;
            state_valid_latched <= head_state_valid;
            block_tag     <= !block_tag;
          end
        default:
          if (tone_take) begin
            tone      <= tone + 1'b1;
            tone_last <= tone == 8'd254;
            if (tone_last) begin
              issue_state <= ISSUE_IDLE;
              issue_ptr   <= issue_ptr_next;
            end
          end
      endcase
    end
  end

  // Gains are written into the set that the new block will use.
  always_ff @(posedge clk) begin
    if (issue_state == ISSUE_CHECK && head_go) begin
      rho_set[!block_tag] <= head_rho;
      g_set[!block_tag]   <= head_g;
    end
    if (tone_take) begin
      rd_bank <= head_al[6:1];
      rd_row  <= {head_al[7], tone};
    end
  end

  // TOKEN PIPE TO THE READ DATA
  // A token follows each tone through the read latency, whether or not the
  // state is read.
  localparam int TD = READ_LATENCY + 1;

  logic        token_valid [TD];
  logic [7:0]  token_tone  [TD];
  logic [31:0] token_y     [TD];
  logic        token_state_valid    [TD];
  logic        token_tag   [TD];
  logic [7:0]  token_al    [TD];

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      for (int s = 0; s < TD; s++)
        token_valid[s] <= 1'b0;
    end else begin
      token_valid[0] <= tone_take;
      for (int s = 1; s < TD; s++)
        token_valid[s] <= token_valid[s-1];
    end
  end

  always_ff @(posedge clk) begin
    token_tone[0] <= tone;
    token_y[0]    <= pilot_y;
    token_state_valid[0]   <= state_valid_latched;
    token_tag[0]  <= block_tag;
    token_al[0]   <= head_al;
    for (int s = 1; s < TD; s++) begin
      token_tone[s] <= token_tone[s-1];
      token_y[s]    <= token_y[s-1];
      token_state_valid[s]   <= token_state_valid[s-1];
      token_tag[s]  <= token_tag[s-1];
      token_al[s]   <= token_al[s-1];
    end
  end

  // FILTER PIPELINE
  // Stage x[k] holds the token k cycles after its read data arrived, and
  // the last token stage counts as x[0].
  localparam int XD = 8;

  logic        x_valid [1:XD-1];
  logic [7:0]  x_tone  [1:XD-1];
  logic [31:0] x_y     [1:XD-1];
  logic        x_state_valid    [1:XD-1];
  logic [7:0]  x_al    [1:XD-1];
  logic        x_tag   [1:XD-1];

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      for (int s = 1; s < XD; s++)
        x_valid[s] <= 1'b0;
    end else begin
      x_valid[1] <= token_valid[TD-1];
      for (int s = 2; s < XD; s++)
        x_valid[s] <= x_valid[s-1];
    end
  end

  always_ff @(posedge clk) begin
    x_tone[1] <= token_tone[TD-1];
    x_y[1]    <= token_y[TD-1];
    x_state_valid[1]   <= token_state_valid[TD-1];
    x_al[1]   <= token_al[TD-1];
    x_tag[1]  <= token_tag[TD-1];
    for (int s = 2; s < XD; s++) begin
      x_tone[s] <= x_tone[s-1];
      x_y[s]    <= x_y[s-1];
      x_state_valid[s]   <= x_state_valid[s-1];
      x_al[s]   <= x_al[s-1];
      x_tag[s]  <= x_tag[s-1];
    end
  end

  // I and Q run the same arithmetic, index 0 is I.
  logic signed [17:0] mul_h   [2];
  logic signed [17:0] mul_rho;
  logic signed [35:0] prod_t  [2];
  logic signed [18:0] t_val   [3:6][2];
  logic signed [17:0] e_val   [2];
  logic signed [17:0] mul_g;
  logic signed [35:0] prod_u  [2];
  logic signed [18:0] u_val   [2];
  logic signed [17:0] h_new   [2];
  logic signed [17:0] y4      [2];

  assign y4[0] = {x_y[3][15:0], 2'b00};
  assign y4[1] = {x_y[3][31:16], 2'b00};

  always_ff @(posedge clk) begin
    // x1: multiplier inputs
    mul_h[0] <= rd_data[17:0];
    mul_h[1] <= rd_data[35:18];
    mul_rho  <= rho_set[token_tag[TD-1]];

    for (int c = 0; c < 2; c++) begin
      // x3: t = rnd(rho * h, 17)
      t_val[3][c] <= prod_t[c][35:17] + 19'(prod_t[c][16]);

      // x4: e = sat(4y - t, 18)
      e_val[c] <= sat18(20'(y4[c]) - 20'(t_val[3][c]));

      // x6: u = rnd(g * e, 17)
      u_val[c] <= prod_u[c][35:17] + 19'(prod_u[c][16]);

      // x7: h' = sat(t + u, 18), or 4y without a valid state
      h_new[c] <= x_state_valid[6] ? sat18(20'(t_val[6][c]) + 20'(u_val[c])) :
                            (c == 0 ? {x_y[6][15:0], 2'b00} : {x_y[6][31:16], 2'b00});

      for (int s = 4; s < 7; s++)
        t_val[s][c] <= t_val[s-1][c];
    end
    mul_g <= g_set[x_tag[3]];
  end

  // x2: rho * h and x5: g * e, each in a multiplier's own output register
  for (genvar c = 0; c < 2; c++) begin : g_products
    mult18 u_rho_h (.clk, .a(mul_rho), .b(mul_h[c]), .p(prod_t[c]));
    mult18 u_g_e   (.clk, .a(mul_g),   .b(e_val[c]), .p(prod_u[c]));
  end

  // WRITE-BACK AND STATISTICS
  // The write enable has its own kept copy of x_valid[7], so the flop that
  // feeds the statistics unit and the one that feeds the bank write port
  // can each be placed beside their loads.
  (* keep *) logic write_valid;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      write_valid <= 1'b0;
    else
      write_valid <= x_valid[6];
  end

  assign wr_en   = write_valid;
  assign wr_bank = x_al[7][6:1];
  assign wr_row  = {x_al[7][7], x_tone[7]};
  assign wr_data = {h_new[1], h_new[0]};

  assign st_valid = x_valid[7];
  assign st_tone  = x_tone[7];
  assign st_y     = x_y[7];
  assign st_h     = {h_new[1], h_new[0]};

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      st_start <= 1'b0;
    else
      st_start <= x_valid[5] && x_tone[5] == 8'd0;
  end

  always_ff @(posedge clk) begin
    if (x_valid[5] && x_tone[5] == 8'd0)
      st_al <= x_al[5];
  end

  // COMMIT
  // The block commits once its last write has passed the bank write edge
  // and its statistics result has returned, in block order.
  logic [WRITE_LATENCY-1:0] retire_pipe;
  logic [QW:0]              retired_pending;
  logic [QW:0]              sel_pending;
  logic [2:0]               set_fifo [BLOCK_QUEUE_DEPTH];
  logic [QW-1:0]            set_wr;
  logic [QW-1:0]            set_rd;

  assign commit_go = retired_pending != '0 && sel_pending != '0;

  // The statistics result comes from the far side of the die and is
  // registered before it is counted.
  logic       result_valid;
  logic [2:0] result_set;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      result_valid <= 1'b0;
    else
      result_valid <= sel_valid;
  end

  always_ff @(posedge clk)
    result_set <= sel_set;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      retire_pipe     <= '0;
      retired_pending <= '0;
      sel_pending     <= '0;
      set_wr          <= '0;
      set_rd          <= '0;
      commit_ptr      <= '0;
      commit          <= 1'b0;
    end else begin
      retire_pipe     <= {retire_pipe[WRITE_LATENCY-2:0], x_valid[7] && x_tone[7] == 8'd255};
      retired_pending <= retired_pending + (QW+1)'(retire_pipe[WRITE_LATENCY-1]) - (QW+1)'(commit_go);
      sel_pending     <= sel_pending + (QW+1)'(result_valid) - (QW+1)'(commit_go);
      if (result_valid)
        set_wr <= set_wr + 1'b1;
      commit <= commit_go;
      commit_ptr <= commit_ptr_next;
      if (commit_go)
        set_rd <= set_rd + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid)
      set_fifo[set_wr] <= result_set;
    if (commit_go) begin
      commit_al  <= queue_al[commit_ptr[QW-1:0]];
      commit_set <= set_fifo[set_rd];
    end
  end

endmodule
