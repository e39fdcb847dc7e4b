// Host port with its registers, alarms and clock-domain crossings.
module host_port
  import chbuf_defaults_pkg::*;
  import host_regs_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         reg_clk,
  input  logic         rst_reg,
  input  logic         core_clk,
  input  logic         rst_core,
  input  logic         rx_clk,
  input  logic         rst_rx_async,
  input  logic         tx_clk,
  input  logic         rst_tx_async,

  // PINS
  input  logic         spi_sck,
  input  logic         spi_cs_n,
  input  logic         spi_mosi,
  output logic         spi_miso,
  output logic         spi_miso_oe,
  input  logic         frame_pulse,
  output logic         alarm_link,
  output logic         alarm_deadline,
  output logic         alarm_fault,

  // RESET REQUESTS, REG_CLK
  output logic         rst_rx_req,
  output logic         rst_core_req,
  output logic         rst_tx_req,
  output logic         rst_reg_req,        // one-cycle pulse

  // CONFIGURATION, CORE_CLK
  output logic         cfg_valid,
  output logic [15:0]  cfg_doppler_class,
  output logic [71:0]  cfg_rho,            // entry d in bits 18d+17:18d
  output logic [233:0] cfg_g,              // G_d in entry d, G_d_k in entry 3d + k + 3
  output logic [10:0]  cfg_t_snr,
  output logic [32:0]  cfg_t_ds,           // entry i in bits 11i+10:11i
  output logic [15:0]  cfg_window_us,
  output logic         frame_pulse_core,

  // CALIBRATION, CORE_CLK
  output logic         cal_wr_valid,
  output logic [10:0]  cal_wr_addr,
  output logic [17:0]  cal_wr_data,
  input  logic         cal_wr_done,
  input  logic         cal_wr_refused,
  output logic         cal_commit_req,

  // STATISTICS READ, CORE_CLK
  output logic         st_rd_req,          // one-cycle strobe with st_rd_al
  output logic [7:0]   st_rd_al,
  input  logic [31:0]  st_rd_data,

  // CORE STATUS AND COUNTERS, CORE_CLK
  input  logic         link_up,
  input  logic         cal_commit_pending,
  input  logic         cal_active,
  input  logic         ingest_valid,
  input  logic [15:0]  ingest_num,
  input  logic [15:0]  readout_num,
  input  logic [31:0]  core_cnt_opened,
  input  logic [31:0]  core_cnt_committed,
  input  logic [31:0]  core_cnt_old,
  input  logic [31:0]  core_cnt_duplicate,
  input  logic [31:0]  core_cnt_stale,
  input  logic [31:0]  core_cnt_lost,
  input  logic [31:0]  core_cnt_deadline,
  input  logic [15:0]  cal_refused_count,
  input  logic         ob_overrun,

  // LANE STATISTICS, CORE_CLK
  input  logic [1:0]   st_start,
  input  logic [15:0]  st_al,              // lane p in bits 8p+7:8p
  input  logic [1:0]   sel_valid,
  input  logic [79:0]  sel_p,              // lane p in bits 40p+39:40p
  input  logic [87:0]  sel_e1,             // lane p in bits 44p+43:44p
  input  logic [87:0]  sel_e2,

  // RECEIVE STATUS AND COUNTERS, RX_CLK
  input  logic         rx_locked,
  input  logic [31:0]  rx_cnt_good,
  input  logic [31:0]  rx_cnt_crc_err,
  input  logic [31:0]  rx_cnt_frame_err,
  input  logic [31:0]  rx_cnt_drop,
  input  logic [31:0]  rx_cnt_relock,

  // TRANSMIT COUNTERS, TX_CLK
  input  logic [31:0]  tx_cnt_sent
);

  localparam int CFG_WIDTH  = 16 + 16 + 11 + 33 + 68 + 68 + 153;
  localparam int LANE_WIDTH = 1 + 8 + 40 + 44 + 44;
  localparam int CORE_WIDTH = 5 + 32 + 16 + 7 * 32 + 2 * LANE_WIDTH;
  localparam int RX_WIDTH   = 1 + 5 * 32;
  localparam int OLD_LIMIT  = 256;

  localparam logic [1:0] OP_WRITE  = 2'd0;
  localparam logic [1:0] OP_COMMIT = 2'd1;
  localparam logic [1:0] OP_READ   = 2'd2;

  // FAR-SIDE RESETS
  // The receive and transmit requests arrive as asynchronous levels and are
  // released here on their own clocks.
  logic rst_rx;
  logic rst_tx;

  reset_sync #(.STAGES(2)) u_rx_reset (.clk(rx_clk), .rst_async(rst_rx_async), .rst(rst_rx));
  reset_sync #(.STAGES(2)) u_tx_reset (.clk(tx_clk), .rst_async(rst_tx_async), .rst(rst_tx));

  // LOCAL RESETS
  // The register domain has two copies, one for the registers and the SPI
  // slave and one for the handshakes and snapshots, so that neither drives
  // much more than a thousand flops. keep stops synthesis from merging the
  // copies, which all have the same next value.
  logic rst_reg_local;
  logic rst_reg_handshake;
  logic rst_core_local;

  (* keep *) always_ff @(posedge reg_clk or posedge rst_reg) begin
    if (rst_reg) rst_reg_local <= 1'b1;
    else         rst_reg_local <= 1'b0;
  end

  (* keep *) always_ff @(posedge reg_clk or posedge rst_reg) begin
    if (rst_reg) rst_reg_handshake <= 1'b1;
    else         rst_reg_handshake <= 1'b0;
  end

  (* keep *) always_ff @(posedge core_clk or posedge rst_core) begin
    if (rst_core) rst_core_local <= 1'b1;
    else          rst_core_local <= 1'b0;
  end

  // DOMAIN RESET STATUS
  logic rx_in_reset;
  logic core_in_reset;
  logic tx_in_reset;

  sync_bits #(
    .WIDTH       (3),
    .RESET_VALUE (3'b111)
  ) u_reset_status (
    .clk (reg_clk),
    .rst (rst_reg_handshake),
    .d   ({rst_tx_async, rst_core, rst_rx_async}),
    .q   ({tx_in_reset, core_in_reset, rx_in_reset})
  );

  // SPI
  logic        cmd_valid;
  logic        cmd_write;
  logic [14:0] cmd_addr;
  logic [31:0] read_word;
  logic        wr_valid;
  logic [31:0] wr_data;

  host_spi u_spi (
    .reg_clk     (reg_clk),
    .rst_reg     (rst_reg_local),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_oe (spi_miso_oe),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .read_data   (read_word),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data)
  );

  // ADDRESS DECODE
  // The address is decoded into registered one-hot selects. A write comes
  // 40 SCK edges after its address and a read acts one cycle after the
  // command, so nothing waits on the decode. The selects are read only with
  // wr_valid, read_go or cmd_valid and need no reset.
  localparam int REG_CTRL          = 0;
  localparam int REG_ALARM         = 1;
  localparam int REG_ALARM_MASK    = 2;
  localparam int REG_DOPPLER_CLASS = 3;      // first configuration register
  localparam int REG_INGEST_WINDOW = 4;
  localparam int REG_T_SNR         = 5;
  localparam int REG_T_DS0         = 6;
  localparam int REG_T_DS1         = 7;
  localparam int REG_T_WIDE        = 8;
  localparam int REG_RHO_0         = 9;      // RHO_0 to RHO_3
  localparam int REG_G_0           = 13;     // G_0 to G_3
  localparam int REG_G_BIN         = 17;     // G_d_k at REG_G_BIN + 3d + k - 1
  localparam int REG_COUNT         = 26;

  localparam int GROUP_CONTROL  = 0;
  localparam int GROUP_CONFIG   = 1;
  localparam int GROUP_COUNTERS = 2;
  localparam int GROUP_LANES    = 3;

  logic [REG_COUNT-1:0] write_select;
  logic [3:0]           group_select;
  logic                 cal_select;
  logic                 stats_select;

  always_ff @(posedge reg_clk) begin
    write_select <= '0;
    case (cmd_addr)
      ADDR_CTRL:          write_select[REG_CTRL]          <= 1'b1;
      ADDR_ALARM:         write_select[REG_ALARM]         <= 1'b1;
      ADDR_ALARM_MASK:    write_select[REG_ALARM_MASK]    <= 1'b1;
      ADDR_DOPPLER_CLASS: write_select[REG_DOPPLER_CLASS] <= 1'b1;
      ADDR_INGEST_WINDOW: write_select[REG_INGEST_WINDOW] <= 1'b1;
      ADDR_T_SNR:         write_select[REG_T_SNR]         <= 1'b1;
      ADDR_T_DS0:         write_select[REG_T_DS0]         <= 1'b1;
      ADDR_T_DS0 + 15'd1: write_select[REG_T_DS1]         <= 1'b1;
      ADDR_T_WIDE:        write_select[REG_T_WIDE]        <= 1'b1;
      ADDR_RHO_0:         write_select[REG_RHO_0]         <= 1'b1;
      ADDR_RHO_0 + 15'd1: write_select[REG_RHO_0 + 1]     <= 1'b1;
      ADDR_RHO_0 + 15'd2: write_select[REG_RHO_0 + 2]     <= 1'b1;
      ADDR_RHO_0 + 15'd3: write_select[REG_RHO_0 + 3]     <= 1'b1;
      ADDR_G_0:           write_select[REG_G_0]           <= 1'b1;
      ADDR_G_0 + 15'd1:   write_select[REG_G_0 + 1]       <= 1'b1;
      ADDR_G_0 + 15'd2:   write_select[REG_G_0 + 2]       <= 1'b1;
      ADDR_G_0 + 15'd3:   write_select[REG_G_0 + 3]       <= 1'b1;
      ADDR_G_BIN + 15'h1: write_select[REG_G_BIN]         <= 1'b1;
      ADDR_G_BIN + 15'h2: write_select[REG_G_BIN + 1]     <= 1'b1;
      ADDR_G_BIN + 15'h3: write_select[REG_G_BIN + 2]     <= 1'b1;
      ADDR_G_BIN + 15'h5: write_select[REG_G_BIN + 3]     <= 1'b1;
      ADDR_G_BIN + 15'h6: write_select[REG_G_BIN + 4]     <= 1'b1;
      ADDR_G_BIN + 15'h7: write_select[REG_G_BIN + 5]     <= 1'b1;
      ADDR_G_BIN + 15'h9: write_select[REG_G_BIN + 6]     <= 1'b1;
      ADDR_G_BIN + 15'hA: write_select[REG_G_BIN + 7]     <= 1'b1;
      ADDR_G_BIN + 15'hB: write_select[REG_G_BIN + 8]     <= 1'b1;
      default: ;
    endcase

    group_select[GROUP_CONTROL]  <= cmd_addr[14:3] == ADDR_ID[14:3];
    group_select[GROUP_CONFIG]   <= cmd_addr[14:7] == ADDR_DOPPLER_CLASS[14:7] &&
                                    cmd_addr[5:4] == ADDR_DOPPLER_CLASS[5:4];
    group_select[GROUP_COUNTERS] <= cmd_addr[14:5] == ADDR_RX_GOOD[14:5];
    group_select[GROUP_LANES]    <= cmd_addr[14:4] == ADDR_LANE[14:4];
    cal_select                   <= (cmd_addr >= ADDR_CAL_I) && (cmd_addr < ADDR_CAL_Q + 15'h0400);
    stats_select                 <= cmd_addr[14:8] == ADDR_AL_STATS[14:8];
  end

  // REGISTER FILE
  logic [2:0]  ctrl_hold;
  logic [2:0]  alarm;
  logic [2:0]  alarm_mask;
  logic [15:0] doppler_class;
  logic [15:0] ingest_window;
  logic [10:0] t_snr;
  logic [10:0] t_ds0, t_ds1, t_wide;
  logic [16:0] rho0, rho1, rho2, rho3;     // bit 17 is always zero
  logic [16:0] g0, g1, g2, g3;
  logic [16:0] g_bin [3][1:3];             // G_d_k in g_bin[d][k]
  logic        cfg_changed;
  logic [10:0] wr_threshold;
  logic [16:0] wr_gain;
  logic        window_in_range;
  logic        window_refused;
  logic [15:0] cfg_refused;

  assign wr_threshold    = wr_data[10:0];
  assign wr_gain         = wr_data[16:0];
  assign window_in_range = wr_data[15:0] >= INGEST_WINDOW_US_MIN && wr_data[15:0] <= INGEST_WINDOW_US_MAX;
  assign window_refused  = wr_valid && write_select[REG_INGEST_WINDOW] && !window_in_range;

  always_ff @(posedge reg_clk or posedge rst_reg_local) begin
    if (rst_reg_local) begin
      ctrl_hold     <= '0;
      alarm_mask    <= '0;
      doppler_class <= DOPPLER_CLASS_RESET;
      ingest_window <= INGEST_WINDOW_US_RESET;
      t_snr         <= T_SNR_RESET;
      t_ds0         <= T_DS0_RESET;
      t_ds1         <= T_DS1_RESET;
      t_wide        <= T_DS2_RESET;
      rho0          <= RHO_RESET_0[16:0];
      rho1          <= RHO_RESET_1[16:0];
      rho2          <= RHO_RESET_2[16:0];
      rho3          <= RHO_RESET_3[16:0];
      g0            <= G_RESET_0[16:0];
      g1            <= G_RESET_1[16:0];
      g2            <= G_RESET_2[16:0];
      g3            <= G_RESET_3[16:0];
      g_bin[0][1]   <= G_RESET_0_1[16:0];
      g_bin[0][2]   <= G_RESET_0_2[16:0];
      g_bin[0][3]   <= G_RESET_0_3[16:0];
      g_bin[1][1]   <= G_RESET_1_1[16:0];
      g_bin[1][2]   <= G_RESET_1_2[16:0];
      g_bin[1][3]   <= G_RESET_1_3[16:0];
      g_bin[2][1]   <= G_RESET_2_1[16:0];
      g_bin[2][2]   <= G_RESET_2_2[16:0];
      g_bin[2][3]   <= G_RESET_2_3[16:0];
      cfg_changed   <= 1'b0;
    end else begin
      cfg_changed <= 1'b0;
      if (wr_valid) begin
        cfg_changed <= |write_select[REG_COUNT-1:REG_DOPPLER_CLASS] && !window_refused;
        if (write_select[REG_DOPPLER_CLASS]) doppler_class <= wr_data[15:0];
        if (write_select[REG_INGEST_WINDOW] && window_in_range)
                                             ingest_window <= wr_data[15:0];
        if (write_select[REG_T_SNR])         t_snr         <= wr_threshold;
        if (write_select[REG_T_DS0])         t_ds0         <= wr_threshold;
        if (write_select[REG_T_DS1])         t_ds1         <= wr_threshold;
        if (write_select[REG_T_WIDE])        t_wide        <= wr_threshold;
        if (write_select[REG_RHO_0])         rho0          <= wr_gain;
        if (write_select[REG_RHO_0 + 1])     rho1          <= wr_gain;
        if (write_select[REG_RHO_0 + 2])     rho2          <= wr_gain;
        if (write_select[REG_RHO_0 + 3])     rho3          <= wr_gain;
        if (write_select[REG_G_0])           g0            <= wr_gain;
        if (write_select[REG_G_0 + 1])       g1            <= wr_gain;
        if (write_select[REG_G_0 + 2])       g2            <= wr_gain;
        if (write_select[REG_G_0 + 3])       g3            <= wr_gain;
        if (write_select[REG_G_BIN])         g_bin[0][1]   <= wr_gain;
        if (write_select[REG_G_BIN + 1])     g_bin[0][2]   <= wr_gain;
        if (write_select[REG_G_BIN + 2])     g_bin[0][3]   <= wr_gain;
        if (write_select[REG_G_BIN + 3])     g_bin[1][1]   <= wr_gain;
        if (write_select[REG_G_BIN + 4])     g_bin[1][2]   <= wr_gain;
        if (write_select[REG_G_BIN + 5])     g_bin[1][3]   <= wr_gain;
        if (write_select[REG_G_BIN + 6])     g_bin[2][1]   <= wr_gain;
        if (write_select[REG_G_BIN + 7])     g_bin[2][2]   <= wr_gain;
        if (write_select[REG_G_BIN + 8])     g_bin[2][3]   <= wr_gain;
        if (write_select[REG_CTRL])          ctrl_hold     <= wr_data[2:0];
        if (write_select[REG_ALARM_MASK])    alarm_mask    <= wr_data[2:0];
      end
    end
  end

  // REFUSED CONFIGURATION WRITES
  always_ff @(posedge reg_clk or posedge rst_reg_local) begin
    if (rst_reg_local)                             cfg_refused <= '0;
    else if (window_refused && cfg_refused != '1)  cfg_refused <= cfg_refused + 1'b1;
  end

  assign rst_rx_req   = ctrl_hold[CTRL_RX_RESET];
  assign rst_core_req = ctrl_hold[CTRL_CORE_RESET];
  assign rst_tx_req   = ctrl_hold[CTRL_TX_RESET];

  always_ff @(posedge reg_clk or posedge rst_reg_local) begin
    if (rst_reg_local) rst_reg_req <= 1'b0;
    else               rst_reg_req <= wr_valid && write_select[REG_CTRL] && wr_data[CTRL_REG_RESET];
  end

  // CONFIGURATION CROSSING
  // The whole configuration goes over at once whenever it changes, after a
  // register reset and whenever the core copy is not loaded, which covers a
  // core reset.
  logic [CFG_WIDTH-1:0] cfg_vector;
  logic [CFG_WIDTH-1:0] cfg_far;
  logic                 cfg_dirty;
  logic                 cfg_idle;
  logic                 cfg_timeout;
  logic                 cfg_start;
  logic                 cfg_far_valid;
  logic                 cfg_loaded;

  assign cfg_vector = {g_bin[2][3], g_bin[2][2], g_bin[2][1], g_bin[1][3], g_bin[1][2], g_bin[1][1],
                       g_bin[0][3], g_bin[0][2], g_bin[0][1], g3, g2, g1, g0,
                       rho3, rho2, rho1, rho0, t_wide, t_ds1, t_ds0,
                       t_snr, ingest_window, doppler_class};
  assign cfg_start  = cfg_idle & (cfg_dirty | ~cfg_loaded);

  sync_bits u_cfg_loaded (.clk(reg_clk), .rst(rst_reg_handshake), .d(cfg_valid), .q(cfg_loaded));

  always_ff @(posedge reg_clk or posedge rst_reg_local) begin
    if (rst_reg_local)                   cfg_dirty <= 1'b1;
    else if (cfg_changed || cfg_timeout) cfg_dirty <= 1'b1;
    else if (cfg_start)                  cfg_dirty <= 1'b0;
  end

  // No answer is needed, so done and response stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  host_handshake #(
    .REQ_WIDTH (CFG_WIDTH),
    .RSP_WIDTH (1)
  ) u_cfg_xfer (
    .reg_clk      (reg_clk),
    .rst_reg      (rst_reg_handshake),
    .start        (cfg_start),
    .start_data   (cfg_vector),
    .idle         (cfg_idle),
    .done         (),
    .timeout      (cfg_timeout),
    .response     (),
    .far_clk      (core_clk),
    .rst_far      (rst_core_local),
    .far_valid    (cfg_far_valid),
    .far_request  (cfg_far),
    .far_done     (cfg_far_valid),
    .far_response (1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CORE COPY
  // The copy lands one core cycle after the request is seen, each 32 bits
  // loaded by a kept copy of the landing pulse beside them, so that no
  // enable spans the whole word. The request word stays held until the
  // acknowledge has crossed back, which is several cycles later.
  localparam int CFG_SLICES = (CFG_WIDTH + 31) / 32;

  localparam logic [CFG_WIDTH-1:0] CFG_RESET = {
      G_RESET_2_3[16:0], G_RESET_2_2[16:0], G_RESET_2_1[16:0], G_RESET_1_3[16:0], G_RESET_1_2[16:0],
      G_RESET_1_1[16:0], G_RESET_0_3[16:0], G_RESET_0_2[16:0], G_RESET_0_1[16:0],
      G_RESET_3[16:0], G_RESET_2[16:0], G_RESET_1[16:0], G_RESET_0[16:0],
      RHO_RESET_3[16:0], RHO_RESET_2[16:0], RHO_RESET_1[16:0], RHO_RESET_0[16:0],
      T_DS2_RESET, T_DS1_RESET, T_DS0_RESET, T_SNR_RESET, INGEST_WINDOW_US_RESET, DOPPLER_CLASS_RESET};

  logic [CFG_WIDTH-1:0] cfg_core;
  logic                 cfg_landing;

  always_ff @(posedge core_clk or posedge rst_core_local) begin
    if (rst_core_local) begin
      cfg_landing       <= 1'b0;
      cfg_valid         <= 1'b0;
    end else begin
      cfg_landing <= cfg_far_valid;
      if (cfg_landing) cfg_valid <= 1'b1;
    end
  end

  for (genvar slice = 0; slice < CFG_SLICES; slice++) begin : g_cfg_slice
    localparam int LOW  = 32 * slice;
    localparam int HIGH = (32 * slice + 31 < CFG_WIDTH) ? 32 * slice + 31 : CFG_WIDTH - 1;

    logic load;

    (* keep *) always_ff @(posedge core_clk or posedge rst_core_local) begin
      if (rst_core_local) load <= 1'b0;
      else                load <= cfg_far_valid;
    end

    always_ff @(posedge core_clk or posedge rst_core_local) begin
      if (rst_core_local) cfg_core[HIGH:LOW] <= CFG_RESET[HIGH:LOW];
      else if (load)      cfg_core[HIGH:LOW] <= cfg_far[HIGH:LOW];
    end
  end

  assign cfg_doppler_class = cfg_core[15:0];
  assign cfg_window_us     = cfg_core[31:16];
  assign cfg_t_snr         = cfg_core[42:32];
  assign cfg_t_ds          = cfg_core[75:43];

  // Bit 17 of every gain is carried as zero.
  for (genvar e = 0; e < 4; e++) begin : g_cfg_rho
    assign cfg_rho[18*e +: 18] = {1'b0, cfg_core[76 + 17*e +: 17]};
  end
  for (genvar e = 0; e < 13; e++) begin : g_cfg_g
    assign cfg_g[18*e +: 18] = {1'b0, cfg_core[144 + 17*e +: 17]};
  end

  // FRAME PULSE
  // The synchronizer has no reset so that an edge in the first cycle after a
  // core reset is still seen.
  logic [2:0] frame_sync;

  always_ff @(posedge core_clk) begin
    frame_sync <= {frame_sync[1:0], frame_pulse};
  end

  always_ff @(posedge core_clk or posedge rst_core_local) begin
    if (rst_core_local) frame_pulse_core <= 1'b0;
    else                frame_pulse_core <= frame_sync[1] & ~frame_sync[2];
  end

  // COMMAND CROSSING
  // Calibration writes, commit requests and statistics reads share one
  // channel to the core, because the SPI frames already serialize them.
  logic        core_blocked;
  logic        cmd_idle;
  logic        cmd_start;
  logic [30:0] cmd_start_word;
  logic        cmd_done;
  logic        cmd_timeout;
  logic [32:0] cmd_response;
  logic [1:0]  cmd_op;
  logic        cmd_refuse;
  logic        read_go;
  logic        stats_read;
  logic        cal_write;
  logic        commit_write;

  // A read acts one cycle after the command, once its selects are registered.
  always_ff @(posedge reg_clk or posedge rst_reg_local) begin
    if (rst_reg_local) read_go <= 1'b0;
    else               read_go <= cmd_valid & ~cmd_write;
  end

  assign core_blocked = ctrl_hold[CTRL_CORE_RESET] | core_in_reset;
  assign stats_read   = read_go & stats_select;
  assign cal_write    = wr_valid & cal_select;
  assign commit_write = wr_valid & write_select[REG_CTRL] & wr_data[CTRL_CAL_COMMIT];

  logic [30:0] stats_word;
  logic [30:0] cal_word;
  logic        commit_allowed;

  assign stats_word     = {OP_READ, 3'b000, cmd_addr[7:0], 18'd0};
  assign cal_word       = {OP_WRITE, cmd_addr[10:0], wr_data[17:0]};
  assign commit_allowed = cmd_idle & ~core_blocked & ~wr_data[CTRL_CORE_RESET];

  // The word is chosen from the frame's direction and the registered
  // selects alone, so the start pulses do not fan out to its 31 bits.
  always_comb begin
    if (!cmd_write)      cmd_start_word = stats_word;
    else if (cal_select) cmd_start_word = cal_word;
    else                 cmd_start_word = {OP_COMMIT, 29'd0};
  end

  always_comb begin
    cmd_start  = 1'b0;
    cmd_refuse = 1'b0;
    if (stats_read) begin
      cmd_start = cmd_idle & ~core_blocked;
    end else if (cal_write) begin
      cmd_start  = cmd_idle & ~core_blocked;
      cmd_refuse = ~cmd_start;
    end else if (commit_write) begin
      cmd_start  = commit_allowed;
      cmd_refuse = ~commit_allowed;
    end
  end

  // The operation is read only with the done or timeout of its own request.
  always_ff @(posedge reg_clk) begin
    if (cmd_start) cmd_op <= cmd_start_word[30:29];
  end

  logic        cmd_far_valid;
  logic [30:0] cmd_far;
  logic        cmd_far_done;
  logic [32:0] cmd_far_response;

  host_handshake #(
    .REQ_WIDTH      (31),
    .RSP_WIDTH      (33),
    .RESPONSE_RESET (1'b0)
  ) u_cmd_xfer (
    .reg_clk      (reg_clk),
    .rst_reg      (rst_reg_handshake),
    .start        (cmd_start),
    .start_data   (cmd_start_word),
    .idle         (cmd_idle),
    .done         (cmd_done),
    .timeout      (cmd_timeout),
    .response     (cmd_response),
    .far_clk      (core_clk),
    .rst_far      (rst_core_local),
    .far_valid    (cmd_far_valid),
    .far_request  (cmd_far),
    .far_done     (cmd_far_done),
    .far_response (cmd_far_response)
  );

  // Core-side execution
  typedef enum logic [1:0] {FAR_IDLE, FAR_WRITE, FAR_READ} far_state_t;

  far_state_t far_state;
  logic [2:0] read_delay;

  always_ff @(posedge core_clk or posedge rst_core_local) begin
    if (rst_core_local) begin
      far_state        <= FAR_IDLE;
      read_delay       <= '0;
      cal_wr_valid     <= 1'b0;
      cal_wr_addr      <= '0;
      cal_wr_data      <= '0;
      cal_commit_req   <= 1'b0;
      st_rd_req        <= 1'b0;
      st_rd_al         <= '0;
      cmd_far_done     <= 1'b0;
    end else begin
      cal_wr_valid   <= 1'b0;
      cal_commit_req <= 1'b0;
      st_rd_req      <= 1'b0;
      cmd_far_done   <= 1'b0;

      if (cmd_far_valid) begin
        case (cmd_far[30:29])
          OP_WRITE: begin
            cal_wr_valid <= 1'b1;
            cal_wr_addr  <= cmd_far[28:18];
            cal_wr_data  <= cmd_far[17:0];
            far_state    <= FAR_WRITE;
          end
          OP_COMMIT: begin
            cal_commit_req <= 1'b1;
            cmd_far_done   <= 1'b1;
            far_state      <= FAR_IDLE;
          end
          default: begin
            st_rd_req  <= 1'b1;
            st_rd_al   <= cmd_far[25:18];
            read_delay <= '0;
            far_state  <= FAR_READ;
          end
        endcase
      end else begin
        case (far_state)
          FAR_WRITE: begin
            if (cal_wr_done) begin
              cmd_far_done <= 1'b1;
              far_state    <= FAR_IDLE;
            end
          end
          // The statistics unit holds the record from the seventh cycle
          // after st_rd_req: an input register, up to two cycles behind its
          // report entry reads, the row register, the block RAM with its
          // output register and the word register.
          FAR_READ: begin
            read_delay <= read_delay + 1'b1;
            if (read_delay == 3'd7) begin
              cmd_far_done <= 1'b1;
              far_state    <= FAR_IDLE;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // The answer keeps its reset although the handshake takes it only with
  // cmd_far_done. Without one, synthesis makes the clear of a commit a
  // synchronous reset, and the held command word then reaches the LSR of
  // every answer flop, a crossing path that the crossing check has no row for.
  always_ff @(posedge core_clk or posedge rst_core_local) begin
    if (rst_core_local) begin
      cmd_far_response <= '0;
    end else if (cmd_far_valid) begin
      if (cmd_far[30:29] == OP_COMMIT)
        cmd_far_response <= '0;
    end else if (far_state == FAR_WRITE && cal_wr_done) begin
      cmd_far_response <= {cal_wr_refused, 32'd0};
    end else if (far_state == FAR_READ && read_delay == 3'd7) begin
      cmd_far_response <= {1'b0, st_rd_data};
    end
  end

  // LANE STATISTICS
  // A lane can start its next block before the statistics of the one before
  // come out, so the AL of every started block waits in a two-entry queue.
  logic [2*LANE_WIDTH-1:0] lane_core;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [7:0]  queue_first;
    logic [7:0]  queue_second;
    logic [1:0]  queued;
    logic [7:0]  new_al;
    logic        measured;
    logic [7:0]  block_al;
    logic [39:0] block_p;
    logic [43:0] block_e1;
    logic [43:0] block_e2;

    logic        start_q;
    logic        valid_q;
    logic [39:0] p_q;
    logic [43:0] e1_q;
    logic [43:0] e2_q;

    // The statistics units sit beside their lanes, far from the port, so
    // their outputs are registered here before any logic or enable.
    always_ff @(posedge core_clk or posedge rst_core_local) begin
      if (rst_core_local) begin
        start_q <= 1'b0;
        valid_q <= 1'b0;
      end else begin
        start_q <= st_start[lane];
        valid_q <= sel_valid[lane];
      end
    end

    always_ff @(posedge core_clk) begin
      new_al <= st_al[8*lane +: 8];
      p_q    <= sel_p[40*lane +: 40];
      e1_q   <= sel_e1[44*lane +: 44];
      e2_q   <= sel_e2[44*lane +: 44];
    end

    always_ff @(posedge core_clk or posedge rst_core_local) begin
      if (rst_core_local) begin
        queue_first  <= '0;
        queue_second <= '0;
        queued       <= '0;
      end else begin
        if (start_q && (queued == 2'd0 || (queued == 2'd1 && valid_q)))
          queue_first <= new_al;
        else if (valid_q)
          queue_first <= queue_second;
        if (start_q)
          queue_second <= new_al;
        queued <= queued + 2'(start_q) - 2'(valid_q);
      end
    end

    // Three kept copies of valid_q enable the 137 record flops, one per
    // group, so no single flop drives them all across the port.
    logic [2:0] take_q;

    for (genvar c = 0; c < 3; c++) begin : g_take
      (* keep *) always_ff @(posedge core_clk or posedge rst_core_local) begin
        if (rst_core_local)
          take_q[c] <= 1'b0;
        else
          take_q[c] <= sel_valid[lane];
      end
    end

`ifndef SYNTHESIS
    always @(posedge core_clk)
      if (take_q != {3{valid_q}})
        $error("host port: record enables of lane %0d differ from valid_q", lane);
`endif

    always_ff @(posedge core_clk or posedge rst_core_local) begin
      if (rst_core_local) begin
        measured <= 1'b0;
        block_al <= '0;
        block_p  <= '0;
      end else if (take_q[0]) begin
        measured <= 1'b1;
        block_al <= queue_first;
        block_p  <= p_q;
      end
    end

    always_ff @(posedge core_clk or posedge rst_core_local) begin
      if (rst_core_local)
        block_e1 <= '0;
      else if (take_q[1])
        block_e1 <= e1_q;
    end

    always_ff @(posedge core_clk or posedge rst_core_local) begin
      if (rst_core_local)
        block_e2 <= '0;
      else if (take_q[2])
        block_e2 <= e2_q;
    end

    assign lane_core[LANE_WIDTH*lane +: LANE_WIDTH] = {measured, block_al, block_p, block_e1, block_e2};
  end

  // SNAPSHOTS
  logic [CORE_WIDTH-1:0] core_snap;
  logic [RX_WIDTH-1:0]   rx_snap;
  logic [31:0]           tx_snap;
  logic                  core_fresh;
  logic                  rx_fresh;
  logic                  core_old;
  logic                  rx_old;
  logic                  tx_old;

  host_snapshot #(
    .WIDTH     (CORE_WIDTH),
    .OLD_LIMIT (OLD_LIMIT)
  ) u_core_snap (
    .reg_clk  (reg_clk),
    .rst_reg  (rst_reg_handshake),
    .far_clk  (core_clk),
    .rst_far  (rst_core_local),
    .far_data ({lane_core, ob_overrun,
                link_up, cal_commit_pending, cal_active, ingest_valid,
                readout_num, ingest_num, cal_refused_count,
                core_cnt_deadline, core_cnt_lost, core_cnt_stale, core_cnt_duplicate,
                core_cnt_old, core_cnt_committed, core_cnt_opened}),
    .snapshot (core_snap),
    .fresh    (core_fresh),
    .old      (core_old)
  );

  host_snapshot #(
    .WIDTH     (RX_WIDTH),
    .OLD_LIMIT (OLD_LIMIT)
  ) u_rx_snap (
    .reg_clk  (reg_clk),
    .rst_reg  (rst_reg_handshake),
    .far_clk  (rx_clk),
    .rst_far  (rst_rx),
    .far_data ({rx_locked, rx_cnt_relock, rx_cnt_drop, rx_cnt_frame_err,
                rx_cnt_crc_err, rx_cnt_good}),
    .snapshot (rx_snap),
    .fresh    (rx_fresh),
    .old      (rx_old)
  );

  // Transmit counters raise no alarm, so fresh stays open.
  /* verilator lint_off PINCONNECTEMPTY */
  host_snapshot #(
    .WIDTH     (32),
    .OLD_LIMIT (OLD_LIMIT)
  ) u_tx_snap (
    .reg_clk  (reg_clk),
    .rst_reg  (rst_reg_handshake),
    .far_clk  (tx_clk),
    .rst_far  (rst_tx),
    .far_data (tx_cnt_sent),
    .snapshot (tx_snap),
    .fresh    (),
    .old      (tx_old)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [31:0] snap_opened;
  logic [31:0] snap_committed;
  logic [31:0] snap_old;
  logic [31:0] snap_duplicate;
  logic [31:0] snap_stale;
  logic [31:0] snap_lost;
  logic [31:0] snap_deadline;
  logic [15:0] snap_refused;
  logic [15:0] snap_ingest_num;
  logic [15:0] snap_readout_num;
  logic        snap_link_up;
  logic        snap_commit_pending;
  logic        snap_cal_active;
  logic        snap_ingest_valid;
  logic        snap_ob_overrun;
  logic [2*LANE_WIDTH-1:0] snap_lanes;
  logic [31:0] snap_good;
  logic [31:0] snap_crc_err;
  logic [31:0] snap_frame_err;
  logic [31:0] snap_drop;
  logic [31:0] snap_relock;
  logic        snap_rx_locked;

  assign {snap_lanes, snap_ob_overrun,
          snap_link_up, snap_commit_pending, snap_cal_active, snap_ingest_valid,
          snap_readout_num, snap_ingest_num, snap_refused,
          snap_deadline, snap_lost, snap_stale, snap_duplicate,
          snap_old, snap_committed, snap_opened} = core_snap;
  assign {snap_rx_locked, snap_relock, snap_drop, snap_frame_err,
          snap_crc_err, snap_good} = rx_snap;

  // LANE COPIES
  // A read of LANEp_BLOCK takes the lane's sums from the same snapshot as
  // the AL it returns, so the six words that follow belong to that block.
  localparam int SUMS_WIDTH = 40 + 44 + 44;

  logic [SUMS_WIDTH-1:0] lane_copy [2];
  logic [LANE_WIDTH-1:0] lane_snap [2];
  logic                  lane_hit;
  logic                  lane_select;
  logic [2:0]            lane_word;

  assign lane_snap[0] = snap_lanes[0 +: LANE_WIDTH];
  assign lane_snap[1] = snap_lanes[LANE_WIDTH +: LANE_WIDTH];
  assign lane_hit     = (cmd_addr[14:4] == ADDR_LANE[14:4]) && (cmd_addr[2:0] != 3'd7);
  assign lane_select  = cmd_addr[3];
  assign lane_word    = cmd_addr[2:0];

  always_ff @(posedge reg_clk or posedge rst_reg_local) begin
    if (rst_reg_local) begin
      lane_copy[0] <= '0;
      lane_copy[1] <= '0;
    end else if (cmd_valid && !cmd_write && lane_hit && lane_word == 3'(LANE_BLOCK)) begin
      lane_copy[lane_select] <= lane_snap[lane_select][SUMS_WIDTH-1:0];
    end
  end

  logic [39:0] copy_p;
  logic [43:0] copy_e1;
  logic [43:0] copy_e2;
  logic        now_measured;
  logic [7:0]  now_al;
  logic [31:0] lane_mux;

  assign {copy_p, copy_e1, copy_e2} = lane_copy[lane_select];
  assign {now_measured, now_al}     = lane_snap[lane_select][LANE_WIDTH-1:SUMS_WIDTH];

  always_comb begin
    case (lane_word)
      3'(LANE_BLOCK):   lane_mux = {now_measured, 23'd0, now_al};
      3'(LANE_P_LOW):   lane_mux = copy_p[31:0];
      3'(LANE_P_HIGH):  lane_mux = {24'd0, copy_p[39:32]};
      3'(LANE_E1_LOW):  lane_mux = copy_e1[31:0];
      3'(LANE_E1_HIGH): lane_mux = {20'd0, copy_e1[43:32]};
      3'(LANE_E2_LOW):  lane_mux = copy_e2[31:0];
      3'(LANE_E2_HIGH): lane_mux = {20'd0, copy_e2[43:32]};
      default:          lane_mux = '0;
    endcase
  end

  // READ SELECT
  // Each group of registers has its own word, loaded in the cycle after the
  // command from the low address bits, so a read still returns the value held
  // when the 16th rising edge is seen. The registered group select then picks
  // one word a cycle later, well inside the turnaround bits.
  logic [31:0] status_word;
  logic [31:0] control_word;
  logic [31:0] config_word;
  logic [31:0] counter_word;
  logic [31:0] lane_group_word;

  assign status_word = (32'(snap_link_up)        << STATUS_LINK_UP)        |
                       (32'(snap_rx_locked)      << STATUS_RX_LOCKED)      |
                       (32'(snap_commit_pending) << STATUS_COMMIT_PENDING) |
                       (32'(snap_cal_active)     << STATUS_CAL_ACTIVE)     |
                       (32'(snap_ingest_valid)   << STATUS_INGEST_VALID)   |
                       (32'(snap_ob_overrun)     << STATUS_OB_OVERRUN)     |
                       (32'(rx_in_reset)         << STATUS_RX_IN_RESET)    |
                       (32'(core_in_reset)       << STATUS_CORE_IN_RESET)  |
                       (32'(tx_in_reset)         << STATUS_TX_IN_RESET)    |
                       (32'(rx_old)              << STATUS_RX_OLD)         |
                       (32'(core_old)            << STATUS_CORE_OLD)       |
                       (32'(tx_old)              << STATUS_TX_OLD);

  // The configuration group spans 0x0010 to 0x001F and 0x0050 to 0x005F.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [4:0] config_index(input logic [14:0] address);
    return {address[6], address[3:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge reg_clk) begin
    case (cmd_addr[2:0])
      ADDR_ID[2:0]:         control_word <= ID_VALUE;
      ADDR_VERSION[2:0]:    control_word <= VERSION_VALUE;
      ADDR_CTRL[2:0]:       control_word <= {29'd0, ctrl_hold};
      ADDR_STATUS[2:0]:     control_word <= status_word;
      ADDR_ALARM[2:0]:      control_word <= {29'd0, alarm};
      ADDR_ALARM_MASK[2:0]: control_word <= {29'd0, alarm_mask};
      ADDR_SOUNDING[2:0]:   control_word <= {snap_readout_num, snap_ingest_num};
      default:              control_word <= '0;
    endcase

    case (config_index(cmd_addr))
      config_index(ADDR_DOPPLER_CLASS):  config_word <= {16'd0, doppler_class};
      config_index(ADDR_INGEST_WINDOW):  config_word <= {16'd0, ingest_window};
      config_index(ADDR_T_SNR):          config_word <= {21'd0, t_snr};
      config_index(ADDR_T_DS0):          config_word <= {21'd0, t_ds0};
      config_index(ADDR_T_DS0 + 15'd1):  config_word <= {21'd0, t_ds1};
      config_index(ADDR_T_WIDE):         config_word <= {21'd0, t_wide};
      config_index(ADDR_RHO_0):          config_word <= {15'd0, rho0};
      config_index(ADDR_RHO_0 + 15'd1):  config_word <= {15'd0, rho1};
      config_index(ADDR_RHO_0 + 15'd2):  config_word <= {15'd0, rho2};
      config_index(ADDR_RHO_0 + 15'd3):  config_word <= {15'd0, rho3};
      config_index(ADDR_G_0):            config_word <= {15'd0, g0};
      config_index(ADDR_G_0 + 15'd1):    config_word <= {15'd0, g1};
      config_index(ADDR_G_0 + 15'd2):    config_word <= {15'd0, g2};
      config_index(ADDR_G_0 + 15'd3):    config_word <= {15'd0, g3};
      config_index(ADDR_G_BIN + 15'h1):  config_word <= {15'd0, g_bin[0][1]};
      config_index(ADDR_G_BIN + 15'h2):  config_word <= {15'd0, g_bin[0][2]};
      config_index(ADDR_G_BIN + 15'h3):  config_word <= {15'd0, g_bin[0][3]};
      config_index(ADDR_G_BIN + 15'h5):  config_word <= {15'd0, g_bin[1][1]};
      config_index(ADDR_G_BIN + 15'h6):  config_word <= {15'd0, g_bin[1][2]};
      config_index(ADDR_G_BIN + 15'h7):  config_word <= {15'd0, g_bin[1][3]};
      config_index(ADDR_G_BIN + 15'h9):  config_word <= {15'd0, g_bin[2][1]};
      config_index(ADDR_G_BIN + 15'hA):  config_word <= {15'd0, g_bin[2][2]};
      config_index(ADDR_G_BIN + 15'hB):  config_word <= {15'd0, g_bin[2][3]};
      default:                           config_word <= '0;
    endcase

    case (cmd_addr[4:0])
      ADDR_RX_GOOD[4:0]:        counter_word <= snap_good;
      ADDR_RX_CRC_ERR[4:0]:     counter_word <= snap_crc_err;
      ADDR_RX_FRAME_ERR[4:0]:   counter_word <= snap_frame_err;
      ADDR_RX_DROP[4:0]:        counter_word <= snap_drop;
      ADDR_RX_RELOCK[4:0]:      counter_word <= snap_relock;
      ADDR_CORE_OPENED[4:0]:    counter_word <= snap_opened;
      ADDR_CORE_COMMITTED[4:0]: counter_word <= snap_committed;
      ADDR_CORE_OLD[4:0]:       counter_word <= snap_old;
      ADDR_CORE_DUPLICATE[4:0]: counter_word <= snap_duplicate;
      ADDR_CORE_STALE[4:0]:     counter_word <= snap_stale;
      ADDR_CORE_LOST[4:0]:      counter_word <= snap_lost;
      ADDR_CORE_DEADLINE[4:0]:  counter_word <= snap_deadline;
      ADDR_TX_SENT[4:0]:        counter_word <= tx_snap;
      ADDR_CAL_REFUSED[4:0]:    counter_word <= {16'd0, snap_refused};
      ADDR_CFG_REFUSED[4:0]:    counter_word <= {16'd0, cfg_refused};
      default:                  counter_word <= '0;
    endcase

    lane_group_word <= lane_mux;
  end

  // The windows belong to no group and read 0. A statistics read is filled in
  // when the core answers, which happens during the turnaround bits.
  // Every read frame loads the word before the SPI slave samples it, so it
  // has no reset.
  always_ff @(posedge reg_clk) begin
    if (read_go)
      read_word <= ({32{group_select[GROUP_CONTROL]}}  & control_word) |
                   ({32{group_select[GROUP_CONFIG]}}   & config_word)  |
                   ({32{group_select[GROUP_COUNTERS]}} & counter_word) |
                   ({32{group_select[GROUP_LANES]}}    & lane_group_word);
    else if (cmd_done && cmd_op == OP_READ)
      read_word <= cmd_response[31:0];
  end

  // ALARMS
  logic        core_primed;
  logic        rx_primed;
  logic [31:0] last_deadline;
  logic [31:0] last_crc_err;
  logic [31:0] last_frame_err;
  logic [31:0] last_relock;
  logic [31:0] last_drop;
  logic [2:0]  alarm_set;
  logic [2:0]  alarm_clear;

  function automatic logic advanced(input logic [31:0] current, input logic [31:0] last);
    return (current != last) && (current != 32'd0);
  endfunction

  always_ff @(posedge reg_clk or posedge rst_reg_local) begin
    if (rst_reg_local) begin
      core_primed <= 1'b0;
      rx_primed   <= 1'b0;
    end else begin
      if (core_fresh) core_primed <= 1'b1;
      if (rx_fresh)   rx_primed   <= 1'b1;
    end
  end

  // The previous counts are compared only once primed, and the snapshot that
  // primes them also loads them.
  always_ff @(posedge reg_clk) begin
    if (core_fresh)
      last_deadline <= snap_deadline;
    if (rx_fresh) begin
      last_crc_err   <= snap_crc_err;
      last_frame_err <= snap_frame_err;
      last_relock    <= snap_relock;
      last_drop      <= snap_drop;
    end
  end

  assign alarm_set[ALARM_LINK] =
      (core_fresh & ~snap_link_up) |
      (rx_fresh & rx_primed & (advanced(snap_crc_err, last_crc_err) |
                               advanced(snap_frame_err, last_frame_err) |
                               advanced(snap_relock, last_relock)));

  assign alarm_set[ALARM_DEADLINE] = core_fresh & core_primed & advanced(snap_deadline, last_deadline);

  assign alarm_set[ALARM_FAULT] =
      cmd_refuse |
      window_refused |
      (cmd_done & (cmd_op != OP_READ) & cmd_response[32]) |
      (cmd_timeout & (cmd_op != OP_READ)) |
      (rx_fresh & rx_primed & advanced(snap_drop, last_drop)) |
      (core_fresh & snap_ob_overrun);

  assign alarm_clear = (wr_valid && write_select[REG_ALARM]) ? wr_data[2:0] : 3'b000;

  always_ff @(posedge reg_clk or posedge rst_reg_local) begin
    if (rst_reg_local) begin
      alarm          <= '0;
      alarm_link     <= 1'b0;
      alarm_deadline <= 1'b0;
      alarm_fault    <= 1'b0;
    end else begin
      alarm          <= (alarm & ~alarm_clear) | alarm_set;
      alarm_link     <= alarm[ALARM_LINK] & ~alarm_mask[ALARM_LINK];
      alarm_deadline <= alarm[ALARM_DEADLINE] & ~alarm_mask[ALARM_DEADLINE];
      alarm_fault    <= alarm[ALARM_FAULT] & ~alarm_mask[ALARM_FAULT];
    end
  end

endmodule
