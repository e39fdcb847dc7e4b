// Four-state check that no host_port output is unknown after reset.
`timescale 1ns/1ps

module tb_host_port_x;
  import host_regs_pkg::*;

  // CLOCKS AND RESETS
  logic reg_clk  = 1'b0;
  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;
  logic tx_clk   = 1'b0;
  logic rst_reg  = 1'b1;
  logic rst_core = 1'b1;
  logic rst_rx_async = 1'b1;
  logic rst_tx_async = 1'b1;

  always #10    reg_clk  = ~reg_clk;
  always #4.9   core_clk = ~core_clk;
  always #3.3   rx_clk   = ~rx_clk;
  always #3.4   tx_clk   = ~tx_clk;

  // PINS AND STUBS
  logic        spi_sck  = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        frame_pulse = 1'b0;
  logic        cal_wr_done = 1'b0;
  logic        cal_wr_valid;
  logic [10:0] cal_wr_addr;
  logic [17:0] cal_wr_data;
  logic        cal_commit_req;
  logic [7:0]  st_rd_al;
  logic        spi_miso;
  logic        spi_miso_oe;
  logic        alarm_link;
  logic        alarm_deadline;
  logic        alarm_fault;
  logic        rst_rx_req;
  logic        rst_core_req;
  logic        rst_tx_req;
  logic        rst_reg_req;
  logic        cfg_valid;
  logic [15:0] cfg_doppler_class;
  logic [71:0] cfg_rho;
  logic [233:0] cfg_g;
  logic [10:0] cfg_t_snr;
  logic [32:0] cfg_t_ds;
  logic [15:0] cfg_window_us;
  logic        frame_pulse_core;

  always @(posedge core_clk) cal_wr_done <= cal_wr_valid;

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
    .cal_wr_refused     (1'b0),
    .cal_commit_req     (cal_commit_req),
    .st_rd_al           (st_rd_al),
    .st_rd_data         (32'h0000_0042),
    .link_up            (1'b1),
    .cal_commit_pending (1'b0),
    .cal_active         (1'b0),
    .ingest_valid       (1'b0),
    .ingest_num         (16'd0),
    .readout_num        (16'd0),
    .core_cnt_opened    (32'd1),
    .core_cnt_committed (32'd2),
    .core_cnt_old       (32'd3),
    .core_cnt_duplicate (32'd4),
    .core_cnt_stale     (32'd5),
    .core_cnt_lost      (32'd6),
    .core_cnt_deadline  (32'd0),
    .cal_refused_count  (16'd0),
    .ob_overrun         (1'b0),
    .st_start           (2'b00),
    .st_al              (16'd0),
    .sel_valid          (2'b00),
    .sel_p              (80'd0),
    .sel_e1             (88'd0),
    .sel_e2             (88'd0),
    .rx_locked          (1'b1),
    .rx_cnt_good        (32'd7),
    .rx_cnt_crc_err     (32'd0),
    .rx_cnt_frame_err   (32'd0),
    .rx_cnt_drop        (32'd0),
    .rx_cnt_relock      (32'd0),
    .tx_cnt_sent        (32'd8)
  );

  // UNKNOWN OUTPUTS
  wire [431:0] outputs = {spi_miso, spi_miso_oe, alarm_link, alarm_deadline, alarm_fault,
                          rst_rx_req, rst_core_req, rst_tx_req, rst_reg_req, cfg_valid,
                          cfg_doppler_class, cfg_rho, cfg_g, cfg_t_snr, cfg_t_ds,
                          cfg_window_us, frame_pulse_core, cal_wr_valid, cal_wr_addr,
                          cal_wr_data, cal_commit_req, st_rd_al};
  bit checking = 1'b0;
  int unknown  = 0;
  int errors   = 0;

  always @(posedge reg_clk or posedge core_clk) begin
    if (checking && ^outputs === 1'bx) begin
      unknown++;
      if (unknown <= 3) $display("unknown output at %0t: %b", $time, outputs);
    end
  end

  // SPI MASTER
  task automatic spi_frame(input bit write, input logic [14:0] addr, input logic [31:0] data,
                           output logic [31:0] read_data);
    logic [55:0] out;
    out = {write, addr, 8'h00, data};
    read_data = '0;
    spi_cs_n = 1'b0;
    #100;
    for (int i = 0; i < 56; i++) begin
      spi_mosi = out[55-i];
      #100;
      spi_sck = 1'b1;
      if (i >= 24) read_data[55-i] = spi_miso;
      #100;
      spi_sck = 1'b0;
    end
    #100;
    spi_cs_n = 1'b1;
    #200;
  endtask

  // MAIN
  initial begin
    logic [31:0] data;
    #1000;
    rst_rx_async = 1'b0;
    rst_tx_async = 1'b0;
    @(posedge core_clk) rst_core = 1'b0;
    @(posedge reg_clk)  rst_reg  = 1'b0;
    checking = 1'b1;

    spi_frame(1'b0, ADDR_ID, 32'h0, data);
    if (data !== ID_VALUE) begin
      errors++;
      $display("FAIL: ID read 0x%08h", data);
    end
    spi_frame(1'b1, ADDR_DOPPLER_CLASS, 32'h0000_00FF, data);
    spi_frame(1'b1, ADDR_CAL_I + 15'd3, 32'h0000_0123, data);
    spi_frame(1'b0, ADDR_AL_STATS + 15'd4, 32'h0, data);
    if (data !== 32'h0000_0042) begin
      errors++;
      $display("FAIL: statistics read 0x%08h", data);
    end
    #2000;
    if (cfg_doppler_class !== 16'h00FF) begin
      errors++;
      $display("FAIL: core copy 0x%04h", cfg_doppler_class);
    end

    frame_pulse = 1'b1;
    #100;
    frame_pulse = 1'b0;
    #1000;

    if (unknown != 0 || errors != 0) begin
      $display("FAIL: %0d cycles with unknown outputs, %0d errors", unknown, errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
