// SPI slave in mode 0, oversampled in reg_clk.
module host_spi (
  input  logic        reg_clk,
  input  logic        rst_reg,

  // PINS
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,

  // ACCESSES
  output logic        cmd_valid,          // pulse after the 16th SCK rise
  output logic        cmd_write,
  output logic [14:0] cmd_addr,
  input  logic [31:0] read_data,          // sampled at the 24th SCK rise
  output logic        wr_valid,           // pulse after the 56th SCK rise
  output logic [31:0] wr_data
);

  // PIN SYNCHRONIZERS
  // These flops have no reset on purpose. They keep sampling through a
  // register reset, so a frame that was cut by the reset is never taken for
  // a new one when the reset ends.
  logic [2:0] sck_sync;
  logic [2:0] cs_sync;
  logic [1:0] mosi_sync;

  always_ff @(posedge reg_clk) begin
    sck_sync  <= {sck_sync[1:0], spi_sck};
    cs_sync   <= {cs_sync[1:0], spi_cs_n};
    mosi_sync <= {mosi_sync[0], spi_mosi};
  end

  logic sck_rise;
  logic cs_fall;
  logic cs_high;
  logic mosi;

  assign sck_rise = sck_sync[1] & ~sck_sync[2];
  assign cs_fall  = cs_sync[2] & ~cs_sync[1];
  assign cs_high  = cs_sync[1];
  assign mosi     = mosi_sync[1];

  // FRAME AND BIT COUNT
  logic       in_frame;
  logic [5:0] bit_count;
  logic       bit_edge;
  logic [30:0] shift_in;

  assign bit_edge = in_frame & sck_rise & (bit_count != 6'd56);

  always_ff @(posedge reg_clk or posedge rst_reg) begin
    if (rst_reg) begin
      in_frame  <= 1'b0;
      bit_count <= '0;
    end else if (cs_high) begin
      in_frame  <= 1'b0;
    end else if (cs_fall) begin
      in_frame  <= 1'b1;
      bit_count <= '0;
    end else if (bit_edge) begin
      bit_count <= bit_count + 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (bit_edge && !cs_high && !cs_fall)
      shift_in <= {shift_in[29:0], mosi};
  end

  // COMMAND AND WRITE
  always_ff @(posedge reg_clk or posedge rst_reg) begin
    if (rst_reg) begin
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
      wr_valid  <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      wr_valid  <= 1'b0;
      if (bit_edge && !cs_high && bit_count == 6'd15) begin
        cmd_valid <= 1'b1;
        cmd_write <= shift_in[14];
      end
      if (bit_edge && !cs_high && bit_count == 6'd55 && cmd_write)
        wr_valid <= 1'b1;
    end
  end

  // The address and the write word are read only with cmd_valid and wr_valid,
  // which a frame reaches after it has loaded them.
  always_ff @(posedge reg_clk) begin
    if (bit_edge && !cs_high && bit_count == 6'd15)
      cmd_addr <= {shift_in[13:0], mosi};
    if (bit_edge && !cs_high && bit_count == 6'd55 && cmd_write)
      wr_data <= {shift_in, mosi};
  end

  // READ DATA
  // MISO moves right after the rising edge that ends a bit, which leaves the
  // master most of an SCK period of setup.
  logic [31:0] shift_out;

  always_ff @(posedge reg_clk or posedge rst_reg) begin
    if (rst_reg) begin
      spi_miso    <= 1'b0;
      spi_miso_oe <= 1'b0;
    end else begin
      spi_miso_oe <= ~cs_high;
      if (cs_high || !in_frame) begin
        spi_miso <= 1'b0;
      end else if (bit_edge) begin
        if (bit_count == 6'd23 && !cmd_write)
          spi_miso <= read_data[31];
        else if (bit_count >= 6'd24 && bit_count <= 6'd54 && !cmd_write)
          spi_miso <= shift_out[31];
        else
          spi_miso <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!cs_high && in_frame && bit_edge && !cmd_write) begin
      if (bit_count == 6'd23)
        shift_out <= {read_data[30:0], 1'b0};
      else if (bit_count >= 6'd24 && bit_count <= 6'd54)
        shift_out <= {shift_out[30:0], 1'b0};
    end
  end

endmodule
