// Channel buffer core: soundings, per-AL table, update lanes, state memory and readout.
module core_engine
  import core_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // BLOCK FIFO
  input  logic [3:0]  bf_count,
  input  logic [2:0]  bf_head,
  output logic [2:0]  bf_hdr_slot,
  input  logic [31:0] bf_hdr_word,
  output logic        bf_rd_en,
  output logic [2:0]  bf_rd_slot,
  output logic [6:0]  bf_rd_pair,
  input  logic [63:0] bf_rd_data,
  output logic        bf_release,
  input  logic        bf_ready,
  input  logic        bf_flush_pending,
  output logic        bf_core_idle,
  input  logic        link_aligned,

  // OUTPUT BUFFER
  input  logic [7:0]  ob_free,
  output logic        ob_commit,
  input  logic [3:0]  ob_sent,
  input  logic        ob_ready,
  input  logic        ob_flush,

  // STATISTICS, LANE 0
  output logic        st_start_0,
  output logic [7:0]  st_al_0,
  output logic        st_valid_0,
  output logic [7:0]  st_tone_0,
  output logic [31:0] st_y_0,
  output logic [35:0] st_h_0,
  input  logic        sel_valid_0,
  input  logic [2:0]  sel_set_0,
  output logic [1:0]  st_set_0,         // report set, with st_start_0
  input  logic        clear_busy_0,

  // STATISTICS, LANE 1
  output logic        st_start_1,
  output logic [7:0]  st_al_1,
  output logic        st_valid_1,
  output logic [7:0]  st_tone_1,
  output logic [31:0] st_y_1,
  output logic [35:0] st_h_1,
  input  logic        sel_valid_1,
  input  logic [2:0]  sel_set_1,
  output logic [1:0]  st_set_1,
  input  logic        clear_busy_1,

  // STATISTICS, BOTH LANES
  output logic [10:0] st_t_snr,
  output logic [32:0] st_t_ds,          // T_DS0 in bits 10:0
  output logic        free_valid,       // free and clear a report set
  output logic [1:0]  free_set,

  // QUALITY REPORT WRITER
  output logic        report_start,
  output logic [2:0]  report_slot,
  output logic [15:0] report_num,
  output logic [1:0]  report_set,

  // READOUT, LANE 0
  output logic        rd_desc_valid_0,
  input  logic        rd_desc_ready_0,
  output logic [7:0]  rd_desc_al_0,
  output logic [15:0] rd_desc_num_0,
  output logic        rd_desc_stale_0,
  output logic        rd_desc_noest_0,
  output logic [2:0]  rd_desc_set_0,
  output logic        rd_desc_calset_0,
  output logic [2:0]  rd_desc_slot_0,
  output logic        rd_state_valid_0,
  input  logic        rd_state_ready_0,
  output logic [35:0] rd_state_0,
  input  logic        rd_block_done_0,
  output logic        rd_hold_0,        // keep the first word of the next block at the port

  // READOUT, LANE 1
  output logic        rd_desc_valid_1,
  input  logic        rd_desc_ready_1,
  output logic [7:0]  rd_desc_al_1,
  output logic [15:0] rd_desc_num_1,
  output logic        rd_desc_stale_1,
  output logic        rd_desc_noest_1,
  output logic [2:0]  rd_desc_set_1,
  output logic        rd_desc_calset_1,
  output logic [2:0]  rd_desc_slot_1,
  output logic        rd_state_valid_1,
  input  logic        rd_state_ready_1,
  output logic [35:0] rd_state_1,
  input  logic        rd_block_done_1,
  output logic        rd_hold_1,

  // CALIBRATION
  output logic [1:0]  cal_in_use,
  input  logic        cal_active,

  // CONFIGURATION
  input  logic [15:0] cfg_doppler_class,
  input  logic [71:0] cfg_rho,          // class d in bits 18d+17:18d
  input  logic [233:0] cfg_g,           // G_d in entry d, G_d_k in entry 3d + k + 3
  input  logic [10:0] cfg_t_snr,
  input  logic [32:0] cfg_t_ds,         // T_DS0 in bits 10:0
  input  logic [15:0] cfg_window_us,
  input  logic        cfg_valid,        // core copy loaded since the last reset

  // STATUS AND COUNTERS
  output logic        ing_valid,
  output logic [15:0] ing_num,
  output logic        ro_valid,
  output logic [15:0] ro_num,
  output logic [31:0] cnt_opened,
  output logic [31:0] cnt_committed,
  output logic [31:0] cnt_old,
  output logic [31:0] cnt_duplicate,
  output logic [31:0] cnt_stale,
  output logic [31:0] cnt_sent,
  output logic [31:0] cnt_lost,
  output logic [31:0] cnt_deadline,
  output logic        deadline_miss
);

  // LOCAL RESETS
  // keep stops synthesis from merging these copies with each other and with
  // those of other units. The dispatcher, the per-AL table with the lane
  // parameters, and the readout sequence each take their own, because one
  // copy for all of them reached across most of the die.
  logic rst_local;
  logic rst_table;
  logic rst_readout;

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rst_local   <= 1'b1;
      rst_table   <= 1'b1;
      rst_readout <= 1'b1;
    end else begin
      rst_local   <= 1'b0;
      rst_table   <= 1'b0;
      rst_readout <= 1'b0;
    end
  end

  // TIME BASE
  logic [6:0]  us_div;
  logic        us_tick;
  logic [31:0] now_us;
  logic        phase;      // lane p fetches pilots when phase == p

  assign us_tick = us_div == 7'd99;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      us_div <= '0;
      now_us <= '0;
      phase  <= 1'b0;
    end else begin
      us_div <= us_tick ? 7'd0 : us_div + 1'b1;
      if (us_tick)
        now_us <= now_us + 1'b1;
      phase <= !phase;
    end
  end

  // DECLARATIONS
  typedef enum logic [3:0] {
    D_IDLE,
    D_HDR,
    D_DECIDE,
    D_SKIP,
    D_CLOSE,
    D_OPEN,
    D_HAND,
    D_WINDOW,
    D_LINK
  } dispatch_t;

  dispatch_t   dispatch;

  // Soundings. The readout sounding R is I itself while split is clear.
  logic        split;
  logic        gen_i;
  logic        gen_r;
  logic        calset_i;
  logic        calset_r;
  logic [15:0] num_r;
  logic        watch_i;        // deadline watch of the sounding runs
  logic        watch_r;
  logic [31:0] pilot_us_i;     // take of its last accepted block
  logic [31:0] pilot_us_r;
  logic [8:0]  in_al;
  logic [8:0]  ro_al;
  logic        ro_last;        // ro_al[7:0] is 255
  logic [7:0]  finished [2];   // ALs of R whose reads have finished, per reader
  logic        handover;       // R is read out, I becomes the readout sounding

  logic        gen_r_now;
  logic [15:0] num_r_now;
  logic        calset_r_now;

  assign gen_r_now    = split ? gen_r : gen_i;
  assign num_r_now    = split ? num_r : ing_num;
  assign calset_r_now = split ? calset_r : calset_i;
  assign ro_valid     = ing_valid;
  assign ro_num       = num_r_now;

  // Configuration latched at open
  logic [15:0] latched_class;
  logic [71:0] latched_rho;
  logic [233:0] latched_g;
  logic [15:0] latched_window;

  // Per-AL table, read ports
  logic [3:0]  table_read_al;    // ro_al[4:1], a copy of its own
  logic [5:0]  part_rec [16];    // {gen, valid, stale, set} of the entry of each block
  logic        block_valid [2][8];
  logic [6:0]  valid_index [2];  // head AL of each lane, bits 7:1
  logic        table_clear;      // reset sweep of the table
  logic [3:0]  table_clear_entry;

  // Lanes and readers
  logic        lane_push [2];
  logic        lane_room [2];
  logic        lane_head_valid [2];
  logic [7:0]  lane_head_al [2];
  logic [1:0]  lane_head_bin [2];
  logic        lane_go [2];
  logic [17:0] lane_rho [2];
  logic [17:0] lane_g [2];
  logic        lane_state_valid [2];
  logic        lane_bf_en [2];
  logic [2:0]  lane_bf_slot [2];
  logic [6:0]  lane_bf_pair [2];
  logic        lane_fetch_done [2];
  logic [2:0]  lane_fetch_slot [2];
  logic        lane_busy [2];
  logic        lane_allowed [2];
  logic        lane_commit [2];
  logic [7:0]  lane_commit_al [2];
  logic [2:0]  lane_commit_set [2];

  logic        hand_valid [2];
  logic        hand_ready [2];
  logic        reader_reading [2];
  logic [7:0]  reader_al [2];
  logic        reader_finished [2];
  logic        reader_phase [2];

  logic [1:0]  up_en, ro_en, wr_en, ro_valid_mem;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  read_collision;   // watched by the testbench only
  logic [6:0]  hdr_reserved;     // pilot header bits 7:1 carry zeros
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] up_bank, ro_bank, wr_bank;
  logic [17:0] up_row, ro_row, wr_row;
  logic [71:0] up_data, ro_data, wr_data;

  // Report sets, bound in rotation when a sounding opens
  logic [1:0]  report_set_i;
  logic [1:0]  report_set_r;
  logic [1:0]  next_report_set;
  logic [2:0]  report_set_busy;
  logic        next_set_ready;   // next_report_set is free, a cycle old
  logic        sweep_hold;       // the sets are cleared after a core reset

  // INTERLOCK
  // Resolving AL k for I waits while R differs and reader k % 2 has not
  // finished AL k of R. Finishes come in AL order per reader, so a count per
  // reader is enough.
  function automatic logic interlock_free(input logic [7:0] al);
    return !split || {1'b0, al[7:1]} < finished[al[0]];
  endfunction

  // DISPATCHER
  logic [3:0]  taken;        // blocks taken from the FIFO and not released
  logic [7:0]  done_mask;    // taken slots that can be released
  logic [2:0]  held_slot;
  logic [15:0] held_num;
  logic [7:0]  held_al;
  logic [1:0]  held_bin;     // spread bin of held_al, a cycle behind it
  logic [31:0] held_us;      // time of the take
  logic        held_cancel;  // a transmit flush ran since the take
  logic        out_flush_hold;
  logic [15:0] hdr_num;
  logic [7:0]  hdr_al;
  logic        hdr_first;
  logic        stale_we;
  logic [7:0]  stale_al;
  logic        stale_step;
  logic        stale_ready;
  logic        stale_we_q;
  logic [7:0]  stale_al_q;
  logic        stale_gen_q;
  logic        window_armed;
  logic        window_req;
  logic [15:0] window_count;
  logic        flush_seen;
  logic        ro_waiting;
  logic        link_stale;
  logic        open_now;
  logic [15:0] open_num;
  logic        take;
  logic        release_go;

  assign hdr_num   = bf_hdr_word[31:16];
  assign hdr_al    = bf_hdr_word[15:8];
  assign hdr_first = bf_hdr_word[0];
  assign hdr_reserved = bf_hdr_word[7:1];

  // No block is taken before the configuration has reached the core after a
  // reset, because the block may open a sounding that latches it.
  // A link-down declaration needs an empty block FIFO, so it never meets a
  // take and is not a term here.
  assign take = dispatch == D_IDLE && !window_req && bf_ready && cfg_valid && !sweep_hold &&
                !bf_flush_pending && bf_count > taken && !bf_release;

  // Stale declarations go in AL order, each behind its interlock, at most one
  // every second cycle. The condition is registered the cycle before a step
  // to keep the interlock compare off the in_al increment. It cannot go stale
  // in that cycle: in_al moves only by a step, the sweep states are left only
  // after the last step, split cannot rise outside D_DECIDE and D_OPEN, and
  // finished only counts up.
  logic sweep_armed;

  assign stale_ready = ((dispatch == D_SKIP && in_al < {1'b0, held_al}) ||
                        ((dispatch == D_CLOSE || dispatch == D_WINDOW) && !in_al[8])) &&
                       interlock_free(in_al[7:0]);
  assign stale_step = sweep_armed && (dispatch == D_SKIP || dispatch == D_CLOSE || dispatch == D_WINDOW);

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      sweep_armed <= 1'b0;
    else
      sweep_armed <= stale_ready && !stale_step;
  end

  assign stale_we = stale_step || dispatch == D_LINK;
  assign stale_al = dispatch == D_LINK ? ro_al[7:0] : in_al[7:0];

  assign open_now = ((dispatch == D_DECIDE && !ing_valid) ||
                     (dispatch == D_OPEN && !split && !lane_busy[0] && !lane_busy[1])) && next_set_ready;
  assign open_num = dispatch == D_DECIDE ? hdr_num : held_num;

  // Link-down stale needs nothing in flight, so the waiting AL is in_al.
  // The rule takes the alignment without the CRC state, because after a CRC
  // error the next good block can already be on the wire.
  // The condition is registered in D_IDLE and acted on a cycle later. Only
  // link_aligned and bf_count can change in between from outside the
  // dispatcher, and bf_count is checked again because a block finished
  // before the loss can still pass the pointer synchronizer.
  logic link_stale_q;
  logic link_go;

  // The opened, old and duplicate counters add a pulse registered by the
  // dispatcher, a cycle after its decision, so their 32 enables do not hang
  // on the decision logic. The host reads them through a snapshot.
  logic count_open;
  logic count_old;
  logic count_dup;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      cnt_opened    <= '0;
      cnt_old       <= '0;
      cnt_duplicate <= '0;
    end else begin
      cnt_opened    <= cnt_opened + 32'(count_open);
      cnt_old       <= cnt_old + 32'(count_old);
      cnt_duplicate <= cnt_duplicate + 32'(count_dup);
    end
  end

  assign link_stale = ro_waiting && !link_aligned && !split && bf_count == 4'd0 &&
                      taken == 4'd0 && !lane_busy[0] && !lane_busy[1] &&
                      in_al == ro_al;
  assign link_go    = link_stale_q && bf_count == 4'd0;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      link_stale_q <= 1'b0;
    else
      link_stale_q <= link_stale && dispatch == D_IDLE;
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      dispatch      <= D_IDLE;
      bf_hdr_slot   <= '0;
      held_slot     <= '0;
      ing_valid     <= 1'b0;
      ing_num       <= '0;
      in_al         <= '0;
      split         <= 1'b0;
      gen_i         <= 1'b0;
      gen_r         <= 1'b0;
      calset_i      <= 1'b0;
      calset_r      <= 1'b0;
      watch_i       <= 1'b0;
      watch_r       <= 1'b0;
      held_cancel   <= 1'b0;
      window_armed  <= 1'b0;
      window_req    <= 1'b0;
      window_count  <= '0;
      lane_push[0]  <= 1'b0;
      lane_push[1]  <= 1'b0;
      count_open    <= 1'b0;
      count_old     <= 1'b0;
      count_dup     <= 1'b0;
      cnt_stale     <= '0;
    end else begin
      lane_push[0] <= 1'b0;
      lane_push[1] <= 1'b0;
      count_open   <= 1'b0;
      count_old    <= 1'b0;
      count_dup    <= 1'b0;

      if (stale_we) begin
        cnt_stale <= cnt_stale + 1'b1;
        if (dispatch != D_LINK)
          in_al <= in_al + 1'b1;
      end

      // Window timer
      if (window_armed && us_tick && window_count != 16'hFFFF)
        window_count <= window_count + 1'b1;
      if (window_armed && window_count >= latched_window && !in_al[8]) begin
        window_armed <= 1'b0;
        window_req   <= 1'b1;
      end

      case (dispatch)
        D_IDLE:
          if (window_req) begin
            window_req <= 1'b0;
            dispatch   <= D_WINDOW;
          end else if (link_go) begin
            dispatch <= D_LINK;
          end else if (take) begin
            bf_hdr_slot <= bf_head + taken[2:0];
            held_slot   <= bf_head + taken[2:0];
            dispatch    <= D_HDR;
          end

        D_HDR:
          dispatch <= D_DECIDE;

        D_DECIDE: begin
          if (!ing_valid) begin
            if (next_set_ready)
              dispatch <= D_SKIP;
          end else if (hdr_num != ing_num && (hdr_first || is_newer(hdr_num, ing_num)))
            dispatch <= D_CLOSE;
          else if (hdr_num != ing_num) begin
            count_old <= 1'b1;
            dispatch  <= D_IDLE;
          end else if ({1'b0, hdr_al} < in_al) begin
            count_dup <= 1'b1;
            dispatch  <= D_IDLE;
          end else
            dispatch <= D_SKIP;
        end

        D_SKIP:
          if (in_al == {1'b0, held_al})
            dispatch <= D_HAND;

        D_CLOSE:
          if (in_al[8])
            dispatch <= D_OPEN;

        D_OPEN:
          if (open_now)
            dispatch <= D_SKIP;

        D_HAND:
          if (lane_room[held_al[0]]) begin
            lane_push[held_al[0]] <= 1'b1;
            in_al        <= {1'b0, held_al} + 1'b1;
            watch_i      <= !held_cancel;
            dispatch     <= D_IDLE;
          end

        D_WINDOW:
          if (in_al[8])
            dispatch <= D_IDLE;

        default: begin
          if (in_al <= ro_al)
            in_al <= ro_al + 1'b1;
          dispatch <= D_IDLE;
        end
      endcase

      // Open: I moves to R when one exists, and the configuration is latched.
      if (open_now) begin
        if (ing_valid) begin
          split        <= 1'b1;
          gen_r        <= gen_i;
          calset_r     <= calset_i;
          watch_r      <= watch_i;
          gen_i        <= !gen_i;
        end else begin
          gen_i <= 1'b1;
        end
        ing_valid    <= 1'b1;
        ing_num      <= open_num;
        in_al        <= '0;
        calset_i     <= cal_active;
        watch_i      <= 1'b0;
        window_armed <= 1'b1;
        window_req   <= 1'b0;
        window_count <= '0;
        count_open   <= 1'b1;
      end

      // Hand-over: R has read every AL, so I becomes the readout sounding.
      if (handover)
        split <= 1'b0;

      // A transmit flush cancels the watch of both soundings, and also the
      // one that a block held since before it would start. Only a block
      // taken after the flush starts a new watch.
      held_cancel <= out_flush_hold || (held_cancel && dispatch != D_IDLE);
      if (out_flush_hold) begin
        watch_i <= 1'b0;
        watch_r <= 1'b0;
      end
    end
  end

  // Held block and sounding words
  // These take no reset. Each is loaded by the step that starts its use and
  // is read only behind a dispatcher state or a flag that the reset clears
  // (split, watch_i, watch_r, window_armed).
  always_ff @(posedge clk) begin
    if (dispatch == D_DECIDE) begin
      held_num <= hdr_num;
      held_al  <= hdr_al;
    end
    if (dispatch == D_IDLE)
      held_us <= now_us;
    if (dispatch == D_HAND && lane_room[held_al[0]])
      pilot_us_i <= held_us;
    if (open_now) begin
      if (ing_valid) begin
        num_r      <= ing_num;
        pilot_us_r <= pilot_us_i;
      end
      latched_window <= cfg_window_us;
    end
  end

  // The wide configuration is latched one cycle after the open, to keep the
  // open decision off the enables of about 370 registers. The first lane
  // head is loaded at least four cycles after the open, and the gain select
  // samples the gains from that cycle on. The groups are meant to take a
  // copy each, but synthesis folds the equal bits into one flop, keep or not,
  // so one net still enables all of them (known issues). The latched words
  // take no reset, because nothing reads them before the first open after a
  // reset has loaded them.
  localparam int OPEN_COPIES = 6;

  (* keep *) logic [OPEN_COPIES-1:0] open_q;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      open_q <= '0;
    else
      open_q <= {OPEN_COPIES{open_now}};
  end

  always_ff @(posedge clk) begin
    if (open_q[0]) begin
      latched_class <= cfg_doppler_class;
      st_t_snr      <= cfg_t_snr;
      st_t_ds       <= cfg_t_ds;
    end
    if (open_q[1])
      latched_rho <= cfg_rho;
    for (int group = 0; group < 3; group++)
      if (open_q[2 + group])
        latched_g[60*group +: 60] <= cfg_g[60*group +: 60];
    if (open_q[5])
      latched_g[233:180] <= cfg_g[233:180];
  end

  // REPORT SETS
  // A sounding binds the next set when it opens and the output sequencer
  // frees it when the report is committed or dropped. The readiness of the
  // next set is registered. That is safe because no opening follows another
  // within a cycle, and after a free the opening only waits a cycle longer.
  assign st_set_0 = report_set_i;
  assign st_set_1 = report_set_i;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      report_set_i    <= '0;
      report_set_r    <= '0;
      next_report_set <= '0;
      report_set_busy <= '0;
      next_set_ready  <= 1'b1;
    end else begin
      if (open_now) begin
        if (ing_valid)
          report_set_r <= report_set_i;
        report_set_i    <= next_report_set;
        next_report_set <= (next_report_set == 2'd2) ? 2'd0 : next_report_set + 2'd1;
      end
      for (int s = 0; s < 3; s++)
        report_set_busy[s] <= (report_set_busy[s] && !(free_valid && free_set == 2'(s))) ||
                              (open_now && next_report_set == 2'(s));
      next_set_ready <= !report_set_busy[next_report_set];
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (report_set_busy[next_report_set] &&
        ((dispatch == D_DECIDE && !ing_valid) ||
         (dispatch == D_OPEN && !split && !lane_busy[0] && !lane_busy[1])))
      $error("sounding %0d opens while report set %0d is still bound",
             dispatch == D_DECIDE ? hdr_num : held_num, next_report_set);
`endif

  // The statistics units clear all three sets after a core reset, and no
  // block is taken until they are done. clear_busy is high from the first
  // cycle after the reset.
  logic clear_seen;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      clear_seen <= 1'b1;
      sweep_hold <= 1'b1;
    end else begin
      clear_seen <= clear_busy_0 || clear_busy_1 || table_clear;
      if (!clear_seen)
        sweep_hold <= 1'b0;
    end
  end

  // BLOCK RELEASE
  // Slots are released in FIFO order once their block is discarded or fully
  // read. bf_count and bf_head follow a release one cycle later, so nothing
  // samples them while bf_release is high.
  logic [7:0] done_set;

  assign release_go = !bf_release && taken != 4'd0 && done_mask[bf_head] &&
                      bf_ready && !bf_flush_pending;

  always_comb begin
    done_set = '0;
    for (int p = 0; p < 2; p++)
      if (lane_fetch_done[p])
        done_set[lane_fetch_slot[p]] = 1'b1;
    if (dispatch == D_DECIDE && ing_valid && hdr_num != ing_num && !hdr_first &&
        !is_newer(hdr_num, ing_num))
      done_set[held_slot] = 1'b1;
    if (dispatch == D_DECIDE && ing_valid && hdr_num == ing_num && {1'b0, hdr_al} < in_al)
      done_set[held_slot] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      taken      <= '0;
      done_mask  <= '0;
      bf_release <= 1'b0;
      flush_seen <= 1'b0;
    end else begin
      flush_seen <= bf_flush_pending;
      bf_release <= release_go;
      if (bf_flush_pending && bf_core_idle) begin
        taken     <= '0;
        done_mask <= '0;
      end else begin
        taken <= taken + 4'(take) - 4'(release_go);
        done_mask <= (done_mask | done_set) & ~(release_go ? 8'(1) << bf_head : 8'd0);
      end
    end
  end

  // The push from D_HAND reaches the lane queue a cycle later, so it counts
  // as a busy lane until then.
  assign bf_core_idle = flush_seen && dispatch == D_IDLE && !lane_push[0] && !lane_push[1] &&
                        !lane_busy[0] && !lane_busy[1];

  // PER-AL TABLE
  // Stale declarations reach the table two cycles after the dispatcher makes
  // them and commits one cycle after the lane makes them, so both arrive
  // from registers placed beside the table's write ports and keep their
  // order and their priority. A commit takes the generation of its own
  // cycle. The readout and the lane lookups only see the resolution later,
  // and the interlock keeps a lane from looking up an AL whose last commit
  // is this recent.
  logic       stale_we_d;
  logic [7:0] stale_al_d;
  logic       stale_gen_d;
  logic       commit_q [2];
  logic [7:0] commit_al_q [2];
  logic [2:0] commit_set_q [2];
  logic       commit_gen_q;

  always_ff @(posedge clk or posedge rst_table) begin
    if (rst_table) begin
      stale_we_d  <= 1'b0;
      stale_we_q  <= 1'b0;
      commit_q[0] <= 1'b0;
      commit_q[1] <= 1'b0;
    end else begin
      stale_we_d  <= stale_we;
      stale_we_q  <= stale_we_d;
      commit_q[0] <= lane_commit[0];
      commit_q[1] <= lane_commit[1];
    end
  end

  always_ff @(posedge clk) begin
    stale_al_d  <= stale_al;
    stale_gen_d <= gen_i;
    stale_al_q  <= stale_al_d;
    stale_gen_q <= stale_gen_d;
    for (int p = 0; p < 2; p++) begin
      commit_al_q[p]  <= lane_commit_al[p];
      commit_set_q[p] <= lane_commit_set[p];
    end
    commit_gen_q <= gen_i;
  end

  // Each group of 32 ALs of the table takes the commit from copies of its
  // own, kept apart in synthesis, so the set and generation bits do not fan
  // out over the whole table from one flop. The copies are loaded in the
  // same cycle as the registers above and hold the same values.
  logic       group_hit [8][2];             // commit of lane p lands in group g
  logic [4:0] group_low [8][2];             // AL bits 4:0 of that commit
  logic [2:0] group_set [8][2];
  logic       group_gen [8];

  for (genvar g = 0; g < 8; g++) begin : g_commit_copy
    (* keep *) always_ff @(posedge clk or posedge rst_table) begin
      if (rst_table) begin
        group_hit[g][0] <= 1'b0;
        group_hit[g][1] <= 1'b0;
      end else begin
        group_hit[g][0] <= lane_commit[0] && lane_commit_al[0][7:5] == 3'(g);
        group_hit[g][1] <= lane_commit[1] && lane_commit_al[1][7:5] == 3'(g);
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      group_low[g][0] <= lane_commit_al[0][4:0];
      group_low[g][1] <= lane_commit_al[1][4:0];
      group_set[g][0] <= lane_commit_set[0];
      group_set[g][1] <= lane_commit_set[1];
      group_gen[g]    <= gen_i;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    for (int g = 0; g < 8; g++)
      for (int p = 0; p < 2; p++)
        if (group_hit[g][p] != (commit_q[p] && commit_al_q[p][7:5] == 3'(g)) ||
            (group_hit[g][p] && (group_low[g][p] != commit_al_q[p][4:0] ||
                                 group_set[g][p] != commit_set_q[p] || group_gen[g] != commit_gen_q)))
          $error("commit copy of group %0d lane %0d differs from the commit registers", g, p);
`endif

  always_ff @(posedge clk or posedge rst_table) begin
    if (rst_table)
      cnt_committed <= '0;
    else
      cnt_committed <= cnt_committed + 32'(commit_q[0]) + 32'(commit_q[1]);
  end

  // The table is kept in distributed RAM, one block of 16 entries for each
  // lane and group of 32 ALs, because read one entry at a time its flip-flops
  // and their lookup trees filled the middle of the die. Lane p commits only
  // ALs of parity p, so each block has one commit writer. The record splits
  // in two RAMs so that no write has to read first. {valid, set} is written
  // by commits alone and {gen, stale} by commits and stale declarations. A
  // third RAM holds a copy of the valid bits for the lane's own lookup.

  // Reset sweep
  // The RAMs cannot be reset, so 16 cycles after a core reset write zeros to
  // every entry. No block is taken before the sweep is done.

  always_ff @(posedge clk or posedge rst_table) begin
    if (rst_table) begin
      table_clear       <= 1'b1;
      table_clear_entry <= '0;
    end else if (table_clear) begin
      table_clear_entry <= table_clear_entry + 4'd1;
      if (table_clear_entry == 4'd15)
        table_clear <= 1'b0;
    end
  end

  // Stale write port
  // A stale declaration that meets a commit of the same lane's parity on
  // another AL waits one cycle in stale_wait. On the same AL the commit wins,
  // as it always has. Stale declarations come at most every second cycle and
  // a lane commits at most once per block, so a waiting write always lands
  // in the next cycle. It becomes visible to the lookups a cycle later, which
  // only delays the readout's resolution of that AL by a cycle.
  logic       stale_wait;
  logic [7:0] stale_wait_al;
  logic       stale_wait_gen;
  logic       stale_want;
  logic [7:0] stale_want_al;
  logic       stale_want_gen;
  logic       stale_meets;
  logic       stale_write;

  assign stale_want     = stale_wait || stale_we_q;
  assign stale_want_al  = stale_wait ? stale_wait_al : stale_al_q;
  assign stale_want_gen = stale_wait ? stale_wait_gen : stale_gen_q;
  assign stale_meets    = commit_q[stale_want_al[0]];
  assign stale_write    = stale_want && !stale_meets;

  always_ff @(posedge clk or posedge rst_table) begin
    if (rst_table)
      stale_wait <= 1'b0;
    else
      stale_wait <= stale_want && stale_meets && commit_al_q[stale_want_al[0]] != stale_want_al;
  end

  always_ff @(posedge clk) begin
    stale_wait_al  <= stale_want_al;
    stale_wait_gen <= stale_want_gen;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (stale_wait && stale_we_q)
      $error("stale declaration of AL %0d arrives while AL %0d still waits", stale_al_q, stale_wait_al);
    if (stale_wait && stale_meets)
      $error("waiting stale declaration of AL %0d meets a second commit", stale_wait_al);
    for (int p = 0; p < 2; p++)
      if (commit_q[p] && commit_al_q[p][0] != 1'(p))
        $error("lane %0d commits AL %0d of the other parity", p, commit_al_q[p]);
  end
`endif

  // Blocks
  for (genvar p = 0; p < 2; p++) begin : g_table_lane
    for (genvar g = 0; g < 8; g++) begin : g_block
      logic [3:0] valid_set [16];   // {valid, set}
      logic [1:0] gen_stale [16];   // {gen, stale}
      logic       valid_copy [16];
      logic       commit_here;
      logic       stale_here;
      logic [3:0] gen_entry;

      assign commit_here = group_hit[g][p];
      assign stale_here  = stale_write && stale_want_al[0] == 1'(p) && stale_want_al[7:5] == 3'(g);
      assign gen_entry   = table_clear ? table_clear_entry :
                           commit_here ? group_low[g][p][4:1] : stale_want_al[4:1];

      always_ff @(posedge clk) begin
        if (table_clear) begin
          valid_set[table_clear_entry]  <= '0;
          valid_copy[table_clear_entry] <= 1'b0;
        end else if (commit_here) begin
          valid_set[group_low[g][p][4:1]]  <= {1'b1, group_set[g][p]};
          valid_copy[group_low[g][p][4:1]] <= 1'b1;
        end

        if (table_clear)
          gen_stale[gen_entry] <= '0;
        else if (commit_here)
          gen_stale[gen_entry] <= {group_gen[g], 1'b0};
        else if (stale_here)
          gen_stale[gen_entry] <= {stale_want_gen, 1'b1};
      end

      always_ff @(posedge clk)
        part_rec[8*p + g] <= {gen_stale[table_read_al][1], valid_set[table_read_al][3],
                              gen_stale[table_read_al][0], valid_set[table_read_al][2:0]};

      assign block_valid[p][g] = valid_copy[valid_index[p][3:0]];
    end
  end

  // SPREAD BIN AT DISPATCH
  // Bits 1:0 of each committed set are also written to a distributed RAM
  // per lane, which is read with held_al, and the bin goes into the lane
  // queue with the block. A two-step lookup of the set in the per-AL table
  // took about 400 more LUTs. The RAM is not cleared at a core reset, which is harmless because
  // an AL without a valid bit ignores its gain. The set of a held AL cannot
  // change before the push, because the block of the sounding before
  // committed before this sounding opened.
  logic [1:0] bin_even [128];
  logic [1:0] bin_odd [128];

  always_ff @(posedge clk) begin
    if (commit_q[0])
      bin_even[commit_al_q[0][7:1]] <= commit_set_q[0][1:0];
    if (commit_q[1])
      bin_odd[commit_al_q[1][7:1]] <= commit_set_q[1][1:0];
    held_bin <= held_al[0] ? bin_odd[held_al[7:1]] : bin_even[held_al[7:1]];
  end

  // LANE PARAMETERS
  // Registered from the head of each lane's queue. The lane looks at them
  // from the second cycle after its head changes, and loads its head in the
  // IDLE cycle, so each lookup has two cycles. The first registers a copy of
  // the head AL, the Doppler class of the head and the gain of every class
  // in the head's bin, the second the valid bit read from the lane's own
  // copy of the table and the gains of the class. The latched configuration does
  // not change while a lane has a block at its head.
  logic [17:0] bin_gain [2][3];   // G_d or G_d_k of the head's bin, class d
  logic [1:0]  head_class [2];

  // Gain per class in the head's bin
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      valid_index[p] <= lane_head_al[p][7:1];
      head_class[p]  <= latched_class[2*lane_head_al[p][2:0] +: 2];
      for (int d = 0; d < 3; d++)
        case (lane_head_bin[p])
          2'd1:    bin_gain[p][d] <= latched_g[18 * (3*d + 4) +: 18];
          2'd2:    bin_gain[p][d] <= latched_g[18 * (3*d + 5) +: 18];
          2'd3:    bin_gain[p][d] <= latched_g[18 * (3*d + 6) +: 18];
          default: bin_gain[p][d] <= latched_g[18*d +: 18];
        endcase
    end
  end

  always_ff @(posedge clk or posedge rst_table) begin
    if (rst_table) begin
      lane_go[0] <= 1'b0;
      lane_go[1] <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++)
        lane_go[p] <= lane_head_valid[p] && interlock_free(lane_head_al[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      lane_rho[p]         <= latched_rho[18 * int'(head_class[p]) +: 18];
      lane_state_valid[p] <= block_valid[p][valid_index[p][6:4]];
      case (head_class[p])
        2'd0:    lane_g[p] <= bin_gain[p][0];
        2'd1:    lane_g[p] <= bin_gain[p][1];
        2'd2:    lane_g[p] <= bin_gain[p][2];
        default: lane_g[p] <= latched_g[18*3 +: 18];
      endcase
    end
  end

  // READ-PORT ARBITERS
  // While the update lane of a half reads its reader's bank, the reader
  // waits, because a lane at half rate keeps pace with the reader for several
  // blocks and the block FIFO overflows. The reader may read in every cycle,
  // twice the rate at which readout_dsp takes states, so the states that it
  // has read ahead cover the wait. The turn of each reader is one register,
  // loaded from the bank compare of the cycle before and the lane's
  // next-cycle read state, so the issue enable starts from a flop. Neither
  // requester reads in the cycle after its AL changes, so the one-cycle-old
  // compare is never acted on.
  logic lane_reads_next [2];

  always_ff @(posedge clk or posedge rst_table) begin
    if (rst_table) begin
      reader_phase[0] <= 1'b1;
      reader_phase[1] <= 1'b1;
    end else begin
      for (int p = 0; p < 2; p++)
        reader_phase[p] <= !(reader_reading[p] && lane_reads_next[p] &&
                             reader_al[p][6:1] == lane_head_al[p][6:1]);
    end
  end

  assign lane_allowed[0] = 1'b1;
  assign lane_allowed[1] = 1'b1;

  // READOUT SEQUENCER
  logic       look_gen;
  logic       look_valid;
  logic       look_stale;
  logic [2:0] look_set;
  logic       look_ok;
  logic       ro_resolved;
  logic       ro_offer;
  logic       ro_fire;
  logic       out_can_assign;
  logic       out_can_start;
  logic       out_ready;      // ob_ready as the output sequencer registered it
  logic [2:0] out_slot;
  logic       ro_early;       // ro_al is with its reader and waits for its slot

  // The record of ro_al is looked up in two registered steps. The first reads
  // entry ro_al[4:1] of all 16 blocks, the second selects the block.
  logic [3:0] part_sel;
  logic       part_ok;

  // The read address is a kept copy of ro_al[4:1], so the 96 read
  // multiplexers of the blocks are not loads of ro_al itself.
  (* keep *) always_ff @(posedge clk or posedge rst_readout) begin
    if (rst_readout)
      table_read_al <= '0;
    else if (handover)
      table_read_al <= '0;
    else if (ro_fire && ro_al[0])
      table_read_al <= table_read_al + 4'd1;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (table_read_al != ro_al[4:1])
      $error("table read copy %0d is not ro_al %0d", table_read_al, ro_al);
`endif

  always_ff @(posedge clk) begin
    part_sel <= {ro_al[0], ro_al[7:5]};
    {look_gen, look_valid, look_stale, look_set} <= part_rec[part_sel];
  end

  always_ff @(posedge clk or posedge rst_readout) begin
    if (rst_readout) begin
      part_ok <= 1'b0;
      look_ok <= 1'b0;
    end else begin
      part_ok <= !ro_al[8] && !ro_fire && !handover;
      look_ok <= part_ok && !ro_fire && !handover;
    end
  end

  // ro_al moves only on a hand-out or the hand-over, so a lookup made over
  // two cycles without either still belongs to ro_al.
  assign ro_resolved = look_ok && look_gen == gen_r_now;
  assign ro_waiting  = ing_valid && look_ok && look_gen != gen_r_now && hand_ready[ro_al[0]];

  // The offer is registered, so the hand-out itself only combines registers
  // of the sequencer, the output sequencer and the reader.
  always_ff @(posedge clk or posedge rst_readout) begin
    if (rst_readout)
      ro_offer <= 1'b0;
    else
      ro_offer <= ing_valid && ro_resolved && !ro_fire && !handover;
  end

  // The reader select is a kept copy of ro_al[0], so the hand-out starts
  // from a flop beside the readers.
  logic ro_lane;

  (* keep *) always_ff @(posedge clk or posedge rst_readout) begin
    if (rst_readout)
      ro_lane <= 1'b0;
    else if (handover)
      ro_lane <= 1'b0;
    else if (ro_fire)
      ro_lane <= !ro_lane;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (ro_lane != ro_al[0] || ro_last != (ro_al[7:0] == 8'd255))
      $error("hand-out copies %0d, %0d are not ro_al %0d", ro_lane, ro_last, ro_al);
`endif

  assign hand_valid[0] = ro_offer && !ro_early && (out_can_assign || out_can_start) && !ro_lane;
  assign hand_valid[1] = ro_offer && !ro_early && (out_can_assign || out_can_start) && ro_lane;
  assign ro_fire       = (ro_offer && out_can_assign && hand_ready[ro_lane]) || (ro_early && out_ready);

  // EARLY HAND-OUT
  // During a transmit flush the first AL of the restarted sequence goes to
  // its reader as soon as the lanes have drained. Its lane holds the block's
  // header at the port, and the AL is assigned slot 0 in the first cycle of
  // ob_ready, when the port takes that header.
  always_ff @(posedge clk or posedge rst_readout) begin
    if (rst_readout)
      ro_early <= 1'b0;
    else if (ro_fire)
      ro_early <= 1'b0;
    else if (ro_offer && out_can_start && hand_ready[ro_lane])
      ro_early <= 1'b1;
  end

  assign rd_hold_0 = ro_early && !ro_lane && !out_ready;
  assign rd_hold_1 = ro_early && ro_lane && !out_ready;

  assign handover = split && ro_al[8] && finished[0][7] && finished[1][7];

  // The readers take the AL of a hand-out from a kept copy of ro_al[7:0],
  // so ro_al itself is not pulled towards the readers at the die's edges.
  logic [7:0] hand_al_copy;

  (* keep *) always_ff @(posedge clk or posedge rst_readout) begin
    if (rst_readout)
      hand_al_copy <= '0;
    else if (handover)
      hand_al_copy <= '0;
    else if (ro_fire)
      hand_al_copy <= hand_al_copy + 8'd1;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (hand_al_copy != ro_al[7:0])
      $error("hand-out copy %0d is not ro_al %0d", hand_al_copy, ro_al);
`endif

  // ro_last is a registered copy of ro_al[7:0] == 255, so the report's
  // registers in the output sequencer are enabled by flops, not by a compare.
  always_ff @(posedge clk or posedge rst_readout) begin
    if (rst_readout) begin
      ro_al       <= '0;
      ro_last     <= 1'b0;
      finished[0] <= '0;
      finished[1] <= '0;
    end else begin
      if (handover) begin
        ro_al       <= '0;
        ro_last     <= 1'b0;
        finished[0] <= '0;
        finished[1] <= '0;
      end else begin
        if (ro_fire) begin
          ro_al   <= ro_al + 1'b1;
          ro_last <= ro_al[7:0] == 8'd254;
        end
        for (int p = 0; p < 2; p++)
          if (reader_finished[p])
            finished[p] <= finished[p] + 1'b1;
      end
    end
  end

  // OUTPUT SEQUENCE
  logic [1:0] set_busy;

  core_out_seq u_out (
    .clk,
    .rst,
    .can_assign      (out_can_assign),
    .can_start       (out_can_start),
    .slot            (out_slot),
    .assign_fire     (ro_fire),
    .assign_lane     (ro_lane),
    .assign_calset   (calset_r_now),
    .assign_last     (ro_last),
    .assign_watch    (split ? watch_r : watch_i),
    .assign_pilot_us (split ? pilot_us_r : pilot_us_i),
    .assign_num      (num_r_now),
    .assign_report_set (split ? report_set_r : report_set_i),
    .block_done      ({rd_block_done_1, rd_block_done_0}),
    .report_start,
    .report_slot,
    .report_num,
    .report_set,
    .free_valid,
    .free_set,
    .ob_free,
    .ob_commit,
    .ob_sent,
    .ob_ready,
    .ob_flush,
    .ob_ready_q      (out_ready),
    .flush_hold      (out_flush_hold),
    .now_us,
    .set_busy,
    .cnt_sent,
    .cnt_lost,
    .cnt_deadline,
    .deadline_miss
  );

  // CALIBRATION SETS IN USE
  // A sounding holds its set from the open until the readout has handed out
  // its AL 255, and set_busy covers its blocks from there until readout_dsp
  // has finished them. The release is registered and lands two cycles after
  // the hand-out, long before the block of AL 255 is finished. At an open,
  // R takes I's hold as it stands, so a sounding that was released while
  // soundings paused is not held again for the cycles until the hand-over.
  logic hold_i;
  logic hold_r;

  always_ff @(posedge clk or posedge rst_readout) begin
    if (rst_readout) begin
      hold_i <= 1'b0;
      hold_r <= 1'b0;
    end else if (open_now) begin
      hold_i <= 1'b1;
      hold_r <= hold_i && !ro_al[8];
    end else begin
      hold_i <= hold_i && (split || !ro_al[8]);
      hold_r <= hold_r && split && !ro_al[8];
    end
  end

  always_comb begin
    cal_in_use = set_busy;
    if (hold_i)
      cal_in_use[calset_i] = 1'b1;
    if (hold_r)
      cal_in_use[calset_r] = 1'b1;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (ing_valid && !split && ro_al[8] && !in_al[8])
      $error("readout passed AL 255 of sounding %0d before its ingest ended", ing_num);
`endif

  // BLOCK FIFO PORT
  assign bf_rd_en   = lane_bf_en[0] || lane_bf_en[1];
  assign bf_rd_slot = lane_bf_en[1] ? lane_bf_slot[1] : lane_bf_slot[0];
  assign bf_rd_pair = lane_bf_en[1] ? lane_bf_pair[1] : lane_bf_pair[0];

  // UPDATE LANES
  core_update_lane u_lane_0 (
    .clk,
    .rst,
    .block_push         (lane_push[0]),
    .block_al           (held_al),
    .block_bin          (held_bin),
    .block_slot         (held_slot),
    .block_room         (lane_room[0]),
    .head_valid       (lane_head_valid[0]),
    .head_al          (lane_head_al[0]),
    .head_bin         (lane_head_bin[0]),
    .head_go          (lane_go[0]),
    .head_rho         (lane_rho[0]),
    .head_g           (lane_g[0]),
    .head_state_valid (lane_state_valid[0]),
    .fetch_turn       (!phase),
    .bf_rd_en         (lane_bf_en[0]),
    .bf_rd_slot       (lane_bf_slot[0]),
    .bf_rd_pair       (lane_bf_pair[0]),
    .bf_rd_data,
    .fetch_done       (lane_fetch_done[0]),
    .fetch_done_slot  (lane_fetch_slot[0]),
    .busy             (lane_busy[0]),
    .issue_allowed    (lane_allowed[0]),
    .reads_next       (lane_reads_next[0]),
    .rd_en            (up_en[0]),
    .rd_bank          (up_bank[5:0]),
    .rd_row           (up_row[8:0]),
    .rd_data          (up_data[35:0]),
    .wr_en            (wr_en[0]),
    .wr_bank          (wr_bank[5:0]),
    .wr_row           (wr_row[8:0]),
    .wr_data          (wr_data[35:0]),
    .st_start         (st_start_0),
    .st_al            (st_al_0),
    .st_valid         (st_valid_0),
    .st_tone          (st_tone_0),
    .st_y             (st_y_0),
    .st_h             (st_h_0),
    .sel_valid        (sel_valid_0),
    .sel_set          (sel_set_0),
    .commit           (lane_commit[0]),
    .commit_al        (lane_commit_al[0]),
    .commit_set       (lane_commit_set[0])
  );

  core_update_lane u_lane_1 (
    .clk,
    .rst,
    .block_push         (lane_push[1]),
    .block_al           (held_al),
    .block_bin          (held_bin),
    .block_slot         (held_slot),
    .block_room         (lane_room[1]),
    .head_valid       (lane_head_valid[1]),
    .head_al          (lane_head_al[1]),
    .head_bin         (lane_head_bin[1]),
    .head_go          (lane_go[1]),
    .head_rho         (lane_rho[1]),
    .head_g           (lane_g[1]),
    .head_state_valid (lane_state_valid[1]),
    .fetch_turn       (phase),
    .bf_rd_en         (lane_bf_en[1]),
    .bf_rd_slot       (lane_bf_slot[1]),
    .bf_rd_pair       (lane_bf_pair[1]),
    .bf_rd_data,
    .fetch_done       (lane_fetch_done[1]),
    .fetch_done_slot  (lane_fetch_slot[1]),
    .busy             (lane_busy[1]),
    .issue_allowed    (lane_allowed[1]),
    .reads_next       (lane_reads_next[1]),
    .rd_en            (up_en[1]),
    .rd_bank          (up_bank[11:6]),
    .rd_row           (up_row[17:9]),
    .rd_data          (up_data[71:36]),
    .wr_en            (wr_en[1]),
    .wr_bank          (wr_bank[11:6]),
    .wr_row           (wr_row[17:9]),
    .wr_data          (wr_data[71:36]),
    .st_start         (st_start_1),
    .st_al            (st_al_1),
    .st_valid         (st_valid_1),
    .st_tone          (st_tone_1),
    .st_y             (st_y_1),
    .st_h             (st_h_1),
    .sel_valid        (sel_valid_1),
    .sel_set          (sel_set_1),
    .commit           (lane_commit[1]),
    .commit_al        (lane_commit_al[1]),
    .commit_set       (lane_commit_set[1])
  );

  // READOUT READERS
  core_readout_reader u_reader_0 (
    .clk,
    .rst,
    .hand_valid      (hand_valid[0]),
    .hand_ready      (hand_ready[0]),
    .hand_al         (hand_al_copy),
    .hand_num        (num_r_now),
    .hand_stale      (look_stale),
    .hand_noest      (!look_valid),
    .hand_set        (look_set),
    .hand_calset     (calset_r_now),
    .hand_slot       (out_slot),
    .rd_desc_valid  (rd_desc_valid_0),
    .rd_desc_ready  (rd_desc_ready_0),
    .rd_desc_al     (rd_desc_al_0),
    .rd_desc_num    (rd_desc_num_0),
    .rd_desc_stale  (rd_desc_stale_0),
    .rd_desc_noest  (rd_desc_noest_0),
    .rd_desc_set    (rd_desc_set_0),
    .rd_desc_calset (rd_desc_calset_0),
    .rd_desc_slot   (rd_desc_slot_0),
    .issue_phase    (reader_phase[0]),
    .reading        (reader_reading[0]),
    .reading_al     (reader_al[0]),
    .rd_en          (ro_en[0]),
    .rd_bank        (ro_bank[5:0]),
    .rd_row         (ro_row[8:0]),
    .rd_valid       (ro_valid_mem[0]),
    .rd_data        (ro_data[35:0]),
    .rd_state_valid (rd_state_valid_0),
    .rd_state_ready (rd_state_ready_0),
    .rd_state       (rd_state_0),
    .read_finished  (reader_finished[0])
  );

  core_readout_reader u_reader_1 (
    .clk,
    .rst,
    .hand_valid      (hand_valid[1]),
    .hand_ready      (hand_ready[1]),
    .hand_al         (hand_al_copy),
    .hand_num        (num_r_now),
    .hand_stale      (look_stale),
    .hand_noest      (!look_valid),
    .hand_set        (look_set),
    .hand_calset     (calset_r_now),
    .hand_slot       (out_slot),
    .rd_desc_valid  (rd_desc_valid_1),
    .rd_desc_ready  (rd_desc_ready_1),
    .rd_desc_al     (rd_desc_al_1),
    .rd_desc_num    (rd_desc_num_1),
    .rd_desc_stale  (rd_desc_stale_1),
    .rd_desc_noest  (rd_desc_noest_1),
    .rd_desc_set    (rd_desc_set_1),
    .rd_desc_calset (rd_desc_calset_1),
    .rd_desc_slot   (rd_desc_slot_1),
    .issue_phase    (reader_phase[1]),
    .reading        (reader_reading[1]),
    .reading_al     (reader_al[1]),
    .rd_en          (ro_en[1]),
    .rd_bank        (ro_bank[11:6]),
    .rd_row         (ro_row[17:9]),
    .rd_valid       (ro_valid_mem[1]),
    .rd_data        (ro_data[71:36]),
    .rd_state_valid (rd_state_valid_1),
    .rd_state_ready (rd_state_ready_1),
    .rd_state       (rd_state_1),
    .read_finished  (reader_finished[1])
  );

  // STATE MEMORY
  core_state_mem u_mem (
    .clk,
    .rst,
    .up_en,
    .up_bank,
    .up_row,
    .up_data,
    .ro_en,
    .ro_bank,
    .ro_row,
    .ro_valid       (ro_valid_mem),
    .ro_data,
    .wr_en,
    .wr_bank,
    .wr_row,
    .wr_data,
    .read_collision
  );

endmodule
