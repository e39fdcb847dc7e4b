// Interpolator, calibration and output block writer of one readout lane.
module readout_dsp #(
  parameter int LANE       = 0,
  parameter     COEFF_FILE = "rtl/gen/interp_coeffs.mem"
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        rd_desc_valid,
  output logic        rd_desc_ready,
  input  logic [7:0]  rd_desc_al,
  input  logic [15:0] rd_desc_num,
  input  logic        rd_desc_stale,
  input  logic        rd_desc_noest,
  input  logic [2:0]  rd_desc_set,
  input  logic        rd_desc_calset,
  input  logic [2:0]  rd_desc_slot,
  input  logic        rd_state_valid,
  output logic        rd_state_ready,
  input  logic [35:0] rd_state,
  output logic        rd_block_done,
  input  logic        hold,                   // keep the next block's header at the port

  output logic        cal_rd_en,
  output logic        cal_rd_set,
  output logic [9:0]  cal_rd_addr,
  input  logic [35:0] cal_rd_data,

  input  logic        rw_valid,
  input  logic [9:0]  rw_pos,
  input  logic [31:0] rw_word,
  input  logic [2:0]  rw_slot,

  output logic        ob_we,
  output logic [2:0]  ob_slot,
  output logic [9:0]  ob_word,
  output logic [31:0] ob_wdata
);

  // LOCAL RESET
  // keep stops synthesis from merging this copy with those of other units.
  logic rst_local;

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) rst_local <= 1'b1;
    else     rst_local <= 1'b0;
  end

  localparam logic [9:0] POS_LAST = 10'd513;  // CRC word

  // NEXT DESCRIPTOR
  logic        nx_valid;
  logic [7:0]  nx_al;
  logic [15:0] nx_num;
  logic        nx_stale;
  logic        nx_noest;
  logic [2:0]  nx_set;
  logic        nx_calset;
  logic [2:0]  nx_slot;
  logic [8:0]  nx_count;                      // states taken, 0 to 256
  logic        nx_loaded;
  logic        nx_ready;                      // taps and first states in place
  logic        desc_take;
  logic        promote;

  assign rd_desc_ready = !rst_local && !nx_valid;
  assign desc_take     = rd_desc_valid && rd_desc_ready;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      nx_valid <= 1'b0;
      nx_ready <= 1'b0;
    end else begin
      if (desc_take)
        nx_valid <= 1'b1;
      else if (promote)
        nx_valid <= 1'b0;
      nx_ready <= nx_valid && !promote && (nx_noest || (nx_loaded && nx_count >= 9'd8));
    end
  end

  // The descriptor registers load in every cycle without a descriptor, so
  // their enable is the local nx_empty and not rd_desc_valid, which comes
  // from the reader across the die. They hold from the take until the
  // promote, and nothing reads them while nx_valid is low. nx_empty is a
  // kept copy of !nx_valid beside them, because nx_valid itself sits with
  // the issue logic.
  logic nx_empty;

  (* keep *) always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      nx_empty <= 1'b1;
    else if (desc_take)
      nx_empty <= 1'b0;
    else if (promote)
      nx_empty <= 1'b1;
  end

`ifndef SYNTHESIS
  // Both flops take their values from the first reset on.
  logic empty_live;

  always @(posedge clk or posedge rst_local)
    if (rst_local)
      empty_live <= 1'b0;
    else
      empty_live <= 1'b1;

  always @(posedge clk)
    if (empty_live && nx_empty != !nx_valid)
      $error("nx_empty of readout lane %0d is not the inverse of nx_valid", LANE);
`endif

  always_ff @(posedge clk) begin
    if (nx_empty) begin
      nx_al     <= rd_desc_al;
      nx_num    <= rd_desc_num;
      nx_stale  <= rd_desc_stale;
      nx_noest  <= rd_desc_noest;
      nx_set    <= rd_desc_set;
      nx_calset <= rd_desc_calset;
      nx_slot   <= rd_desc_slot;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (desc_take && rd_desc_al[0] != 1'(LANE))
      $error("readout lane %0d got AL %0d", LANE, rd_desc_al);
`endif

  // COEFFICIENT LOAD
  // The 128 taps of the set are copied, one per cycle, into the half of the
  // tap store that the current AL does not use. The ROM answers two cycles
  // after its address.
  logic        load_run;
  logic [6:0]  load_index;
  logic        load_read;
  logic [6:0]  load_read_index;
  logic        load_wr;
  logic [6:0]  load_wr_index;
  logic [35:0] rom_word;
  logic        tag_next;                      // tap bank of the next AL

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      load_run      <= 1'b0;
      load_index    <= '0;
      load_read     <= 1'b0;
      load_wr       <= 1'b0;
      nx_loaded     <= 1'b0;
    end else begin
      if (desc_take) begin
        load_run   <= !rd_desc_noest;
        load_index <= '0;
      end else if (load_run) begin
        load_index <= load_index + 7'd1;
        if (load_index == 7'd127)
          load_run <= 1'b0;
      end
      load_read <= load_run;
      load_wr   <= load_read;
      if (desc_take)
        nx_loaded <= 1'b0;
      else if (load_wr && load_wr_index == 7'd127)
        nx_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    load_read_index <= load_index;
    load_wr_index   <= load_read_index;
  end

  interp_coeff_rom #(
    .COEFF_FILE (COEFF_FILE)
  ) u_rom (
    .clk  (clk),
    .en   (load_run),
    .addr ({nx_set, load_index}),
    .data (rom_word)
  );

  // CURRENT AL
  logic        cur_active;
  logic        cur_go;                        // cur_active, except while a header is held
  logic [9:0]  cur_pos;                       // word index of the next token
  logic [9:0]  cur_pos_next;
  logic        cur_need;                      // cur_pos takes a state
  logic        cur_last;                      // cur_pos is the CRC word
  logic        cur_noest;
  logic        cur_tag;
  logic [8:0]  cur_count;
  logic [8:0]  cur_j;
  logic [3:0]  cur_row;                       // tap row of cur_pos
  logic        need_state;
  logic        can_issue;
  logic        issue_last;

  logic [1:0][15:0] act_num;
  logic [1:0][7:0]  act_al;
  logic [1:0][4:0]  act_antenna;
  logic [1:0]       act_stale;
  logic [1:0]       act_noest;
  logic [1:0][2:0]  act_set;
  logic [1:0]       act_calset;
  logic [1:0][2:0]  act_slot;

  // STATE INTAKE
  logic              in_cur;
  logic              in_nx;
  logic              to_prefetch;
  logic              to_fifo;
  logic              state_take;
  logic [7:0][35:0]  prefetch;
  logic [35:0]       fifo_mem [0:15];
  logic [3:0]        fifo_wr;
  logic [3:0]        fifo_rd;
  logic [4:0]        fifo_count;
  logic [4:0]        fifo_count_next;
  logic              fifo_any;                // fifo_count != 0, registered
  logic              fifo_room;               // fifo_count != 16
  logic              cur_open;                // cur_count != 256
  logic              nx_open;                 // nx_count != 256
  logic              nx_early;                // nx_count < 8
  logic [35:0]       fifo_head;
  logic              fifo_pop;

  // States from the reader land in a register with a second one beside it,
  // so rd_state_ready is a flop and the intake decision, which enables the
  // 288 prefetch flops, starts from local registers only. The count compares
  // are kept as flags for the same reason.
  logic        in_valid;
  logic [35:0] in_state;
  logic        skid_valid;
  logic [35:0] skid_state;
  logic        intake_ready;

  assign rd_state_ready = !skid_valid;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      in_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!in_valid || state_take) begin
      in_valid   <= skid_valid || rd_state_valid;
      skid_valid <= 1'b0;
    end else if (rd_state_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!in_valid || state_take)
      in_state <= skid_valid ? skid_state : rd_state;
    if (!skid_valid)
      skid_state <= rd_state;
  end

  assign in_cur         = cur_active && !cur_noest && cur_open;
  assign in_nx          = !in_cur && nx_valid && !nx_noest && nx_open;
  assign to_prefetch    = in_nx && nx_early;
  assign to_fifo        = in_cur || (in_nx && !nx_early);
  assign intake_ready   = to_prefetch || (to_fifo && fifo_room);
  assign state_take     = in_valid && intake_ready;
  assign fifo_head      = fifo_mem[fifo_rd];
  assign fifo_count_next = fifo_count + 5'(state_take && to_fifo) - 5'(fifo_pop);

  always_ff @(posedge clk) begin
    if (state_take && to_fifo)
      fifo_mem[fifo_wr] <= in_state;
  end

  // A prefetch entry is written a cycle after its state is taken, from a
  // kept copy of the decision beside each entry. The window copies the
  // entries at the earliest two cycles after the last one is written,
  // because nx_ready is registered from nx_count.
  logic [35:0] prefetch_state;

  always_ff @(posedge clk)
    prefetch_state <= in_state;

  for (genvar k = 0; k < 8; k++) begin : g_prefetch
    logic prefetch_load;

    (* keep *) always_ff @(posedge clk or posedge rst_local) begin
      if (rst_local) prefetch_load <= 1'b0;
      else           prefetch_load <= state_take && to_prefetch && nx_count[2:0] == 3'(k);
    end

    always_ff @(posedge clk) begin
      if (prefetch_load) prefetch[k] <= prefetch_state;
    end
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      fifo_wr    <= '0;
      fifo_rd    <= '0;
      fifo_count <= '0;
      fifo_any   <= 1'b0;
      fifo_room  <= 1'b1;
      nx_count   <= '0;
      nx_open    <= 1'b1;
      nx_early   <= 1'b1;
    end else begin
      if (state_take && to_fifo)
        fifo_wr <= fifo_wr + 4'd1;
      if (fifo_pop)
        fifo_rd <= fifo_rd + 4'd1;
      fifo_count <= fifo_count_next;
      fifo_any   <= fifo_count_next != 5'd0;
      fifo_room  <= fifo_count_next != 5'd16;
      if (desc_take) begin
        nx_count <= '0;
        nx_open  <= 1'b1;
        nx_early <= 1'b1;
      end else if (state_take && in_nx) begin
        nx_count <= nx_count + 9'd1;
        nx_open  <= nx_count != 9'd255;
        nx_early <= nx_count < 9'd7;
      end
    end
  end

  // ISSUE
  // Each AL issues 514 tokens, one for each of words 0 to 513. Only a token
  // that needs a new state can wait, and the later stages never stall.
  // hold is raised only once every earlier block of the lane has been
  // written, so while it is high the only token to issue is the header of
  // the next block, and issue stops after it until hold falls.
  assign cur_j      = 9'(cur_pos - 10'd1);
  assign need_state = cur_need && !cur_noest;
  assign can_issue  = cur_go && (!need_state || fifo_any);
  assign issue_last = can_issue && cur_last;
  assign fifo_pop   = can_issue && need_state;
  assign promote    = nx_ready && (!cur_active || issue_last);

  logic [7:0][35:0] window;                   // window[i] holds tone w+i
  logic [35:0]      window_in;

  // Outputs 8 to 502 with even j take a state, which is odd word index 9 to
  // 503. This flag, the last-word flag and nx_ready are prepared a cycle
  // ahead because the issue decision enables all 288 window registers.
  function automatic logic [3:0] row_of(input logic [9:0] pos);
    logic [3:0] j;
    j = 4'(pos - 10'd1);
    return (pos <= 10'd8 || pos >= 10'd505) ? j : {3'b011, j[0]};
  endfunction

  assign cur_pos_next = cur_pos + 10'd1;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      cur_go <= 1'b0;
    else if (promote)
      cur_go <= 1'b1;
    else if (issue_last)
      cur_go <= 1'b0;
    else if (hold)
      cur_go <= cur_go && !can_issue;
    else
      cur_go <= cur_active;
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      cur_active <= 1'b0;
      cur_pos    <= '0;
      cur_row    <= row_of(10'd0);
      cur_need   <= 1'b0;
      cur_last   <= 1'b0;
      cur_noest  <= 1'b0;
      cur_tag    <= 1'b0;
      tag_next   <= 1'b0;
      cur_count  <= '0;
      cur_open   <= 1'b1;
    end else begin
      if (promote) begin
        cur_active <= 1'b1;
        cur_pos    <= '0;
        cur_row    <= row_of(10'd0);
        cur_need   <= 1'b0;
        cur_last   <= 1'b0;
        cur_noest  <= nx_noest;
        cur_tag    <= tag_next;
        tag_next   <= !tag_next;
        cur_count  <= nx_count + 9'(state_take && in_nx);
        cur_open   <= (state_take && in_nx) ? nx_count != 9'd255 : nx_count != 9'd256;
      end else begin
        if (issue_last)
          cur_active <= 1'b0;
        else if (can_issue) begin
          cur_pos  <= cur_pos_next;
          cur_row  <= row_of(cur_pos_next);
          cur_need <= cur_pos_next[0] && cur_pos_next >= 10'd9 && cur_pos_next <= 10'd503;
          cur_last <= cur_pos_next == POS_LAST;
        end
        if (state_take && in_cur) begin
          cur_count <= cur_count + 9'd1;
          cur_open  <= cur_count != 9'd255;
        end
      end
    end
  end

  // The descriptor lands in its entry a cycle after the promote, from flops,
  // because the promote decision is too far from the entries to drive their
  // enables. Nothing reads the entry before its AL's second token, which
  // issues two cycles after the promote at the earliest.
  logic        promote_q;
  logic        tag_q;
  logic [15:0] nx_num_q;
  logic [7:0]  nx_al_q;
  logic        nx_stale_q;
  logic        nx_noest_q;
  logic [2:0]  nx_set_q;
  logic        nx_calset_q;
  logic [2:0]  nx_slot_q;

  // Kept apart from the window's copies of the same pulse, so that it sits
  // at the entries that it enables. Each entry has its own copy, already
  // decoded with the tap bank, so its enables start from one flop.
  logic [1:0] promote_entry;

  (* keep *) always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      promote_q     <= 1'b0;
      promote_entry <= '0;
    end else begin
      promote_q     <= promote;
      promote_entry <= {promote && tag_next, promote && !tag_next};
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (promote_entry != (promote_q ? 2'b01 << tag_q : 2'b00))
      $error("promote copies of readout lane %0d do not match promote_q and tag_q", LANE);
`endif

  always_ff @(posedge clk) begin
    tag_q       <= tag_next;
    nx_num_q    <= nx_num;
    nx_al_q     <= nx_al;
    nx_stale_q  <= nx_stale;
    nx_noest_q  <= nx_noest;
    nx_set_q    <= nx_set;
    nx_calset_q <= nx_calset;
    nx_slot_q   <= nx_slot;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++)
      if (promote_entry[t]) begin
        act_num[t]     <= nx_num_q;
        act_al[t]      <= nx_al_q;
        act_antenna[t] <= nx_al_q[7:3];
        act_stale[t]   <= nx_stale_q;
        act_noest[t]   <= nx_noest_q;
        act_set[t]     <= nx_set_q;
        act_calset[t]  <= nx_calset_q;
        act_slot[t]    <= nx_slot_q;
      end
  end

  // The window follows the issue decision a cycle later, from a kept copy of the decision
  // beside each tap, so its enables and selects come straight from nearby flops. The tap
  // rows are registered in the same cycle.
  always_ff @(posedge clk)
    window_in <= fifo_head;

  for (genvar k = 0; k < 8; k++) begin : g_window
    logic        window_load;                 // promote, a cycle later
    logic        window_shift;                // fifo_pop, a cycle later
    logic [35:0] shift_in;

    if (k == 7) begin : g_last
      assign shift_in = window_in;
    end else begin : g_inner
      assign shift_in = window[k + 1];
    end

    (* keep *) always_ff @(posedge clk or posedge rst_local) begin
      if (rst_local) begin
        window_load  <= 1'b0;
        window_shift <= 1'b0;
      end else begin
        window_load  <= promote;
        window_shift <= fifo_pop;
      end
    end

    always_ff @(posedge clk) begin
      if (window_load)
        window[k] <= prefetch[k];
      else if (window_shift)
        window[k] <= shift_in;
    end
  end

  // TAP STORE
  // The stores are read a cycle after issue and their output is registered in the fabric,
  // because the LUT RAM and the input registers of the DSP row cannot sit side by side.
  // Each store has its own kept copy of the read address, so the address does not fan out
  // along the DSP row in the cycle of the read.
  logic [7:0][35:0]  tap_row;

  for (genvar k = 0; k < 8; k++) begin : g_store
    logic [35:0] tap_mem [0:31];
    logic [4:0]  tap_addr;

    (* keep *) always_ff @(posedge clk)
      tap_addr <= {cur_tag, cur_row};

    always_ff @(posedge clk) begin
      if (load_wr && load_wr_index[2:0] == 3'(k))
        tap_mem[{tag_next, load_wr_index[6:3]}] <= rom_word;
      tap_row[k] <= tap_mem[tap_addr];
    end
  end

  // TOKEN PIPELINE
  logic [12:1]       tok_valid;
  logic [12:1][9:0]  tok_pos;
  logic [11:1]       tok_tag;

  // REPORT WORDS
  // Report words come from across the die and are registered on entry. They
  // join the token pipeline at stage 12, which the sequencer keeps free of
  // tokens while a report is written.
  logic        report_valid;
  logic [9:0]  report_pos;
  logic [31:0] report_word;
  logic [2:0]  report_slot;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      report_valid <= 1'b0;
    else
      report_valid <= rw_valid;
  end

  always_ff @(posedge clk) begin
    report_pos  <= rw_pos;
    report_word <= rw_word;
    report_slot <= rw_slot;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (report_valid && tok_valid[11])
      $error("report word meets an output word in readout lane %0d", LANE);
`endif

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      tok_valid <= '0;
    else
      tok_valid <= {tok_valid[11:1] | {report_valid, 10'd0}, can_issue};
  end

  always_ff @(posedge clk) begin
    tok_pos  <= {report_valid ? report_pos : tok_pos[11], tok_pos[10:1], cur_pos};
    tok_tag  <= {tok_tag[10:1], cur_tag};
  end

  // CALIBRATION READ
  // One read per group of 16 outputs, issued with the group's first output.
  // The store registers the read once more on its way in, and the coefficient
  // still arrives in time for that output to reach stage 9.
  logic              cal_wait;
  logic              cal_travel;
  logic              cal_arrive;
  logic [35:0]       coef_next;
  logic [35:0]       coef_cur;
  logic              coef_take;              // stage 8 holds a group's first output

  // Decided from stage 7 and registered, so the 36 enables of coef_cur come
  // from one flop that can sit beside them.
  (* keep *) always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      coef_take <= 1'b0;
    else
      coef_take <= tok_valid[7] && tok_pos[7] >= 10'd1 && tok_pos[7] <= 10'd512 && tok_pos[7][3:0] == 4'd1;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (coef_take != (tok_valid[8] && tok_pos[8] >= 10'd1 && tok_pos[8] <= 10'd512 && tok_pos[8][3:0] == 4'd1))
      $error("coefficient take of readout lane %0d is not the stage 8 decision", LANE);
`endif

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      cal_rd_en  <= 1'b0;
      cal_wait   <= 1'b0;
      cal_travel <= 1'b0;
      cal_arrive <= 1'b0;
    end else begin
      cal_rd_en  <= can_issue && cur_pos >= 10'd1 && cur_pos <= 10'd512
                    && cur_j[3:0] == 4'd0 && !cur_noest;
      cal_wait   <= cal_rd_en;
      cal_travel <= cal_wait;
      cal_arrive <= cal_travel;
    end
  end

  always_ff @(posedge clk) begin
    cal_rd_set  <= act_calset[cur_tag];
    cal_rd_addr <= {act_antenna[cur_tag], cur_j[8:4]};
    if (cal_arrive)
      coef_next <= cal_rd_data;
    if (coef_take)
      coef_cur <= coef_next;
  end

  // INTERPOLATOR PRODUCTS
  // The operand and product registers are the input and output registers of the
  // MULT18X18D, which is instantiated because Yosys packs no fabric register into an ECP5
  // DSP. Product n of a tap is cI*hI, cQ*hQ, cI*hQ and cQ*hI for n = 0 to 3.
  logic [7:0][36:0] sum1_i;
  logic [7:0][36:0] sum1_q;

  for (genvar k = 0; k < 8; k++) begin : g_tap
    logic [3:0][35:0] product;

    for (genvar n = 0; n < 4; n++) begin : g_product
      logic [17:0] tap;
      logic [17:0] state;
      logic [35:0] result;

      assign tap   = (n == 1 || n == 3) ? tap_row[k][35:18] : tap_row[k][17:0];
      assign state = (n == 1 || n == 2) ? window[k][35:18] : window[k][17:0];
      assign product[n] = result;

      /* verilator lint_off PINMISSING */
      MULT18X18D #(
        .REG_INPUTA_CLK ("CLK0"),
        .REG_INPUTB_CLK ("CLK0"),
        .REG_OUTPUT_CLK ("CLK0")
      ) u_mult (
        .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
        .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
        .A17(tap[17]), .A16(tap[16]), .A15(tap[15]), .A14(tap[14]), .A13(tap[13]),
        .A12(tap[12]), .A11(tap[11]), .A10(tap[10]), .A9(tap[9]), .A8(tap[8]), .A7(tap[7]),
        .A6(tap[6]), .A5(tap[5]), .A4(tap[4]), .A3(tap[3]), .A2(tap[2]), .A1(tap[1]),
        .A0(tap[0]),
        .B17(state[17]), .B16(state[16]), .B15(state[15]), .B14(state[14]), .B13(state[13]),
        .B12(state[12]), .B11(state[11]), .B10(state[10]), .B9(state[9]), .B8(state[8]),
        .B7(state[7]), .B6(state[6]), .B5(state[5]), .B4(state[4]), .B3(state[3]),
        .B2(state[2]), .B1(state[1]), .B0(state[0]),
        .P35(result[35]), .P34(result[34]), .P33(result[33]), .P32(result[32]),
        .P31(result[31]), .P30(result[30]), .P29(result[29]), .P28(result[28]),
        .P27(result[27]), .P26(result[26]), .P25(result[25]), .P24(result[24]),
        .P23(result[23]), .P22(result[22]), .P21(result[21]), .P20(result[20]),
        .P19(result[19]), .P18(result[18]), .P17(result[17]), .P16(result[16]),
        .P15(result[15]), .P14(result[14]), .P13(result[13]), .P12(result[12]),
        .P11(result[11]), .P10(result[10]), .P9(result[9]), .P8(result[8]), .P7(result[7]),
        .P6(result[6]), .P5(result[5]), .P4(result[4]), .P3(result[3]), .P2(result[2]),
        .P1(result[1]), .P0(result[0])
      );
      /* verilator lint_on PINMISSING */
    end

    always_ff @(posedge clk) begin
      sum1_i[k] <= 37'($signed(product[0])) - 37'($signed(product[1]));
      sum1_q[k] <= 37'($signed(product[2])) + 37'($signed(product[3]));
    end
  end

  // ADDER TREE
  logic [3:0][37:0] sum2_i, sum2_q;
  logic [1:0][38:0] sum3_i, sum3_q;
  logic signed [39:0] acc_i, acc_q;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      sum2_i[m] <= 38'($signed(sum1_i[2*m])) + 38'($signed(sum1_i[2*m+1]));
      sum2_q[m] <= 38'($signed(sum1_q[2*m])) + 38'($signed(sum1_q[2*m+1]));
    end
    for (int m = 0; m < 2; m++) begin
      sum3_i[m] <= 39'($signed(sum2_i[2*m])) + 39'($signed(sum2_i[2*m+1]));
      sum3_q[m] <= 39'($signed(sum2_q[2*m])) + 39'($signed(sum2_q[2*m+1]));
    end
    acc_i <= 40'($signed(sum3_i[0])) + 40'($signed(sum3_i[1]));
    acc_q <= 40'($signed(sum3_q[0])) + 40'($signed(sum3_q[1]));
  end

  // INTERPOLATOR ROUNDING
  function automatic logic signed [17:0] round_state(input logic signed [39:0] x);
    logic signed [25:0] shifted;
    shifted = 26'((41'(x) + 41'sd16384) >>> 15);
    if (shifted[25:17] == '0 || shifted[25:17] == '1)
      return shifted[17:0];
    return shifted[25] ? -18'sd131072 : 18'sd131071;
  endfunction

  logic signed [17:0] o_i, o_q;

  always_ff @(posedge clk) begin
    o_i <= round_state(acc_i);
    o_q <= round_state(acc_q);
  end

  // CALIBRATION MULTIPLY
  // Product n is oI*kI, oQ*kQ, oI*kQ and oQ*kI for n = 0 to 3.
  logic [3:0][35:0]   cal_product;
  logic signed [36:0] p_i, p_q;

  for (genvar n = 0; n < 4; n++) begin : g_cal
    logic [17:0] sample;
    logic [17:0] coef;
    logic [35:0] result;

    assign sample = (n == 1 || n == 3) ? o_q : o_i;
    assign coef   = (n == 1 || n == 2) ? coef_cur[35:18] : coef_cur[17:0];
    assign cal_product[n] = result;

    /* verilator lint_off PINMISSING */
    MULT18X18D #(
      .REG_INPUTA_CLK ("CLK0"),
      .REG_INPUTB_CLK ("CLK0"),
      .REG_OUTPUT_CLK ("CLK0")
    ) u_mult (
      .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
      .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
      .A17(sample[17]), .A16(sample[16]), .A15(sample[15]), .A14(sample[14]), .A13(sample[13]),
      .A12(sample[12]), .A11(sample[11]), .A10(sample[10]), .A9(sample[9]), .A8(sample[8]),
      .A7(sample[7]), .A6(sample[6]), .A5(sample[5]), .A4(sample[4]), .A3(sample[3]),
      .A2(sample[2]), .A1(sample[1]), .A0(sample[0]),
      .B17(coef[17]), .B16(coef[16]), .B15(coef[15]), .B14(coef[14]), .B13(coef[13]),
      .B12(coef[12]), .B11(coef[11]), .B10(coef[10]), .B9(coef[9]), .B8(coef[8]), .B7(coef[7]),
      .B6(coef[6]), .B5(coef[5]), .B4(coef[4]), .B3(coef[3]), .B2(coef[2]), .B1(coef[1]),
      .B0(coef[0]),
      .P35(result[35]), .P34(result[34]), .P33(result[33]), .P32(result[32]), .P31(result[31]),
      .P30(result[30]), .P29(result[29]), .P28(result[28]), .P27(result[27]), .P26(result[26]),
      .P25(result[25]), .P24(result[24]), .P23(result[23]), .P22(result[22]), .P21(result[21]),
      .P20(result[20]), .P19(result[19]), .P18(result[18]), .P17(result[17]), .P16(result[16]),
      .P15(result[15]), .P14(result[14]), .P13(result[13]), .P12(result[12]), .P11(result[11]),
      .P10(result[10]), .P9(result[9]), .P8(result[8]), .P7(result[7]), .P6(result[6]),
      .P5(result[5]), .P4(result[4]), .P3(result[3]), .P2(result[2]), .P1(result[1]),
      .P0(result[0])
    );
    /* verilator lint_on PINMISSING */
  end

  always_ff @(posedge clk) begin
    p_i <= 37'($signed(cal_product[0])) - 37'($signed(cal_product[1]));
    p_q <= 37'($signed(cal_product[2])) + 37'($signed(cal_product[3]));
  end

  // OUTPUT ROUNDING AND WORD
  function automatic logic [15:0] round_output(input logic signed [36:0] x);
    logic signed [19:0] shifted;
    shifted = 20'((38'(x) + 38'sd131072) >>> 18);
    if (shifted[19:15] == '0 || shifted[19:15] == '1)
      return shifted[15:0];
    return shifted[19] ? 16'h8000 : 16'h7FFF;
  endfunction

  logic [31:0] header;
  logic [31:0] word;
  logic        word_valid;
  logic        word_last;
  logic [9:0]  word_pos;
  logic [2:0]  word_slot;

  // The word selects are decided a stage early from stage 11, so the word
  // register, which sits beside the products, sees only flops. A report word
  // takes the header path. The CRC seed needs a valid token, because report
  // words can come with gaps in which an idle lane's token position reads 0.
  logic        header_next;
  logic        seed_next;
  logic        zero_next;
  logic [31:0] header_q;
  logic [2:0]  slot_q;

  assign header = {act_num[tok_tag[11]], act_al[tok_tag[11]], act_stale[tok_tag[11]],
                   act_noest[tok_tag[11]], act_set[tok_tag[11]], act_calset[tok_tag[11]], 2'b00};

  always_ff @(posedge clk) begin
    header_next <= report_valid || tok_pos[11] == 10'd0;
    seed_next   <= report_valid ? report_pos == 10'd0 : tok_valid[11] && tok_pos[11] == 10'd0;
    zero_next   <= act_noest[tok_tag[11]];
    header_q    <= report_valid ? report_word : header;
    slot_q      <= report_valid ? report_slot : act_slot[tok_tag[11]];
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      word_valid <= 1'b0;
    else
      word_valid <= tok_valid[12];
  end

  always_ff @(posedge clk) begin
    word_last  <= tok_pos[12] == POS_LAST;
    word_pos   <= tok_pos[12];
    word_slot  <= slot_q;
    if (header_next)
      word <= header_q;
    else if (zero_next)
      word <= '0;
    else
      word <= {round_output(p_q), round_output(p_i)};
  end

  // CRC AND WRITE
  // The CRC of one 32-bit word is linear in crc ^ data, so each register bit
  // is the parity of a constant selection of those 32 bits.
  function automatic logic [31:0] crc_row(input logic [4:0] i);
    logic [31:0] row;
    logic [31:0] column;
    row = '0;
    for (int j = 0; j < 32; j++) begin
      column = 32'd1 << j;
      for (int b = 0; b < 32; b++)
        column = column[0] ? (column >> 1) ^ 32'hEDB88320 : column >> 1;
      row[j] = column[i];
    end
    return row;
  endfunction

  // crc_base is the CRC register with the seed already applied. It is
  // loaded with the seed when seed_next says that the next word is a
  // block's first, so no select sits between the parity trees and the flops.
  logic [31:0] crc;
  logic [31:0] crc_base;
  logic [31:0] crc_next;

  for (genvar i = 0; i < 32; i++) begin : g_crc
    localparam logic [31:0] ROW = crc_row(5'(i));
    assign crc_next[i] = ^((crc_base ^ word) & ROW);
  end

  // The two CRC registers take their step from kept copies of
  // word_valid && !word_last, so the pipeline's word flags do not drive 64
  // enables at the output buffer port.
  logic crc_step;
  logic crc_base_step;

  (* keep *) always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      crc_step <= 1'b0;
    else
      crc_step <= tok_valid[12] && tok_pos[12] != POS_LAST;
  end

  (* keep *) always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      crc_base_step <= 1'b0;
    else
      crc_base_step <= tok_valid[12] && tok_pos[12] != POS_LAST;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (crc_step != (word_valid && !word_last) || crc_base_step != crc_step)
      $error("readout lane %0d: CRC step copies differ from the word flags", LANE);
`endif

  always_ff @(posedge clk) begin
    if (crc_step)
      crc <= crc_next;
    if (seed_next)
      crc_base <= 32'hFFFFFFFF;
    else if (crc_base_step)
      crc_base <= crc_next;
  end

  // A held header stays at the port with ob_we high until hold falls, which
  // is the cycle in which the output buffer takes it.
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      ob_we         <= 1'b0;
      rd_block_done <= 1'b0;
    end else begin
      ob_we         <= word_valid || (ob_we && hold);
      rd_block_done <= ob_we && ob_word == POS_LAST;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      ob_word  <= word_pos;
      ob_slot  <= word_slot;
      ob_wdata <= word_last ? ~crc : word;
    end
  end

endmodule
