// Readout reader: descriptor and in-order state reads of one AL at a time.
module core_readout_reader
  import core_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // ASSIGNMENT FROM THE SEQUENCER
  input  logic        hand_valid,
  output logic        hand_ready,
  input  logic [7:0]  hand_al,
  input  logic [15:0] hand_num,
  input  logic        hand_stale,
  input  logic        hand_noest,
  input  logic [2:0]  hand_set,
  input  logic        hand_calset,
  input  logic [2:0]  hand_slot,

  // DESCRIPTOR
  output logic        rd_desc_valid,
  input  logic        rd_desc_ready,
  output logic [7:0]  rd_desc_al,
  output logic [15:0] rd_desc_num,
  output logic        rd_desc_stale,
  output logic        rd_desc_noest,
  output logic [2:0]  rd_desc_set,
  output logic        rd_desc_calset,
  output logic [2:0]  rd_desc_slot,

  // STATE READS
  input  logic        issue_phase,
  output logic        reading,
  output logic [7:0]  reading_al,
  output logic        rd_en,
  output logic [5:0]  rd_bank,
  output logic [8:0]  rd_row,
  input  logic        rd_valid,
  input  logic [35:0] rd_data,

  // STATE STREAM
  output logic        rd_state_valid,
  input  logic        rd_state_ready,
  output logic [35:0] rd_state,

  output logic        read_finished
);

  // LOCAL RESET
  // keep stops synthesis from merging this copy with those of other units.
  logic rst_local;

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) rst_local <= 1'b1;
    else     rst_local <= 1'b0;
  end

  localparam int FW = $clog2(STATE_FIFO_DEPTH);

  // DESCRIPTOR
  // The descriptor register frees as soon as readout_dsp takes it, while the
  // reads of that AL go on, so the next AL of the lane is presented early
  // enough for its taps to load during the current AL. Its reads wait in the
  // next-read register and start in AL order.
  logic       hand_take;
  logic       next_valid;      // AL waiting for the reads of the one before
  logic [7:0] next_al;
  logic       next_noest;
  logic       direct_start;    // new AL starts at once, nothing in the read queue
  logic       next_start;      // waiting AL starts after the last read

  assign hand_take    = hand_valid && hand_ready;
  assign direct_start = hand_take && !reading && !next_valid;
  assign next_start   = next_valid && !reading;

  // hand_ready is a register, so the hand-out in the sequencer does not wait
  // on reader logic. It clears for a cycle after each hand-out.
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      hand_ready    <= 1'b0;
      rd_desc_valid <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      hand_ready <= !hand_take && (!rd_desc_valid || rd_desc_ready) && (!next_valid || !reading);

      if (hand_take)
        rd_desc_valid <= 1'b1;
      else if (rd_desc_ready)
        rd_desc_valid <= 1'b0;

      if (hand_take && !direct_start)
        next_valid <= 1'b1;
      else if (next_start)
        next_valid <= 1'b0;
    end
  end

  // The descriptor registers load in every cycle that holds no descriptor.
  // A hand-out is only taken in such a cycle, because hand_ready falls in
  // the cycle after a take and rises only once the descriptor is gone, so
  // they hold the AL that was handed out from the take until the readout
  // lane takes it. Their enable is then the local rd_desc_valid and not
  // hand_take, which the output sequencer and the flush decide far away.
  always_ff @(posedge clk) begin
    if (!rd_desc_valid) begin
      rd_desc_al     <= hand_al;
      rd_desc_num    <= hand_num;
      rd_desc_stale  <= hand_stale;
      rd_desc_noest  <= hand_noest;
      rd_desc_set    <= hand_set;
      rd_desc_calset <= hand_calset;
      rd_desc_slot   <= hand_slot;
    end
    if (hand_take && !direct_start) begin
      next_al    <= hand_al;
      next_noest <= hand_noest;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (hand_take && rd_desc_valid)
      $error("reader: hand-out taken while a descriptor waits for the readout lane");
