// Channel buffer top level with the pins of the frozen board.
module chbuf_top (
  input  logic       ref_clk,
  input  logic       reset_n,
  input  logic       frame_pulse,

  input  logic       pl_clk,
  input  logic       pl_frame,
  input  logic [9:0] pl_data,

  output logic       ol_clk,
  output logic       ol_frame,
  output logic [9:0] ol_data,

  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,

  output logic       alarm_link,
  output logic       alarm_deadline,
  output logic       alarm_fault
);

  // CLOCKS AND RESETS
  logic core_clk, reg_clk, rx_clk, tx_clk;
  logic pll_eclk, pll_eclk90;
  logic rst_core, rst_reg, rst_rx_async, rst_tx_async;
  logic rst_rx_req, rst_core_req, rst_tx_req, rst_reg_req;

  clock_reset u_clock_reset (
    .ref_clk          (ref_clk),
    .reset_n          (reset_n),
    .rst_rx_req       (rst_rx_req),
    .rst_core_req     (rst_core_req),
    .rst_tx_req       (rst_tx_req),
    .rst_reg_req      (rst_reg_req),
    .core_clk         (core_clk),
    .reg_clk          (reg_clk),
    .pll_eclk         (pll_eclk),
    .pll_eclk90       (pll_eclk90),
    .rst_core         (rst_core),
    .rst_reg          (rst_reg),
    .rst_rx_async     (rst_rx_async),
    .rst_tx_async     (rst_tx_async)
  );

  // PILOT LINK
  logic [3:0]  bf_count;
  logic [2:0]  bf_head;
  logic [2:0]  bf_hdr_slot;
  logic [31:0] bf_hdr_word;
  logic        bf_rd_en;
  logic [2:0]  bf_rd_slot;
  logic [6:0]  bf_rd_pair;
  logic [63:0] bf_rd_data;
  logic        bf_release;
  logic        bf_ready;
  logic        bf_flush_pending;
  logic        bf_core_idle;
  logic        link_up;
  logic        link_aligned;
  logic        rx_locked;
  logic [31:0] rx_cnt_good, rx_cnt_crc, rx_cnt_frame, rx_cnt_drop, rx_cnt_relock;

  rx_link u_rx_link (
    .pl_clk           (pl_clk),
    .pl_frame         (pl_frame),
    .pl_data          (pl_data),
    .rst_rx_async     (rst_rx_async),
    .rx_clk           (rx_clk),
    .rst_rx           (),
    .core_clk         (core_clk),
    .rst_core         (rst_core),
    .bf_count         (bf_count),
    .bf_head          (bf_head),
    .bf_hdr_slot      (bf_hdr_slot),
    .bf_hdr_word      (bf_hdr_word),
    .bf_rd_en         (bf_rd_en),
    .bf_rd_slot       (bf_rd_slot),
    .bf_rd_pair       (bf_rd_pair),
    .bf_rd_data       (bf_rd_data),
    .bf_release       (bf_release),
    .bf_ready         (bf_ready),
    .bf_flush_pending (bf_flush_pending),
    .bf_core_idle     (bf_core_idle),
    .link_up          (link_up),
    .link_aligned     (link_aligned),
    .rx_cnt_good      (rx_cnt_good),
    .rx_cnt_crc       (rx_cnt_crc),
    .rx_cnt_frame     (rx_cnt_frame),
    .rx_cnt_drop      (rx_cnt_drop),
    .rx_cnt_relock    (rx_cnt_relock),
    .rx_cnt_locked    (rx_locked)
  );

  // OUTPUT LINK
  logic [7:0]  ob_free;
  logic [1:0]  ob_we;
  logic [2:0]  ob_slot0, ob_slot1;
  logic [9:0]  ob_word0, ob_word1;
  logic [31:0] ob_wdata0, ob_wdata1;
  logic        ob_commit;
  logic [3:0]  ob_sent;
  logic        ob_ready;
  logic        ob_flush;
  logic        ob_overrun;
  logic [31:0] tx_cnt_blocks;

  tx_link u_tx_link (
    .core_clk      (core_clk),
    .rst_core      (rst_core),
    .ob_free       (ob_free),
    .ob_we         (ob_we),
    .ob_slot0      (ob_slot0),
    .ob_slot1      (ob_slot1),
    .ob_word0      (ob_word0),
    .ob_word1      (ob_word1),
    .ob_wdata0     (ob_wdata0),
    .ob_wdata1     (ob_wdata1),
    .ob_commit     (ob_commit),
    .ob_sent       (ob_sent),
    .ob_ready      (ob_ready),
    .ob_flush      (ob_flush),
    .ob_overrun    (ob_overrun),
    .pll_eclk      (pll_eclk),
    .pll_eclk90    (pll_eclk90),
    .rst_tx_async  (rst_tx_async),
    .tx_clk        (tx_clk),
    .rst_tx        (),
    .ol_clk        (ol_clk),
    .ol_frame      (ol_frame),
    .ol_data       (ol_data),
    .tx_cnt_blocks (tx_cnt_blocks)
  );

  // CONFIGURATION
  logic [15:0] cfg_doppler_class;
  logic [71:0] cfg_rho;
  logic [233:0] cfg_g;
  logic [10:0] cfg_t_snr;
  logic [32:0] cfg_t_ds;
  logic [15:0] cfg_window_us;
  logic        cfg_valid;

  // CORE
  logic [10:0] st_t_snr;
  logic [32:0] st_t_ds;
  logic [1:0]  st_start, st_valid;
  logic [15:0] st_al, st_tone;
  logic [63:0] st_y;
  logic [71:0] st_h;
  logic [1:0]  sel_valid;
  logic [5:0]  sel_set;
  logic [3:0]  st_set;
  logic [1:0]  clear_busy;
  logic        free_valid;
  logic [1:0]  free_set;
  logic        report_start;
  logic [2:0]  report_slot;
  logic [15:0] report_num;
  logic [1:0]  report_set;

  logic [1:0]  rd_desc_valid, rd_desc_ready;
  logic [15:0] rd_desc_al;
  logic [31:0] rd_desc_num;
  logic [1:0]  rd_desc_stale, rd_desc_noest, rd_desc_calset;
  logic [5:0]  rd_desc_set, rd_desc_slot;
  logic [1:0]  rd_state_valid, rd_state_ready;
  logic [71:0] rd_state;
  logic [1:0]  rd_block_done;
  logic [1:0]  rd_hold;

  logic [1:0]  cal_in_use;
  logic        cal_active;
  logic        ingest_valid;
  logic [15:0] ingest_num, readout_num;
  logic [31:0] core_cnt_opened, core_cnt_committed, core_cnt_old, core_cnt_duplicate;
  logic [31:0] core_cnt_stale, core_cnt_lost, core_cnt_deadline;

  core_engine u_core_engine (
    .clk               (core_clk),
    .rst               (rst_core),
    .bf_count          (bf_count),
    .bf_head           (bf_head),
    .bf_hdr_slot       (bf_hdr_slot),
    .bf_hdr_word       (bf_hdr_word),
    .bf_rd_en          (bf_rd_en),
    .bf_rd_slot        (bf_rd_slot),
    .bf_rd_pair        (bf_rd_pair),
    .bf_rd_data        (bf_rd_data),
    .bf_release        (bf_release),
    .bf_ready          (bf_ready),
    .bf_flush_pending  (bf_flush_pending),
    .bf_core_idle      (bf_core_idle),
    .link_aligned      (link_aligned),
    .ob_free           (ob_free),
    .ob_commit         (ob_commit),
    .ob_sent           (ob_sent),
    .ob_ready          (ob_ready),
    .ob_flush          (ob_flush),
    .st_start_0        (st_start[0]),
    .st_al_0           (st_al[7:0]),
    .st_valid_0        (st_valid[0]),
    .st_tone_0         (st_tone[7:0]),
    .st_y_0            (st_y[31:0]),
    .st_h_0            (st_h[35:0]),
    .sel_valid_0       (sel_valid[0]),
    .sel_set_0         (sel_set[2:0]),
    .st_set_0          (st_set[1:0]),
    .clear_busy_0      (clear_busy[0]),
    .st_start_1        (st_start[1]),
    .st_al_1           (st_al[15:8]),
    .st_valid_1        (st_valid[1]),
    .st_tone_1         (st_tone[15:8]),
    .st_y_1            (st_y[63:32]),
    .st_h_1            (st_h[71:36]),
    .sel_valid_1       (sel_valid[1]),
    .sel_set_1         (sel_set[5:3]),
    .st_set_1          (st_set[3:2]),
    .clear_busy_1      (clear_busy[1]),
    .st_t_snr          (st_t_snr),
    .st_t_ds           (st_t_ds),
    .free_valid        (free_valid),
    .free_set          (free_set),
    .report_start      (report_start),
    .report_slot       (report_slot),
    .report_num        (report_num),
    .report_set        (report_set),
    .rd_desc_valid_0   (rd_desc_valid[0]),
    .rd_desc_ready_0   (rd_desc_ready[0]),
    .rd_desc_al_0      (rd_desc_al[7:0]),
    .rd_desc_num_0     (rd_desc_num[15:0]),
    .rd_desc_stale_0   (rd_desc_stale[0]),
    .rd_desc_noest_0   (rd_desc_noest[0]),
    .rd_desc_set_0     (rd_desc_set[2:0]),
    .rd_desc_calset_0  (rd_desc_calset[0]),
    .rd_desc_slot_0    (rd_desc_slot[2:0]),
    .rd_state_valid_0  (rd_state_valid[0]),
    .rd_state_ready_0  (rd_state_ready[0]),
    .rd_state_0        (rd_state[35:0]),
    .rd_block_done_0   (rd_block_done[0]),
    .rd_hold_0         (rd_hold[0]),
    .rd_desc_valid_1   (rd_desc_valid[1]),
    .rd_desc_ready_1   (rd_desc_ready[1]),
    .rd_desc_al_1      (rd_desc_al[15:8]),
    .rd_desc_num_1     (rd_desc_num[31:16]),
    .rd_desc_stale_1   (rd_desc_stale[1]),
    .rd_desc_noest_1   (rd_desc_noest[1]),
    .rd_desc_set_1     (rd_desc_set[5:3]),
    .rd_desc_calset_1  (rd_desc_calset[1]),
    .rd_desc_slot_1    (rd_desc_slot[5:3]),
    .rd_state_valid_1  (rd_state_valid[1]),
    .rd_state_ready_1  (rd_state_ready[1]),
    .rd_state_1        (rd_state[71:36]),
    .rd_block_done_1   (rd_block_done[1]),
    .rd_hold_1         (rd_hold[1]),
    .cal_in_use        (cal_in_use),
    .cal_active        (cal_active),
    .cfg_doppler_class (cfg_doppler_class),
    .cfg_rho           (cfg_rho),
    .cfg_g             (cfg_g),
    .cfg_t_snr         (cfg_t_snr),
    .cfg_t_ds          (cfg_t_ds),
    .cfg_window_us     (cfg_window_us),
    .cfg_valid         (cfg_valid),
    .ing_valid         (ingest_valid),
    .ing_num           (ingest_num),
    .ro_valid          (),
    .ro_num            (readout_num),
    .cnt_opened        (core_cnt_opened),
    .cnt_committed     (core_cnt_committed),
    .cnt_old           (core_cnt_old),
    .cnt_duplicate     (core_cnt_duplicate),
    .cnt_stale         (core_cnt_stale),
    .cnt_sent          (),
    .cnt_lost          (core_cnt_lost),
    .cnt_deadline      (core_cnt_deadline),
    .deadline_miss     ()
  );

  // LANES
  logic [1:0]  cal_rd_en;
  logic [1:0]  cal_rd_set;
  logic [19:0] cal_rd_addr;
  logic [71:0] cal_rd_data;
  logic [5:0]  lane_slot;
  logic [19:0] lane_word;
  logic [63:0] lane_wdata;
  logic [7:0]  st_rd_al;
  logic        st_rd_req;
  logic [71:0] st_rd_lane;
  logic [79:0] sel_p;
  logic [87:0] sel_e1, sel_e2;
  logic [1:0]  rp_req, rp_ack, rp_valid;
  logic [3:0]  rp_set;
  logic [13:0] rp_index;
  logic [71:0] rp_data;
  logic [11:0] rp_count;
  logic        rw_valid;
  logic [1:0]  lane_rw_valid;    // report words go to lane 1 only
  logic [9:0]  rw_pos;
  logic [31:0] rw_word;
  logic [2:0]  rw_slot;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    stats_select u_stats_select (
      .clk        (core_clk),
      .rst        (rst_core),
      .st_start   (st_start[lane]),
      .st_al      (st_al[8*lane +: 8]),
      .st_valid   (st_valid[lane]),
      .st_tone    (st_tone[8*lane +: 8]),
      .st_y       (st_y[32*lane +: 32]),
      .st_h       (st_h[36*lane +: 36]),
      .t_snr      (st_t_snr),
      .t_ds0      (st_t_ds[10:0]),
      .t_ds1      (st_t_ds[21:11]),
      .t_ds2      (st_t_ds[32:22]),
      .sel_valid  (sel_valid[lane]),
      .sel_set    (sel_set[3*lane +: 3]),
      .sel_p      (sel_p[40*lane +: 40]),
      .sel_e1     (sel_e1[44*lane +: 44]),
      .sel_e2     (sel_e2[44*lane +: 44]),
      .st_set     (st_set[2*lane +: 2]),
      .free_valid (free_valid),
      .free_set   (free_set),
      .clear_busy (clear_busy[lane]),
      .st_rd_req  (st_rd_req),
      .st_rd_al   (st_rd_al),
      .st_rd_data (st_rd_lane[36*lane +: 36]),
      .rp_req     (rp_req[lane]),
      .rp_set     (rp_set[2*lane +: 2]),
      .rp_index   (rp_index[7*lane +: 7]),
      .rp_ack     (rp_ack[lane]),
      .rp_valid   (rp_valid[lane]),
      .rp_data    (rp_data[36*lane +: 36]),
      .rp_count   (rp_count[6*lane +: 6])
    );

    readout_dsp #(
      .LANE (lane)
    ) u_readout_dsp (
      .clk            (core_clk),
      .rst            (rst_core),
      .rd_desc_valid  (rd_desc_valid[lane]),
      .rd_desc_ready  (rd_desc_ready[lane]),
      .rd_desc_al     (rd_desc_al[8*lane +: 8]),
      .rd_desc_num    (rd_desc_num[16*lane +: 16]),
      .rd_desc_stale  (rd_desc_stale[lane]),
      .rd_desc_noest  (rd_desc_noest[lane]),
      .rd_desc_set    (rd_desc_set[3*lane +: 3]),
      .rd_desc_calset (rd_desc_calset[lane]),
      .rd_desc_slot   (rd_desc_slot[3*lane +: 3]),
      .rd_state_valid (rd_state_valid[lane]),
      .rd_state_ready (rd_state_ready[lane]),
      .rd_state       (rd_state[36*lane +: 36]),
      .rd_block_done  (rd_block_done[lane]),
      .hold           (rd_hold[lane]),
      .cal_rd_en      (cal_rd_en[lane]),
      .cal_rd_set     (cal_rd_set[lane]),
      .cal_rd_addr    (cal_rd_addr[10*lane +: 10]),
      .cal_rd_data    (cal_rd_data[36*lane +: 36]),
      .rw_valid       (lane_rw_valid[lane]),
      .rw_pos         (rw_pos),
      .rw_word        (rw_word),
      .rw_slot        (rw_slot),
      .ob_we          (ob_we[lane]),
      .ob_slot        (lane_slot[3*lane +: 3]),
      .ob_word        (lane_word[10*lane +: 10]),
      .ob_wdata       (lane_wdata[32*lane +: 32])
    );
  end

  // QUALITY REPORT
  // The report takes readout lane 1's block writer, so its words share the
  // lane's CRC and output buffer port.
  assign lane_rw_valid = {rw_valid, 1'b0};

  report_writer u_report_writer (
    .clk        (core_clk),
    .rst        (rst_core),
    .start      (report_start),
    .start_slot (report_slot),
    .start_num  (report_num),
    .start_set  (report_set),
    .rp_req     (rp_req),
    .rp_set     (rp_set),
    .rp_index   (rp_index),
    .rp_ack     (rp_ack),
    .rp_valid   (rp_valid),
    .rp_data    (rp_data),
    .rp_count   (rp_count),
    .rw_valid   (rw_valid),
    .rw_pos     (rw_pos),
    .rw_word    (rw_word),
    .rw_slot    (rw_slot)
  );

  assign ob_slot0  = lane_slot[2:0];
  assign ob_slot1  = lane_slot[5:3];
  assign ob_word0  = lane_word[9:0];
  assign ob_word1  = lane_word[19:10];
  assign ob_wdata0 = lane_wdata[31:0];
  assign ob_wdata1 = lane_wdata[63:32];

  // CALIBRATION
  logic        frame_pulse_core;
  logic        cal_wr_valid;
  logic [10:0] cal_wr_addr;
  logic [17:0] cal_wr_data;
  logic        cal_wr_done;
  logic        cal_wr_refused;
  logic        cal_commit_req;
  logic        cal_commit_pending;
  logic [15:0] cal_refused_count;

  cal_store u_cal_store (
    .clk                (core_clk),
    .rst                (rst_core),
    .cal_rd_en          (cal_rd_en),
    .cal_rd_set         (cal_rd_set),
    .cal_rd_addr        (cal_rd_addr),
    .cal_rd_data        (cal_rd_data),
    .cal_in_use         (cal_in_use),
    .frame_pulse        (frame_pulse_core),
    .cal_active         (cal_active),
    .cal_wr_valid       (cal_wr_valid),
    .cal_wr_addr        (cal_wr_addr),
    .cal_wr_data        (cal_wr_data),
    .cal_wr_done        (cal_wr_done),
    .cal_wr_refused     (cal_wr_refused),
    .cal_commit_req     (cal_commit_req),
    .cal_commit_pending (cal_commit_pending),
    .cal_refused_count  (cal_refused_count)
  );

  // HOST PORT
  // The statistics of AL a live in lane a % 2. The AL stays put for the whole
  // read, so the lane is picked from it directly. Bits 35:32 of a lane's word
  // are padding.
  logic        spi_miso_out, spi_miso_oe;
  logic [31:0] st_rd_data;

  assign st_rd_data = st_rd_al[0] ? st_rd_lane[67:36] : st_rd_lane[31:0];
  assign spi_miso   = spi_miso_oe ? spi_miso_out : 1'bz;

  host_port u_host_port (
    .reg_clk            (reg_clk),
    .rst_reg            (rst_reg),
    .core_clk           (core_clk),
    .rst_core           (rst_core),
    .rx_clk             (rx_clk),
    .rst_rx_async       (rst_rx_async),
    .tx_clk             (tx_clk),
    .rst_tx_async       (rst_tx_async),
    .spi_sck            (spi_sck),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso_out),
    .spi_miso_oe        (spi_miso_oe),
    .frame_pulse        (frame_pulse),
    .alarm_link         (alarm_link),
    .alarm_deadline     (alarm_deadline),
    .alarm_fault        (alarm_fault),
    .rst_rx_req         (rst_rx_req),
    .rst_core_req       (rst_core_req),
    .rst_tx_req         (rst_tx_req),
    .rst_reg_req        (rst_reg_req),
    .cfg_valid          (cfg_valid),
    .cfg_doppler_class  (cfg_doppler_class),
    .cfg_rho            (cfg_rho),
    .cfg_g              (cfg_g),
    .cfg_t_snr          (cfg_t_snr),
    .cfg_t_ds           (cfg_t_ds),
    .cfg_window_us      (cfg_window_us),
    .frame_pulse_core   (frame_pulse_core),
    .cal_wr_valid       (cal_wr_valid),
    .cal_wr_addr        (cal_wr_addr),
    .cal_wr_data        (cal_wr_data),
    .cal_wr_done        (cal_wr_done),
    .cal_wr_refused     (cal_wr_refused),
    .cal_commit_req     (cal_commit_req),
    .st_rd_al           (st_rd_al),
    .st_rd_req          (st_rd_req),
    .st_rd_data         (st_rd_data),
    .link_up            (link_up),
    .cal_commit_pending (cal_commit_pending),
    .cal_active         (cal_active),
    .ingest_valid       (ingest_valid),
    .ingest_num         (ingest_num),
    .readout_num        (readout_num),
    .core_cnt_opened    (core_cnt_opened),
    .core_cnt_committed (core_cnt_committed),
    .core_cnt_old       (core_cnt_old),
    .core_cnt_duplicate (core_cnt_duplicate),
    .core_cnt_stale     (core_cnt_stale),
    .core_cnt_lost      (core_cnt_lost),
    .core_cnt_deadline  (core_cnt_deadline),
    .cal_refused_count  (cal_refused_count),
    .ob_overrun         (ob_overrun),
    .st_start           (st_start),
    .st_al              (st_al),
    .sel_valid          (sel_valid),
    .sel_p              (sel_p),
    .sel_e1             (sel_e1),
    .sel_e2             (sel_e2),
    .rx_locked          (rx_locked),
    .rx_cnt_good        (rx_cnt_good),
    .rx_cnt_crc_err     (rx_cnt_crc),
    .rx_cnt_frame_err   (rx_cnt_frame),
    .rx_cnt_drop        (rx_cnt_drop),
    .rx_cnt_relock      (rx_cnt_relock),
    .tx_cnt_sent        (tx_cnt_blocks)
  );

endmodule
