// Four-state check that no control output of core_engine is unknown after reset.
`timescale 1ns / 1ps
module tb_core_x;
  logic clk = 1'b0;
  logic rst = 1'b0;
  always #5 clk = !clk;

  logic [2:0]  bf_hdr_slot;
  logic        bf_rd_en, bf_release, bf_core_idle, ob_commit;
  logic [2:0]  bf_rd_slot;
  logic [6:0]  bf_rd_pair;
  logic        st_start_0, st_valid_0, st_start_1, st_valid_1;
  logic        rd_desc_valid_0, rd_state_valid_0, rd_desc_valid_1, rd_state_valid_1;
  logic        rd_hold_0, rd_hold_1;
  logic [1:0]  cal_in_use;
  logic        free_valid, report_start;
  logic        ing_valid, ro_valid, deadline_miss;
  logic [31:0] cnt_opened, cnt_committed, cnt_old, cnt_duplicate, cnt_stale;
  logic [31:0] cnt_sent, cnt_lost, cnt_deadline;
  int          errors = 0;

  core_engine u_dut (
    .clk, .rst,
    .bf_count (4'd0), .bf_head (3'd0), .bf_hdr_slot, .bf_hdr_word (32'd0), .bf_rd_en,
    .bf_rd_slot, .bf_rd_pair, .bf_rd_data (64'd0), .bf_release, .bf_ready (1'b1),
    .bf_flush_pending (1'b0), .bf_core_idle, .link_aligned (1'b1),
    .ob_free (8'hFF), .ob_commit, .ob_sent (4'd0), .ob_ready (1'b1), .ob_flush (1'b0),
    .st_start_0, .st_al_0 (), .st_valid_0, .st_tone_0 (), .st_y_0 (), .st_h_0 (),
    .sel_valid_0 (1'b0), .sel_set_0 (3'd0), .st_set_0 (), .clear_busy_0 (1'b0),
    .st_start_1, .st_al_1 (), .st_valid_1, .st_tone_1 (), .st_y_1 (), .st_h_1 (),
    .sel_valid_1 (1'b0), .sel_set_1 (3'd0), .st_set_1 (), .clear_busy_1 (1'b0),
    .st_t_snr (), .st_t_ds (), .free_valid, .free_set (),
    .report_start, .report_slot (), .report_num (), .report_set (),
    .rd_desc_valid_0, .rd_desc_ready_0 (1'b1), .rd_desc_al_0 (), .rd_desc_num_0 (),
    .rd_desc_stale_0 (), .rd_desc_noest_0 (), .rd_desc_set_0 (), .rd_desc_calset_0 (),
    .rd_desc_slot_0 (), .rd_state_valid_0, .rd_state_ready_0 (1'b1), .rd_state_0 (),
    .rd_block_done_0 (1'b0), .rd_hold_0,
    .rd_desc_valid_1, .rd_desc_ready_1 (1'b1), .rd_desc_al_1 (), .rd_desc_num_1 (),
    .rd_desc_stale_1 (), .rd_desc_noest_1 (), .rd_desc_set_1 (), .rd_desc_calset_1 (),
    .rd_desc_slot_1 (), .rd_state_valid_1, .rd_state_ready_1 (1'b1), .rd_state_1 (),
    .rd_block_done_1 (1'b0), .rd_hold_1,
    .cal_in_use, .cal_active (1'b0),
    .cfg_doppler_class (16'h5555), .cfg_rho (72'd0), .cfg_g (234'd0), .cfg_t_snr (11'd0),
    .cfg_t_ds (33'd0), .cfg_window_us (16'd600), .cfg_valid (1'b1),
    .ing_valid, .ing_num (), .ro_valid, .ro_num (),
    .cnt_opened, .cnt_committed, .cnt_old, .cnt_duplicate, .cnt_stale,
    .cnt_sent, .cnt_lost, .cnt_deadline, .deadline_miss
  );

  logic [63:0] control;
  assign control = {bf_hdr_slot, bf_rd_en, bf_rd_slot, bf_rd_pair, bf_release, bf_core_idle,
                    ob_commit, st_start_0, st_valid_0, st_start_1, st_valid_1,
                    rd_desc_valid_0, rd_state_valid_0, rd_desc_valid_1, rd_state_valid_1,
                    rd_hold_0, rd_hold_1, cal_in_use, ing_valid, ro_valid, deadline_miss, free_valid,
                    report_start};

  // Reset rises after time 0, so the asynchronous reset takes effect at once.
  initial begin
    #1 rst = 1'b1;
    #1;
    if (^control === 1'bx) begin
      $display("ERROR control output unknown during reset: %b", control);
      errors++;
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (200) begin
      @(negedge clk);
      if (^control === 1'bx || ^{cnt_opened, cnt_committed, cnt_old, cnt_duplicate, cnt_stale,
                                 cnt_sent, cnt_lost, cnt_deadline} === 1'bx) begin
        $display("ERROR control output unknown after reset: %b", control);
        errors++;
      end
    end
    if (errors == 0)
      $display("PASS tb_core_x");
    else
      $display("FAIL tb_core_x: %0d errors", errors);
    $finish;
  end
endmodule