`endif

  // READ ISSUE
  // The first read waits one cycle after the AL changes, so the arbiter's
  // registered hold decision sees the new bank before it is used.
  logic          start;
  logic          start_noest;
  logic [7:0]    start_al;
  logic          settle;
  logic [7:0]    tone;
  logic [FW:0]   reserved;     // FIFO entries held or on their way
  logic [FW:0]   reserved_next;
  logic          room;         // reserved != STATE_FIFO_DEPTH, registered
  logic          issue;
  logic          state_pop;
  logic [READ_LATENCY:0] finish_pipe;

  assign start       = direct_start || next_start;
  assign start_noest = next_start ? next_noest : hand_noest;
  assign start_al    = next_start ? next_al : hand_al;

  assign issue         = reading && !settle && issue_phase && room;
  assign reserved_next = reserved + (FW+1)'(issue) - (FW+1)'(state_pop);

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      reading     <= 1'b0;
      settle      <= 1'b0;
      tone        <= '0;
      reserved    <= '0;
      room        <= 1'b1;
      rd_en       <= 1'b0;
      finish_pipe <= '0;
    end else begin
      settle <= 1'b0;
      if (start && !start_noest) begin
        reading <= 1'b1;
        settle  <= 1'b1;
        tone    <= '0;
      end else if (issue) begin
        tone <= tone + 1'b1;
        if (tone == 8'd255)
          reading <= 1'b0;
      end
      rd_en    <= issue;
      reserved <= reserved_next;
      room     <= reserved_next != (FW+1)'(STATE_FIFO_DEPTH);

      // A marker follows the last read, or the start of an AL without
      // states, so finishes are reported in AL order.
      finish_pipe <= {finish_pipe[READ_LATENCY-1:0],
                      (issue && tone == 8'd255) || (start && start_noest)};
    end
  end

  assign read_finished = finish_pipe[READ_LATENCY];

  always_ff @(posedge clk) begin
    if (start)
      reading_al <= start_al;
    if (issue) begin
      rd_bank <= reading_al[6:1];
      rd_row  <= {reading_al[7], tone};
    end
  end

  // STATE FIFO
  // One block RAM holds up to two ALs of states, so the reader can run far
  // enough ahead of readout_dsp to cover a hold of a whole lane block.
  if (STATE_FIFO_DEPTH != 512) begin : g_depth
    $error("the state FIFO is one 512 x 36 block RAM");
  end

  logic [FW-1:0] state_wr;
  logic [FW-1:0] state_rd;
  logic [FW:0]   stored;        // written and not yet fetched
  logic          stored_any;
  logic          fetch;
  logic [35:0]   fetch_data;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      state_wr   <= '0;
      state_rd   <= '0;
      stored     <= '0;
      stored_any <= 1'b0;
    end else begin
      if (rd_valid)
        state_wr <= state_wr + 1'b1;
      if (fetch)
        state_rd <= state_rd + 1'b1;
      stored     <= stored + (FW+1)'(rd_valid) - (FW+1)'(fetch);
      stored_any <= stored + (FW+1)'(rd_valid) - (FW+1)'(fetch) != '0;
    end
  end

  ebr_512x36 #(
    .OUTPUT_REGISTER (1'b1)
  ) u_state_ram (
    .write_clk     (clk),
    .write_en      (rd_valid),
    .write_cs      (3'd0),
    .write_address (state_wr),
    .write_enable  (4'hF),
    .write_data    (rd_data),
    .read_clk      (clk),
    .read_en       (fetch),
    .read_cs       (3'd0),
    .read_address  (state_rd),
    .read_data     (fetch_data)
  );

  // OUTPUT QUEUE
  // The block RAM answers two cycles after a fetch. Four registers in front
  // of readout_dsp, each reserved by a credit at the fetch, keep one state
  // per cycle flowing.
  logic [35:0] out_mem [4];
  logic [1:0]  out_wr;
  logic [1:0]  out_rd;
  logic [2:0]  out_count;
  logic [2:0]  credit;
  logic [1:0]  fetch_pipe;

  assign fetch          = stored_any && credit != '0;
  assign state_pop      = rd_state_valid && rd_state_ready;
  assign rd_state_valid = out_count != '0;
  assign rd_state       = out_mem[out_rd];

  always_ff @(posedge clk) begin
    if (fetch_pipe[1])
      out_mem[out_wr] <= fetch_data;
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      out_wr     <= '0;
      out_rd     <= '0;
      out_count  <= '0;
      credit     <= 3'd4;
      fetch_pipe <= '0;
    end else begin
      fetch_pipe <= {fetch_pipe[0], fetch};
      if (fetch_pipe[1])
        out_wr <= out_wr + 1'b1;
      if (state_pop)
        out_rd <= out_rd + 1'b1;
      out_count <= out_count + 3'(fetch_pipe[1]) - 3'(state_pop);
      credit    <= credit - 3'(fetch) + 3'(state_pop);
    end
  end

endmodule
