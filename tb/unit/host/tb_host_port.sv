// Self-checking testbench of host_port with an SPI master and drifting clocks.
`timescale 1ns/1ps

module tb_host_port;
  import chbuf_defaults_pkg::*;
  import host_regs_pkg::*;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL at %0.1f ns: %s", $realtime, what);
    end
  endtask

  // CLOCKS
  // Each clock drifts on its own triangle, so the phase and the ratio between
  // reg_clk and core_clk keep moving through the run.
  real reg_half  = 10.0;
  real core_half = 5.0;
  real rx_half   = 3.333;
  real tx_half   = 3.333;
  bit  rx_run    = 1'b1;

  logic reg_clk  = 1'b0;
  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;
  logic tx_clk   = 1'b0;

  always #(reg_half) reg_clk = ~reg_clk;
  always #(core_half) core_clk = ~core_clk;
  always #(tx_half) tx_clk = ~tx_clk;

  always begin
    if (rx_run) #(rx_half) rx_clk = ~rx_clk;
    else        #1;
  end

  initial begin
    real step;
    step = 0.0;
    forever begin
      #700;
      step += 1.0;
      reg_half  = 10.0  + 0.35  * $sin(step * 0.37);
      core_half = 5.0   + 0.22  * $sin(step * 0.23 + 1.0);
      rx_half   = 3.333 + 0.10  * $sin(step * 0.51 + 2.0);
      tx_half   = 3.333 + 0.08  * $sin(step * 0.19 + 0.5);
    end
  end

  // RESETS
  // The same behaviour as clock_reset: host requests and the board reset
  // assert asynchronously and release through two flops of each clock.
  logic reset_n      = 1'b0;
  logic force_reg    = 1'b0;
  logic force_core   = 1'b0;
  logic rst_rx_req;
  logic rst_core_req;
  logic rst_tx_req;
  logic rst_reg_req;
  logic rst_core;
  logic rst_reg;
  logic rst_rx_async;
  logic rst_tx_async;
  logic [1:0] core_reset_sync;
  logic [1:0] reg_reset_sync;
  logic [2:0] reg_pulse_stretch;
  logic       rst_core_async;
  logic       rst_reg_async;

  assign rst_rx_async   = ~reset_n | rst_rx_req;
  assign rst_tx_async   = ~reset_n | rst_tx_req;
  assign rst_core_async = ~reset_n | rst_core_req | force_core;
  assign rst_reg_async  = ~reset_n | force_reg | (reg_pulse_stretch != 0);

  always_ff @(posedge reg_clk or negedge reset_n) begin
    if (!reset_n)         reg_pulse_stretch <= '0;
    else if (rst_reg_req) reg_pulse_stretch <= 3'd4;
    else if (reg_pulse_stretch != 0) reg_pulse_stretch <= reg_pulse_stretch - 1'b1;
  end

  always_ff @(posedge core_clk or posedge rst_core_async) begin
    if (rst_core_async) core_reset_sync <= 2'b11;
    else                core_reset_sync <= {core_reset_sync[0], 1'b0};
  end

  always_ff @(posedge reg_clk or posedge rst_reg_async) begin
    if (rst_reg_async) reg_reset_sync <= 2'b11;
    else               reg_reset_sync <= {reg_reset_sync[0], 1'b0};
  end

  assign rst_core = core_reset_sync[1];
  assign rst_reg  = reg_reset_sync[1];

  // CORE-DOMAIN STUBS
  // Free-running counters carry {~y, y} so that a torn read shows at once.
  logic [15:0] core_base;
  logic [15:0] rx_base;
  logic [15:0] tx_base;
  logic [31:0] core_deadline = '0;
  logic [31:0] rx_crc_err    = '0;
  logic [31:0] rx_frame_err  = '0;
  logic [31:0] rx_relock     = '0;
  logic [31:0] rx_drop       = '0;
  logic        link_up       = 1'b1;
  logic        rx_locked     = 1'b1;
  logic        commit_pending = 1'b0;
  logic        cal_active    = 1'b0;
  logic        ingest_valid  = 1'b1;
  logic [15:0] ingest_num    = 16'h1234;
  logic [15:0] readout_num   = 16'h1233;
  logic        ob_overrun    = 1'b0;

  // Lane statistics stub
  // Each lane block carries sums derived from its AL, so a value taken from
  // the wrong block or lane shows at once.
  logic [1:0]  st_start  = '0;
  logic [15:0] st_al     = '0;
  logic [1:0]  sel_valid = '0;
  logic [79:0] sel_p     = '0;
  logic [87:0] sel_e1    = '0;
  logic [87:0] sel_e2    = '0;

  function automatic logic [39:0] lane_p_value(input logic [7:0] al);
    return {al, 24'hA5A5A5, ~al};
  endfunction

  function automatic logic [43:0] lane_e_value(input logic [7:0] al, input logic [3:0] which);
    return {which, al, 24'h5A5A5A, al};
  endfunction

  // Block start on lane, then the sums a delay later, on the core clock.
  task automatic lane_block(input int lane, input logic [7:0] al, input int delay);
    @(posedge core_clk);
    st_start[lane] <= 1'b1;
    st_al[8*lane +: 8] <= al;
    @(posedge core_clk);
    st_start[lane] <= 1'b0;
    fork
      begin
        repeat (delay) @(posedge core_clk);
        sel_valid[lane] <= 1'b1;
        sel_p[40*lane +: 40]  <= lane_p_value(al);
        sel_e1[44*lane +: 44] <= lane_e_value(al, 4'h1);
        sel_e2[44*lane +: 44] <= lane_e_value(al, 4'h2);
        @(posedge core_clk);
        sel_valid[lane] <= 1'b0;
      end
    join_none
  endtask

  always_ff @(posedge core_clk or posedge rst_core) begin
    if (rst_core) core_base <= '0;
    else          core_base <= core_base + 1'b1;
  end

  always_ff @(posedge rx_clk or posedge rst_rx_async) begin
    if (rst_rx_async) rx_base <= '0;
    else              rx_base <= rx_base + 1'b1;
  end

  always_ff @(posedge tx_clk or posedge rst_tx_async) begin
    if (rst_tx_async) tx_base <= '0;
    else              tx_base <= tx_base + 1'b1;
  end

  function automatic logic [31:0] pattern(input logic [15:0] base, input int offset);
    logic [15:0] y;
    y = base + 16'(offset);
    return {~y, y};
  endfunction

  // Calibration store and statistics stubs
  logic        cal_wr_valid;
  logic [10:0] cal_wr_addr;
  logic [17:0] cal_wr_data;
  logic        cal_wr_done;
  logic        cal_wr_refused;
  logic        cal_commit_req;
  logic [15:0] cal_refused_count;
  logic        refuse_writes = 1'b0;
  int          cal_writes_seen = 0;
  int          commits_seen = 0;
  logic [10:0] last_cal_addr;
  logic [17:0] last_cal_data;
  logic [2:0]  cal_delay;
  logic [7:0]  st_rd_al;
  logic [31:0] st_rd_data;
  logic [31:0] st_stage;

  function automatic logic [31:0] stats_value(input logic [7:0] al);
    return {al, ~al, al ^ 8'h5A, 8'h3C};
  endfunction

  always_ff @(posedge core_clk or posedge rst_core) begin
    if (rst_core) begin
      cal_delay         <= '0;
      cal_wr_done       <= 1'b0;
      cal_wr_refused    <= 1'b0;
      cal_refused_count <= '0;
      st_stage          <= '0;
      st_rd_data        <= '0;
    end else begin
      cal_wr_done    <= 1'b0;
      cal_wr_refused <= 1'b0;
      if (cal_wr_valid) begin
        cal_delay     <= 3'd3;
        last_cal_addr <= cal_wr_addr;
        last_cal_data <= cal_wr_data;
        cal_writes_seen <= cal_writes_seen + 1;
      end else if (cal_delay != 0) begin
        cal_delay <= cal_delay - 1'b1;
        if (cal_delay == 3'd1) begin
          cal_wr_done    <= 1'b1;
          cal_wr_refused <= refuse_writes;
          if (refuse_writes) cal_refused_count <= cal_refused_count + 1'b1;
        end
      end
      if (cal_commit_req) commits_seen <= commits_seen + 1;
      st_stage   <= stats_value(st_rd_al);
      st_rd_data <= st_stage;
    end
  end

  // FRAME PULSE
  logic frame_pulse = 1'b0;
  logic frame_pulse_core;
  int   frame_pulses_seen = 0;

  always @(posedge core_clk) if (frame_pulse_core) frame_pulses_seen++;

  // DUT
  logic        spi_sck  = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        spi_miso_oe;
  logic        alarm_link;
  logic        alarm_deadline;
  logic        alarm_fault;
  logic        cfg_valid;
  logic [15:0] cfg_doppler_class;
  logic [71:0] cfg_rho;
  logic [233:0] cfg_g;
  logic [10:0] cfg_t_snr;
  logic [32:0] cfg_t_ds;
  logic [15:0] cfg_window_us;

  host_port dut (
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
    .spi_miso           (spi_miso),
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
    .st_rd_data         (st_rd_data),
    .link_up            (link_up),
    .cal_commit_pending (commit_pending),
    .cal_active         (cal_active),
    .ingest_valid       (ingest_valid),
    .ingest_num         (ingest_num),
    .readout_num        (readout_num),
    .core_cnt_opened    (pattern(core_base, 0)),
    .core_cnt_committed (pattern(core_base, 1000)),
    .core_cnt_old       (pattern(core_base, 2000)),
    .core_cnt_duplicate (pattern(core_base, 3000)),
    .core_cnt_stale     (pattern(core_base, 4000)),
    .core_cnt_lost      (pattern(core_base, 5000)),
    .core_cnt_deadline  (core_deadline),
    .cal_refused_count  (cal_refused_count),
    .ob_overrun         (ob_overrun),
    .st_start           (st_start),
    .st_al              (st_al),
    .sel_valid          (sel_valid),
    .sel_p              (sel_p),
    .sel_e1             (sel_e1),
    .sel_e2             (sel_e2),
    .rx_locked          (rx_locked),
    .rx_cnt_good        (pattern(rx_base, 0)),
    .rx_cnt_crc_err     (rx_crc_err),
    .rx_cnt_frame_err   (rx_frame_err),
    .rx_cnt_drop        (rx_drop),
    .rx_cnt_relock      (rx_relock),
    .tx_cnt_sent        (pattern(tx_base, 0))
  );

  // COUNTER HISTORY
  // A sample every 100 ns gives the lower bound for a snapshot that may be
  // up to 1 us old.
  logic [15:0] core_history[0:15];
  logic [15:0] rx_history[0:15];
  logic [15:0] tx_history[0:15];

  initial begin
    for (int i = 0; i < 16; i++) begin
      core_history[i] = '0;
      rx_history[i]   = '0;
      tx_history[i]   = '0;
    end
    forever begin
      #100;
      for (int i = 15; i > 0; i--) begin
        core_history[i] = core_history[i-1];
        rx_history[i]   = rx_history[i-1];
        tx_history[i]   = tx_history[i-1];
      end
      core_history[0] = core_base;
      rx_history[0]   = rx_base;
      tx_history[0]   = tx_base;
    end
  end

  // FIRST SNAPSHOT AFTER A RESET
  // Once a domain and the register side are both out of reset, with the
  // domain clock running, the domain's next snapshot and, for the core, the
  // configuration copy must follow within FIRST_BOUND.
  localparam real FIRST_BOUND = 500.0;
  localparam int  CORE = 0;
  localparam int  RX = 1;
  localparam int  TX = 2;
  localparam int  COPY = 3;

  logic [3:0] far_reset;
  logic [3:0] first_seen;
  realtime    released[4];
  realtime    worst_first[4];
  int         firsts[4];
  bit         waiting[4];
  bit         stopped_meanwhile = 1'b0;

  assign far_reset  = {dut.rst_core_local, dut.rst_tx, dut.rst_rx, dut.rst_core_local};
  assign first_seen = {cfg_valid, dut.u_tx_snap.fresh, dut.rx_fresh, dut.core_fresh};

  initial begin
    for (int d = 0; d < 4; d++) begin
      worst_first[d] = 0.0;
      firsts[d]      = 0;
      waiting[d]     = 1'b0;
    end
  end

  always @(negedge rx_run) stopped_meanwhile = 1'b1;

  always @(posedge reg_clk) begin
    for (int d = 0; d < 4; d++) begin
      if (far_reset[d] || dut.rst_reg_handshake) begin
        waiting[d]  = 1'b1;
        released[d] = -1.0;
        if (d == RX) stopped_meanwhile = !rx_run;
      end else if (waiting[d] && released[d] < 0.0) begin
        released[d] = $realtime;
      end else if (waiting[d] && first_seen[d]) begin
        waiting[d] = 1'b0;
        if (!(d == RX && stopped_meanwhile)) begin
          firsts[d]++;
          if ($realtime - released[d] > worst_first[d]) worst_first[d] = $realtime - released[d];
          check($realtime - released[d] <= FIRST_BOUND,
                $sformatf("first %s %0.1f ns after the reset", d == CORE ? "core snapshot" :
                          d == RX ? "receive snapshot" : d == TX ? "transmit snapshot" : "core copy",
                          $realtime - released[d]));
        end
      end
    end
  end

  // HANDSHAKE ANSWERS
  // Every answer of a far side belongs to a request of its own, so a word is
  // never delivered twice and never without a request. No request is raised
  // into a far side that the register side has had time to see in reset.
  handshake_watch watch_cfg (.reg_clk(reg_clk), .far_clk(core_clk), .far_rst(dut.rst_core_local), .req(dut.u_cfg_xfer.req),
                             .far_valid(dut.u_cfg_xfer.far_valid), .done(dut.u_cfg_xfer.done));
  handshake_watch watch_cmd (.reg_clk(reg_clk), .far_clk(core_clk), .far_rst(dut.rst_core_local), .req(dut.u_cmd_xfer.req),
                             .far_valid(dut.u_cmd_xfer.far_valid), .done(dut.u_cmd_xfer.done));
  handshake_watch watch_core (.reg_clk(reg_clk), .far_clk(core_clk), .far_rst(dut.rst_core_local),
                              .req(dut.u_core_snap.u_handshake.req),
                              .far_valid(dut.u_core_snap.u_handshake.far_valid), .done(dut.u_core_snap.u_handshake.done));
  handshake_watch watch_rx (.reg_clk(reg_clk), .far_clk(rx_clk), .far_rst(dut.rst_rx), .req(dut.u_rx_snap.u_handshake.req),
                            .far_valid(dut.u_rx_snap.u_handshake.far_valid), .done(dut.u_rx_snap.u_handshake.done));
  handshake_watch watch_tx (.reg_clk(reg_clk), .far_clk(tx_clk), .far_rst(dut.rst_tx), .req(dut.u_tx_snap.u_handshake.req),
                            .far_valid(dut.u_tx_snap.u_handshake.far_valid), .done(dut.u_tx_snap.u_handshake.done));

  // SPI MASTER
  real sck_high  = 100.0;
  real sck_low   = 100.0;
  real cs_lead   = 100.0;
  real cs_lag    = 100.0;
  real cs_gap    = 200.0;
  bit  miso_timing_ok = 1'b1;

  // Live counter values when the command ends, for the snapshot bounds
  logic [15:0] core_at_command;
  logic [15:0] rx_at_command;
  logic [15:0] tx_at_command;
  logic [15:0] core_lower;
  logic [15:0] rx_lower;
  logic [15:0] tx_lower;

  task automatic spi_frame(input bit write, input logic [14:0] addr, input logic [31:0] data,
                           output logic [31:0] read_data, input int bits = 56);
    logic [55:0] out;
    logic        sampled;
    logic        settled;
    out       = {write, addr, 8'h00, data};
    read_data = '0;
    settled   = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = out[55];
    #(cs_lead);
    for (int i = 0; i < bits; i++) begin
      spi_sck = 1'b1;
      sampled = spi_miso;
      // The port sees this edge up to three reg_clk cycles late through its
      // synchronizer, so the newest value a read may return is taken then.
      if (i == 15) begin
        core_lower = core_history[11];
        rx_lower   = rx_history[11];
        tx_lower   = tx_history[11];
        fork
          begin
            #60;
            core_at_command = core_base;
            rx_at_command   = rx_base;
            tx_at_command   = tx_base;
          end
        join_none
      end
      if (i >= 24 && i < 56) read_data[55-i] = sampled;

      // MISO must hold for 35 ns after a rise and settle within 81 ns.
      if (i > 0 && settled !== sampled) miso_timing_ok = 1'b0;
      #35;
      if (spi_miso !== sampled) miso_timing_ok = 1'b0;
      if (sck_high >= 81.0) begin
        #46;
        settled = spi_miso;
        #(sck_high - 81.0);
        spi_sck = 1'b0;
        if (i + 1 < 56) spi_mosi = out[55-i-1];
        #(sck_low);
      end else begin
        #(sck_high - 35.0);
        spi_sck = 1'b0;
        if (i + 1 < 56) spi_mosi = out[55-i-1];
        #(81.0 - sck_high);
        settled = spi_miso;
        #(sck_low - (81.0 - sck_high));
      end
    end
    #(cs_lag - sck_low > 0.0 ? cs_lag - sck_low : 0.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(cs_gap);
  endtask

  task automatic spi_write(input logic [14:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(1'b1, addr, data, unused);
  endtask

  task automatic spi_read(input logic [14:0] addr, output logic [31:0] data);
    spi_frame(1'b0, addr, 32'd0, data);
  endtask

  task automatic expect_read(input logic [14:0] addr, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    spi_read(addr, data);
    check((data & mask) === (expected & mask),
          $sformatf("read 0x%04h = 0x%08h, expected 0x%08h under 0x%08h", addr, data, expected, mask));
  endtask

  // COUNTER CHECKS
  function automatic bit in_window(input logic [15:0] value, input logic [15:0] lower,
                                   input logic [15:0] upper);
    return (16'(value - lower) <= 16'(upper - lower));
  endfunction

  task automatic check_counter(input logic [14:0] addr, input int offset, input int domain,
                               input bit frozen = 1'b0);
    logic [31:0] data;
    logic [15:0] y;
    logic [15:0] lower;
    logic [15:0] upper;
    spi_read(addr, data);
    check(data[31:16] === ~data[15:0], $sformatf("counter 0x%04h torn: 0x%08h", addr, data));
    y = data[15:0] - 16'(offset);
    case (domain)
      0:       begin lower = core_lower; upper = core_at_command; end
      1:       begin lower = rx_lower;   upper = rx_at_command;   end
      default: begin lower = tx_lower;   upper = tx_at_command;   end
    endcase
    if (!frozen)
      check(in_window(y, lower, upper),
            $sformatf("counter 0x%04h = %0d outside %0d to %0d", addr, y, lower, upper));
  endtask

  // CONFIGURATION IMAGE
  logic [15:0] exp_doppler;
  logic [15:0] exp_window;
  logic [10:0] exp_t_snr;
  logic [32:0] exp_t_ds;
  logic [71:0] exp_rho;
  logic [233:0] exp_g;

  task automatic expect_defaults();
    exp_doppler = DOPPLER_CLASS_RESET;
    exp_window  = INGEST_WINDOW_US_RESET;
    exp_t_snr   = T_SNR_RESET;
    exp_t_ds    = {T_DS2_RESET, T_DS1_RESET, T_DS0_RESET};
    exp_rho     = {RHO_RESET_3, RHO_RESET_2, RHO_RESET_1, RHO_RESET_0};
    exp_g       = {G_RESET_2_3, G_RESET_2_2, G_RESET_2_1, G_RESET_1_3, G_RESET_1_2, G_RESET_1_1,
                   G_RESET_0_3, G_RESET_0_2, G_RESET_0_1, G_RESET_3, G_RESET_2, G_RESET_1, G_RESET_0};
  endtask

  task automatic check_core_copy(input string when);
    check(cfg_valid === 1'b1, {"cfg_valid low ", when});
    check(cfg_doppler_class === exp_doppler && cfg_window_us === exp_window &&
          cfg_t_snr === exp_t_snr && cfg_t_ds === exp_t_ds &&
          cfg_rho === exp_rho && cfg_g === exp_g,
          $sformatf("core copy differs %s: class %h window %0d snr %h ds %h rho %h g %h", when,
                    cfg_doppler_class, cfg_window_us, cfg_t_snr, cfg_t_ds, cfg_rho, cfg_g));
  endtask

  // The core copy must only ever move as a whole: every change is checked
  // against the images that the host has written.
  localparam int IMAGE_WIDTH = 16 + 16 + 11 + 33 + 72 + 234;

  logic [IMAGE_WIDTH-1:0] images[$];
  logic [IMAGE_WIDTH-1:0] core_image;
  logic [IMAGE_WIDTH-1:0] last_core_image;
  int                     torn_config = 0;

  function automatic logic [IMAGE_WIDTH-1:0] pack_image(input logic [15:0] doppler,
                                                        input logic [15:0] window,
                                                        input logic [10:0] t_snr,
                                                        input logic [32:0] t_ds,
                                                        input logic [71:0] rho,
                                                        input logic [233:0] g);
    return {g, rho, t_ds, t_snr, window, doppler};
  endfunction

  assign core_image = pack_image(cfg_doppler_class, cfg_window_us, cfg_t_snr, cfg_t_ds, cfg_rho, cfg_g);

  always @(posedge core_clk) begin
    if (!rst_core && cfg_valid && core_image !== last_core_image) begin
      bit found;
      found = 1'b0;
      foreach (images[i]) if (images[i] === core_image) found = 1'b1;
      if (!found) begin
        torn_config++;
        if (torn_config <= 5)
          $display("unknown core copy at %0.1f ns: %h, last image %h", $realtime, core_image, images[$]);
      end
    end
    last_core_image <= core_image;
  end

  task automatic note_image();
    images.push_back(pack_image(exp_doppler, exp_window, exp_t_snr, exp_t_ds, exp_rho, exp_g));
  endtask

  // G_d_k is at ADDR_G_BIN + 4d + k for d = 0 to 2 and k = 1 to 3.
  function automatic bit is_bin_gain(input logic [14:0] addr);
    return addr[14:4] == ADDR_G_BIN[14:4] && addr[1:0] != 2'd0 && addr[3:2] != 2'd3;
  endfunction

  function automatic bit window_in_range(input logic [31:0] data);
    return data[15:0] >= INGEST_WINDOW_US_MIN && data[15:0] <= INGEST_WINDOW_US_MAX;
  endfunction

  int exp_cfg_refused = 0;

  task automatic write_config(input logic [14:0] addr, input logic [31:0] data);
    case (addr)
      ADDR_DOPPLER_CLASS: exp_doppler = data[15:0];
      ADDR_INGEST_WINDOW:
        if (window_in_range(data)) exp_window = data[15:0];
        else                       exp_cfg_refused++;
      ADDR_T_SNR:         exp_t_snr   = data[10:0];
      ADDR_T_DS0:         exp_t_ds[10:0]  = data[10:0];
      ADDR_T_DS0 + 15'd1: exp_t_ds[21:11] = data[10:0];
      ADDR_T_WIDE:        exp_t_ds[32:22] = data[10:0];
      default: begin
        if (addr >= ADDR_RHO_0 && addr < ADDR_RHO_0 + 15'd4)
          exp_rho[18*(addr-ADDR_RHO_0) +: 18] = {1'b0, data[16:0]};
        else if (addr >= ADDR_G_0 && addr < ADDR_G_0 + 15'd4)
          exp_g[18*(addr-ADDR_G_0) +: 18] = {1'b0, data[16:0]};
        else if (is_bin_gain(addr))
          exp_g[18 * (3*int'(addr[3:2]) + 3 + int'(addr[1:0])) +: 18] = {1'b0, data[16:0]};
      end
    endcase
    note_image();
    spi_write(addr, data);
  endtask

  // REGISTER TABLE
  typedef enum {RO, RW, W1C, WO, RANGE} access_t;

  typedef struct {
    logic [14:0] addr;
    logic [31:0] reset;
    logic [31:0] mask;      // writable bits, or bits compared for RO
    access_t     access;
  } reg_entry_t;

  reg_entry_t regs[$];

  task automatic build_table();
    regs.push_back('{ADDR_ID,            ID_VALUE,                         32'hFFFF_FFFF, RO});
    regs.push_back('{ADDR_VERSION,       VERSION_VALUE,                    32'hFFFF_FFFF, RO});
    regs.push_back('{ADDR_ALARM_MASK,    32'h0,                            32'h7,         RW});
    regs.push_back('{ADDR_SOUNDING,      {16'h1233, 16'h1234},             32'hFFFF_FFFF, RO});
    regs.push_back('{ADDR_DOPPLER_CLASS, 32'(DOPPLER_CLASS_RESET),         32'hFFFF,      RW});
    regs.push_back('{ADDR_INGEST_WINDOW, 32'(INGEST_WINDOW_US_RESET),      32'hFFFF,      RANGE});
    regs.push_back('{ADDR_T_SNR,         32'(T_SNR_RESET & 11'h7FF),       32'h7FF,       RW});
    regs.push_back('{ADDR_T_DS0,         32'(T_DS0_RESET & 11'h7FF),       32'h7FF,       RW});
    regs.push_back('{ADDR_T_DS0 + 15'd1, 32'(T_DS1_RESET & 11'h7FF),       32'h7FF,       RW});
    regs.push_back('{ADDR_T_WIDE,        32'(T_DS2_RESET & 11'h7FF),       32'h7FF,       RW});
    regs.push_back('{ADDR_RHO_0,         32'(RHO_RESET_0),                 32'h1FFFF,     RW});
    regs.push_back('{ADDR_RHO_0 + 15'd1, 32'(RHO_RESET_1),                 32'h1FFFF,     RW});
    regs.push_back('{ADDR_RHO_0 + 15'd2, 32'(RHO_RESET_2),                 32'h1FFFF,     RW});
    regs.push_back('{ADDR_RHO_0 + 15'd3, 32'(RHO_RESET_3),                 32'h1FFFF,     RW});
    regs.push_back('{ADDR_G_0,           32'(G_RESET_0),                   32'h1FFFF,     RW});
    regs.push_back('{ADDR_G_0 + 15'd1,   32'(G_RESET_1),                   32'h1FFFF,     RW});
    regs.push_back('{ADDR_G_0 + 15'd2,   32'(G_RESET_2),                   32'h1FFFF,     RW});
    regs.push_back('{ADDR_G_0 + 15'd3,   32'(G_RESET_3),                   32'h1FFFF,     RW});
    regs.push_back('{ADDR_G_BIN + 15'h1, 32'(G_RESET_0_1),                 32'h1FFFF,     RW});
    regs.push_back('{ADDR_G_BIN + 15'h2, 32'(G_RESET_0_2),                 32'h1FFFF,     RW});
    regs.push_back('{ADDR_G_BIN + 15'h3, 32'(G_RESET_0_3),                 32'h1FFFF,     RW});
    regs.push_back('{ADDR_G_BIN + 15'h5, 32'(G_RESET_1_1),                 32'h1FFFF,     RW});
    regs.push_back('{ADDR_G_BIN + 15'h6, 32'(G_RESET_1_2),                 32'h1FFFF,     RW});
    regs.push_back('{ADDR_G_BIN + 15'h7, 32'(G_RESET_1_3),                 32'h1FFFF,     RW});
    regs.push_back('{ADDR_G_BIN + 15'h9, 32'(G_RESET_2_1),                 32'h1FFFF,     RW});
    regs.push_back('{ADDR_G_BIN + 15'hA, 32'(G_RESET_2_2),                 32'h1FFFF,     RW});
    regs.push_back('{ADDR_G_BIN + 15'hB, 32'(G_RESET_2_3),                 32'h1FFFF,     RW});
    regs.push_back('{ADDR_RX_CRC_ERR,    32'h0,                            32'hFFFF_FFFF, RO});
    regs.push_back('{ADDR_RX_FRAME_ERR,  32'h0,                            32'hFFFF_FFFF, RO});
    regs.push_back('{ADDR_RX_DROP,       32'h0,                            32'hFFFF_FFFF, RO});
    regs.push_back('{ADDR_RX_RELOCK,     32'h0,                            32'hFFFF_FFFF, RO});
    regs.push_back('{ADDR_CORE_DEADLINE, 32'h0,                            32'hFFFF_FFFF, RO});
    regs.push_back('{ADDR_CAL_REFUSED,   32'h0,                            32'hFFFF_FFFF, RO});
    regs.push_back('{ADDR_CAL_I,         32'h0,                            32'h0,         WO});
    regs.push_back('{ADDR_CAL_Q + 15'h3FF, 32'h0,                          32'h0,         WO});
    regs.push_back('{15'h0007,           32'h0,                            32'h0,         RO});
    regs.push_back('{ADDR_G_BIN,         32'h0,                            32'h0,         RO});
    regs.push_back('{ADDR_G_BIN + 15'hC, 32'h0,                            32'h0,         RO});
    regs.push_back('{15'h0100,           32'h0,                            32'h0,         RO});
    regs.push_back('{15'h7FFF,           32'h0,                            32'h0,         RO});
  endtask

  // RESET SEQUENCES
  task automatic board_reset();
    reset_n = 1'b0;
    #1000;
    reset_n = 1'b1;
    #3000;
  endtask

  task automatic wait_reg_cycles(input int n);
    repeat (n) @(posedge reg_clk);
  endtask

  // TEST PHASES
  task automatic test_reset_values(input string rate);
    logic [31:0] data;
    foreach (regs[i]) begin
      if (regs[i].access == WO) expect_read(regs[i].addr, 32'h0);
      else                      expect_read(regs[i].addr, regs[i].reset);
    end
    expect_read(ADDR_CTRL, 32'h0);
    expect_read(ADDR_ALARM, 32'h0);
    expect_read(ADDR_STATUS, 32'h0000_0013);
    expect_read(ADDR_CFG_REFUSED, 32'h0);
    exp_cfg_refused = 0;
    check_counter(ADDR_CORE_OPENED, 0, 0);
    check_counter(ADDR_CORE_COMMITTED, 1000, 0);
    check_counter(ADDR_CORE_OLD, 2000, 0);
    check_counter(ADDR_CORE_DUPLICATE, 3000, 0);
    check_counter(ADDR_CORE_STALE, 4000, 0);
    check_counter(ADDR_CORE_LOST, 5000, 0);
    check_counter(ADDR_RX_GOOD, 0, 1);
    check_counter(ADDR_TX_SENT, 0, 2);
    for (int al = 0; al < 256; al += 85) expect_read(ADDR_AL_STATS + 15'(al), stats_value(8'(al)));
    spi_read(ADDR_AL_STATS + 15'd255, data);
    check(data === stats_value(8'd255), {"statistics read of AL 255 at ", rate});
  endtask

  task automatic test_access(input string rate);
    logic [31:0] value;
    foreach (regs[i]) begin
      case (regs[i].access)
        RW: begin
          write_config(regs[i].addr, 32'hFFFF_FFFF);
          expect_read(regs[i].addr, regs[i].mask);
          write_config(regs[i].addr, 32'h0);
          expect_read(regs[i].addr, 32'h0);
          value = $urandom;
          write_config(regs[i].addr, value);
          expect_read(regs[i].addr, value & regs[i].mask);
          write_config(regs[i].addr, regs[i].reset);
        end
        RO: begin
          spi_write(regs[i].addr, 32'hFFFF_FFFF);
          expect_read(regs[i].addr, regs[i].reset);
        end
        WO: begin
          spi_write(regs[i].addr, 32'h0001_0000);
          expect_read(regs[i].addr, 32'h0);
        end
        RANGE: test_window_range(regs[i].reset);
        default: ;
      endcase
    end
    spi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, 32'h0000_0013);
    spi_write(ADDR_CORE_OPENED, 32'h0);
    check_counter(ADDR_CORE_OPENED, 0, 0);
    spi_write(ADDR_AL_STATS + 15'd7, 32'h0);
    expect_read(ADDR_AL_STATS + 15'd7, stats_value(8'd7));

    // CTRL hold bits and self-clearing bits
    spi_write(ADDR_CTRL, 32'h0000_0005);
    expect_read(ADDR_CTRL, 32'h0000_0005);
    expect_read(ADDR_STATUS, 32'h0000_0500, 32'h0000_0700);
    spi_write(ADDR_CTRL, 32'h0000_0000);
    expect_read(ADDR_CTRL, 32'h0);
    #6000;
    expect_read(ADDR_STATUS, 32'h0000_0013, 32'hFFFF_FFFF);
  endtask

  // Both ends are taken with bits 31:16 ignored, and every value outside
  // the range is refused, counted and raises the fault alarm.
  task automatic test_window_range(input logic [31:0] reset_value);
    logic [31:0] outside[4];
    outside = '{32'(INGEST_WINDOW_US_MIN) - 1, 32'(INGEST_WINDOW_US_MAX) + 1, 32'h0, 32'h0001_FFFF};
    write_config(ADDR_INGEST_WINDOW, 32'hFFFF_0000 | 32'(INGEST_WINDOW_US_MIN));
    expect_read(ADDR_INGEST_WINDOW, 32'(INGEST_WINDOW_US_MIN));
    expect_read(ADDR_ALARM, 32'h0, 32'h4);
    write_config(ADDR_INGEST_WINDOW, 32'(INGEST_WINDOW_US_MAX));
    expect_read(ADDR_INGEST_WINDOW, 32'(INGEST_WINDOW_US_MAX));
    expect_read(ADDR_CFG_REFUSED, 32'(exp_cfg_refused));
    foreach (outside[i]) begin
      write_config(ADDR_INGEST_WINDOW, outside[i]);
      expect_read(ADDR_INGEST_WINDOW, 32'(INGEST_WINDOW_US_MAX));
      expect_read(ADDR_CFG_REFUSED, 32'(exp_cfg_refused));
    end
    check(exp_cfg_refused == 4, $sformatf("%0d window writes refused, 4 expected", exp_cfg_refused));
    expect_read(ADDR_ALARM, 32'h4, 32'h4);
    check(alarm_fault === 1'b1, "alarm_fault pin after a refused window");
    spi_write(ADDR_ALARM, 32'h4);
    expect_read(ADDR_ALARM, 32'h0, 32'h4);
    #2000;
    check_core_copy("after refused window writes");
    write_config(ADDR_INGEST_WINDOW, reset_value);
  endtask

  task automatic test_config(input string rate);
    write_config(ADDR_DOPPLER_CLASS, 32'h0000_1B6C);
    write_config(ADDR_T_DS0 + 15'd1, 32'hFFFF_FC0F);
    write_config(ADDR_RHO_0 + 15'd2, 32'h0003_FFFF);
    write_config(ADDR_G_0, 32'h0001_2345);
    write_config(ADDR_G_BIN + 15'h6, 32'h0003_4567);
    #2000;
    check_core_copy({"after single writes at ", rate});

    // A burst of changes, then one more after the core copy settles
    for (int i = 0; i < 6; i++) write_config(ADDR_INGEST_WINDOW, 32'(INGEST_WINDOW_US_MIN) + 32'(i));
    write_config(ADDR_T_SNR, 32'h0000_0400);
    #2000;
    check_core_copy({"after a burst at ", rate});
    expect_read(ADDR_RHO_0 + 15'd2, 32'h0001_FFFF);
    expect_read(ADDR_T_DS0 + 15'd1, 32'h0000_040F);
  endtask

  task automatic test_calibration(input string rate);
    int writes;
    int commits;
    writes = cal_writes_seen;
    spi_write(ADDR_CAL_I + 15'd37, 32'hFFF2_0001);
    #1000;
    check(cal_writes_seen == writes + 1 && last_cal_addr == 11'd37 && last_cal_data == 18'h20001,
          $sformatf("calibration I write at %s: addr %0d data %h", rate, last_cal_addr, last_cal_data));
    spi_write(ADDR_CAL_Q + 15'd1023, 32'h0001_FFFF);
    #1000;
    check(cal_writes_seen == writes + 2 && last_cal_addr == 11'h7FF && last_cal_data == 18'h1FFFF,
          {"calibration Q write at ", rate});
    expect_read(ADDR_ALARM, 32'h0);

    // Refused by the calibration store
    refuse_writes = 1'b1;
    spi_write(ADDR_CAL_I + 15'd5, 32'h0000_0100);
    #1000;
    refuse_writes = 1'b0;
    expect_read(ADDR_ALARM, 32'h4);
    check(alarm_fault === 1'b1, {"alarm_fault pin after a refused write at ", rate});
    expect_read(ADDR_CAL_REFUSED, 32'(cal_refused_count));
    check(cal_refused_count != 0, "refused count did not move");
    spi_write(ADDR_ALARM_MASK, 32'h4);
    wait_reg_cycles(3);
    check(alarm_fault === 1'b0, "alarm_fault pin not masked");
    spi_write(ADDR_ALARM_MASK, 32'h0);
    spi_write(ADDR_ALARM, 32'h4);
    expect_read(ADDR_ALARM, 32'h0);
    wait_reg_cycles(3);
    check(alarm_fault === 1'b0, "alarm_fault pin after clear");

    // Commit request
    commits = commits_seen;
    spi_write(ADDR_CTRL, 32'h0000_0100);
    #1000;
    check(commits_seen == commits + 1, {"commit request at ", rate});
    expect_read(ADDR_CTRL, 32'h0);
    expect_read(ADDR_ALARM, 32'h0);
  endtask

  task automatic test_alarms();
    // Deadline counter advance
    core_deadline = core_deadline + 1;
    #3000;
    expect_read(ADDR_ALARM, 32'h2);
    check(alarm_deadline === 1'b1, "alarm_deadline pin");
    spi_write(ADDR_ALARM, 32'h2);
    expect_read(ADDR_ALARM, 32'h0);
    expect_read(ADDR_CORE_DEADLINE, core_deadline);

    // Link down is sticky and sets again while the cause persists
    link_up = 1'b0;
    #3000;
    expect_read(ADDR_ALARM, 32'h1);
    spi_write(ADDR_ALARM, 32'h1);
    expect_read(ADDR_ALARM, 32'h1);
    check(alarm_link === 1'b1, "alarm_link pin");
    link_up = 1'b1;
    #3000;
    spi_write(ADDR_ALARM, 32'h1);
    expect_read(ADDR_ALARM, 32'h0);
    check(alarm_link === 1'b0, "alarm_link pin after clear");

    // Receive error counters
    rx_relock = rx_relock + 1;
    #3000;
    expect_read(ADDR_ALARM, 32'h1);
    spi_write(ADDR_ALARM, 32'h1);
    rx_drop = rx_drop + 3;
    #3000;
    expect_read(ADDR_ALARM, 32'h4);
    spi_write(ADDR_ALARM, 32'h7);
    expect_read(ADDR_ALARM, 32'h0);
    expect_read(ADDR_RX_DROP, rx_drop);
  endtask

  task automatic expect_lane(input int lane, input logic [7:0] al);
    logic [14:0] base;
    logic [39:0] p;
    logic [43:0] e1;
    logic [43:0] e2;
    base = ADDR_LANE + 15'(8 * lane);
    p  = lane_p_value(al);
    e1 = lane_e_value(al, 4'h1);
    e2 = lane_e_value(al, 4'h2);
    expect_read(base + 15'(LANE_BLOCK), {1'b1, 23'd0, al});
    expect_read(base + 15'(LANE_P_LOW), p[31:0]);
    expect_read(base + 15'(LANE_P_HIGH), {24'd0, p[39:32]});
    expect_read(base + 15'(LANE_E1_LOW), e1[31:0]);
    expect_read(base + 15'(LANE_E1_HIGH), {20'd0, e1[43:32]});
    expect_read(base + 15'(LANE_E2_LOW), e2[31:0]);
    expect_read(base + 15'(LANE_E2_HIGH), {20'd0, e2[43:32]});
  endtask

  task automatic test_lanes();
    // Nothing measured after the core reset
    for (int word = 0; word < 8; word++) begin
      expect_read(ADDR_LANE + 15'(word), 32'h0);
      expect_read(ADDR_LANE + 15'(8 + word), 32'h0);
    end

    // The next block starts before the sums of the one before come out
    lane_block(0, 8'd10, 60);
    repeat (40) @(posedge core_clk);
    lane_block(0, 8'd12, 40);
    lane_block(1, 8'd11, 20);
    #6000;
    expect_lane(0, 8'd12);
    expect_lane(1, 8'd11);

    // A later block does not move the words already taken by LANE0_BLOCK
    expect_read(ADDR_LANE + 15'(LANE_BLOCK), {1'b1, 23'd0, 8'd12});
    lane_block(0, 8'd14, 40);
    #3000;
    expect_read(ADDR_LANE + 15'(LANE_P_LOW), lane_p_value(8'd12) & 32'hFFFF_FFFF);
    expect_lane(0, 8'd14);
    expect_read(ADDR_LANE + 15'd7, 32'h0);

    // A block starts in the cycle in which the one before is measured
    lane_block(1, 8'd21, 20);
    repeat (19) @(posedge core_clk);
    lane_block(1, 8'd23, 20);
    #3000;
    expect_lane(1, 8'd23);

    // Output buffer overrun
    expect_read(ADDR_STATUS, 32'h0, 32'h20);
    ob_overrun = 1'b1;
    #3000;
    expect_read(ADDR_STATUS, 32'h20, 32'h20);
    expect_read(ADDR_ALARM, 32'h4, 32'h4);
    check(alarm_fault === 1'b1, "alarm_fault pin after an overrun");
    spi_write(ADDR_ALARM, 32'h4);
    expect_read(ADDR_ALARM, 32'h4, 32'h4);
    ob_overrun = 1'b0;
    #3000;
    spi_write(ADDR_ALARM, 32'h4);
    expect_read(ADDR_ALARM, 32'h0, 32'h4);
    expect_read(ADDR_STATUS, 32'h0, 32'h20);
  endtask

  task automatic test_rx_stopped();
    logic [15:0] frozen;
    logic [31:0] data;
    #2000;
    expect_read(ADDR_STATUS, 32'h0, 32'h0000_7000);
    rx_run = 1'b0;
    frozen = rx_base;
    #500;
    // Not yet old, last snapshot at most 1 us behind the stop
    spi_read(ADDR_RX_GOOD, data);
    check(data[31:16] === ~data[15:0] && in_window(data[15:0], 16'(frozen - 16'd200), frozen),
          $sformatf("receive counter just after the stop: 0x%08h, frozen at %0d", data, frozen));
    #6000;
    expect_read(ADDR_STATUS, 32'h0000_1000, 32'h0000_7000);
    spi_read(ADDR_RX_GOOD, data);
    check(data[31:16] === ~data[15:0] && in_window(data[15:0], 16'(frozen - 16'd200), frozen),
          $sformatf("receive counter while stopped: 0x%08h, frozen at %0d", data, frozen));
    expect_read(ADDR_ID, ID_VALUE);
    check_counter(ADDR_CORE_OPENED, 0, 0);
    check_counter(ADDR_TX_SENT, 0, 2);

    // Reset while stopped still shows the old snapshot
    spi_write(ADDR_CTRL, 32'h1);
    expect_read(ADDR_STATUS, 32'h0000_1100, 32'h0000_7100);
    spi_write(ADDR_CTRL, 32'h0);

    rx_run = 1'b1;
    #3000;
    expect_read(ADDR_STATUS, 32'h0, 32'h0000_7100);
    check_counter(ADDR_RX_GOOD, 0, 1);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int writes;
    int commits;

    spi_write(ADDR_CTRL, 32'h2);
    #1000;
    check(cfg_valid === 1'b0, "cfg_valid during core reset");
    expect_read(ADDR_STATUS, 32'h0000_0200, 32'h0000_0700);

    // Refused while the core is in reset
    writes = cal_writes_seen;
    spi_write(ADDR_CAL_I, 32'h1);
    check(alarm_fault === 1'b1, "port refusal not on the fault pin 0.4 us after the last SCK rise");
    expect_read(ADDR_ALARM, 32'h4, 32'h4);
    check(cal_writes_seen == writes, "calibration write reached a core in reset");
    spi_write(ADDR_ALARM, 32'h4);
    expect_read(ADDR_AL_STATS + 15'd9, 32'h0);
    commits = commits_seen;
    spi_write(ADDR_CTRL, 32'h0000_0102);
    expect_read(ADDR_ALARM, 32'h4, 32'h4);
    spi_write(ADDR_ALARM, 32'h4);

    // A configuration write waits for the core
    write_config(ADDR_DOPPLER_CLASS, 32'h0000_A5A5);
    #6000;
    expect_read(ADDR_STATUS, 32'h0000_2200, 32'h0000_2700);
    spi_write(ADDR_CTRL, 32'h0);
    #2000;
    check_core_copy("after a core reset");
    check(commits_seen == commits, "commit reached a core in reset");
    expect_read(ADDR_STATUS, 32'h0000_0013, 32'hFFFF_FFFF);
    check_counter(ADDR_CORE_OPENED, 0, 0);
    spi_read(ADDR_AL_STATS + 15'd9, data);
    check(data === stats_value(8'd9), "statistics read after a core reset");

    // Commit and core reset in one write
    spi_write(ADDR_CTRL, 32'h0000_0102);
    expect_read(ADDR_ALARM, 32'h4, 32'h4);
    spi_write(ADDR_CTRL, 32'h0);
    spi_write(ADDR_ALARM, 32'h7);
    #2000;
    check(commits_seen == commits, "commit sent together with a core reset");
  endtask

  task automatic test_frame_pulse();
    int seen;
    seen = frame_pulses_seen;
    repeat (5) begin
      frame_pulse = 1'b1;
      #20;
      frame_pulse = 1'b0;
      #300;
    end
    #100;
    check(frame_pulses_seen == seen + 5, $sformatf("frame pulses: %0d", frame_pulses_seen - seen));

    // Rising edge in the first core cycle after a core reset, which ends when
    // the port's own copy of the reset falls
    spi_write(ADDR_CTRL, 32'h2);
    #500;
    seen = frame_pulses_seen;
    fork
      spi_write(ADDR_CTRL, 32'h0);
      begin
        @(negedge dut.rst_core_local);
        #1;
        frame_pulse = 1'b1;
        #20;
        frame_pulse = 1'b0;
      end
    join
    #200;
    check(frame_pulses_seen == seen + 1, "frame pulse right after a core reset");
    #2000;
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] unused;

    // Reset by CTRL.REG_RESET
    write_config(ADDR_DOPPLER_CLASS, 32'h0000_FFFF);
    spi_write(ADDR_ALARM_MASK, 32'h3);
    spi_write(ADDR_CTRL, 32'h0000_0009);
    #2000;
    expect_read(ADDR_CTRL, 32'h0);
    expect_read(ADDR_ALARM_MASK, 32'h0);
    expect_read(ADDR_DOPPLER_CLASS, 32'(DOPPLER_CLASS_RESET));
    expect_read(ADDR_STATUS, 32'h0000_0013);
    expect_defaults();
    note_image();
    #2000;
    check_core_copy("after CTRL.REG_RESET");

    // Reset in the middle of a write frame, the rest of the frame ignored
    write_config(ADDR_INGEST_WINDOW, 32'd555);
    fork
      spi_frame(1'b1, ADDR_DOPPLER_CLASS, 32'h0000_0F0F, unused);
      begin
        #(cs_lead + 30.0 * (sck_high + sck_low));
        force_reg = 1'b1;
        #200;
        force_reg = 1'b0;
      end
    join
    expect_defaults();
    note_image();
    expect_read(ADDR_DOPPLER_CLASS, 32'(DOPPLER_CLASS_RESET));
    expect_read(ADDR_INGEST_WINDOW, 32'(INGEST_WINDOW_US_RESET));
    #2000;
    check_core_copy("after a reset in mid-frame");

    // Reset in the middle of a read frame
    fork
      spi_frame(1'b0, ADDR_ID, 32'h0, data);
      begin
        #(cs_lead + 10.0 * (sck_high + sck_low));
        force_reg = 1'b1;
        #100;
        force_reg = 1'b0;
      end
    join
    check(data === 32'h0, $sformatf("read frame cut by a reset returned 0x%08h", data));

    // An access in the first cycle after the reset ends, at the fall of the
    // port's own copy of the reset
    force_reg = 1'b1;
    #300;
    force_reg = 1'b0;
    @(negedge dut.rst_reg_local);
    #1;
    spi_read(ADDR_ID, data);
    check(data === ID_VALUE, $sformatf("read right after a reset: 0x%08h", data));
    force_reg = 1'b1;
    #300;
    force_reg = 1'b0;
    @(negedge dut.rst_reg_local);
    #1;
    write_config(ADDR_T_SNR, 32'h0000_0123);
    expect_read(ADDR_T_SNR, 32'h0000_0123);
    #2000;
    check_core_copy("after a write right after a reset");

    // With the pilot clock stopped no receive snapshot follows the reset, so
    // the receive counters and RX_LOCKED read 0 until the clock returns
    rx_run = 1'b0;
    #500;
    force_reg = 1'b1;
    #300;
    force_reg = 1'b0;
    #1000;
    spi_read(ADDR_RX_GOOD, data);
    check(data === 32'h0, $sformatf("receive counter after a reset with rx_clk stopped: 0x%08h", data));
    expect_read(ADDR_STATUS, 32'h0, 32'h0000_0002);
    rx_run = 1'b1;
    #3000;
    expect_read(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002);
    check_counter(ADDR_RX_GOOD, 0, 1);
  endtask

  // RESETS AND THE FIRST SNAPSHOT
  // While relock_model is set, LINK_UP is 0 during a core reset and for
  // 0.64 us after it, the shortest relock sequence of the receiver.
  bit relock_model = 1'b0;

  initial forever begin
    @(posedge rst_core);
    if (relock_model) link_up = 1'b0;
  end

  initial forever begin
    @(negedge rst_core);
    if (relock_model) begin
      #640;
      if (!rst_core) link_up = 1'b1;
    end
  end

  task automatic test_reset_snapshots();
    // A receive reset that ends while the core is held
    relock_model = 1'b1;
    for (int i = 0; i < 6; i++) begin
      spi_write(ADDR_ALARM, 32'h7);
      expect_read(ADDR_ALARM, 32'h0);
      spi_write(ADDR_CTRL, 32'h2);
      #($urandom_range(3000));
      spi_write(ADDR_CTRL, 32'h3);
      #($urandom_range(3000));
      spi_write(ADDR_CTRL, 32'h2);
      #($urandom_range(3000));
      spi_write(ADDR_CTRL, 32'h0);
      #3000;
      expect_read(ADDR_ALARM, 32'h1, 32'h1);
      check(alarm_link === 1'b1, $sformatf("alarm_link pin after core reset %0d", i));
    end
    relock_model = 1'b0;
    spi_write(ADDR_ALARM, 32'h7);

    // Core resets shorter than the request time-out, which a request that is
    // up when the reset comes would outlast
    for (int i = 0; i < 16; i++) begin
      #($urandom_range(400, 100));
      force_core = 1'b1;
      #($urandom_range(1000, 100));
      force_core = 1'b0;
      #1500;
    end

    // Each domain alone
    for (int i = 0; i < 12; i++) begin
      spi_write(ADDR_CTRL, 32'(1 << (i % 3)));
      #($urandom_range(2000));
      spi_write(ADDR_CTRL, 32'h0);
      #($urandom_range(1000));
    end
    #3000;
    expect_read(ADDR_ALARM, 32'h0);
    expect_read(ADDR_STATUS, 32'h0000_0013, 32'hFFFF_FFFF);
  endtask

  task automatic test_short_frame();
    logic [31:0] unused;
    spi_frame(1'b1, ADDR_DOPPLER_CLASS, 32'h0000_1111, unused, 55);
    expect_read(ADDR_DOPPLER_CLASS, 32'(exp_doppler));
    spi_frame(1'b1, ADDR_DOPPLER_CLASS, 32'h0000_2222, unused, 40);
    expect_read(ADDR_DOPPLER_CLASS, 32'(exp_doppler));
  endtask

  task automatic run_pass(input string rate, input bit full = 1'b1);
    $display("pass at %s", rate);
    test_reset_values(rate);
    if (full) test_access(rate);
    test_config(rate);
    test_calibration(rate);
    test_short_frame();
  endtask

  // MAIN
  initial begin
    build_table();
    expect_defaults();
    note_image();
    board_reset();

    sck_high = 100.0;
    sck_low  = 100.0;
    run_pass("5 MHz");

    board_reset();
    expect_defaults();
    note_image();
    sck_high = 80.0;
    sck_low  = 120.0;
    run_pass("5 MHz, 40 percent high");

    board_reset();
    expect_defaults();
    note_image();
    sck_high = 430.0;
    sck_low  = 470.0;
    cs_lead  = 700.0;
    cs_gap   = 1500.0;
    run_pass("1.1 MHz", 1'b0);
    sck_high = 100.0;
    sck_low  = 100.0;
    cs_lead  = 100.0;
    cs_gap   = 200.0;

    $display("alarms");
    test_alarms();
    $display("lanes");
    test_lanes();
    $display("rx stopped");
    test_rx_stopped();
    $display("core reset");
    test_core_reset();
    $display("frame pulse");
    test_frame_pulse();
    $display("reg reset");
    test_reg_reset();
    $display("reset snapshots");
    test_reset_snapshots();

    $display("first core, receive and transmit snapshot and core copy after a reset: worst %0.1f, %0.1f, %0.1f, %0.1f ns over %0d, %0d, %0d, %0d resets",
             worst_first[CORE], worst_first[RX], worst_first[TX], worst_first[COPY],
             firsts[CORE], firsts[RX], firsts[TX], firsts[COPY]);
    check(firsts[CORE] >= 36 && firsts[RX] >= 8 && firsts[TX] >= 8 && firsts[COPY] >= 36,
          "too few resets with a measured first snapshot");
    $display("handshakes: requests, answers, taken: configuration %0d %0d %0d, commands %0d %0d %0d, core %0d %0d %0d, receive %0d %0d %0d, transmit %0d %0d %0d",
             watch_cfg.rises, watch_cfg.answers, watch_cfg.dones, watch_cmd.rises, watch_cmd.answers, watch_cmd.dones,
             watch_core.rises, watch_core.answers, watch_core.dones, watch_rx.rises, watch_rx.answers, watch_rx.dones,
             watch_tx.rises, watch_tx.answers, watch_tx.dones);
    check(watch_cfg.faults + watch_cmd.faults + watch_core.faults + watch_rx.faults + watch_tx.faults == 0,
          "a handshake answered without a request of its own");

    check(miso_timing_ok, "MISO changed inside 35 ns or later than 80 ns after an SCK rise");
    check(torn_config == 0, $sformatf("core copy showed %0d configurations that were never written", torn_config));

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "host_port testbench failed");
    $display("PASS");
    $finish;
  end

  initial begin
    #40ms;
    $fatal(1, "time-out");
  end

endmodule

// Counts the requests, far-side answers and taken answers of one handshake.
module handshake_watch (
  input logic reg_clk,
  input logic far_clk,
  input logic far_rst,
  input logic req,
  input logic far_valid,
  input logic done
);

  int rises = 0;
  int answers = 0;
  int dones = 0;
  int faults = 0;
  int in_reset = 0;             // reg_clk cycles of the far reset so far

  always @(posedge reg_clk) in_reset <= far_rst ? in_reset + 1 : 0;

  always @(posedge req) begin
    rises++;
    if (in_reset > 4) begin
      faults++;
      $display("FAIL at %0.1f ns: %m raised a request %0d cycles into a far reset", $realtime, in_reset);
    end
  end

  always @(posedge reg_clk) begin
    if (done) begin
      dones++;
      if (dones > answers) begin
        faults++;
        $display("FAIL at %0.1f ns: %m took an answer that the far side never gave", $realtime);
      end
    end
  end

  always @(posedge far_clk) begin
    if (far_valid) begin
      answers++;
      if (answers > rises) begin
        faults++;
        $display("FAIL at %0.1f ns: %m answered %0d times for %0d requests", $realtime, answers, rises);
      end
    end
  end

endmodule
