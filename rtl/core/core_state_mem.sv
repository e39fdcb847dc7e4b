// The 128 state banks, one block RAM each, and the two half controllers.
module core_state_mem
  import core_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // UPDATE LANE READS
  input  logic [1:0]  up_en,
  input  logic [11:0] up_bank,     // 6 bits per half
  input  logic [17:0] up_row,
  output logic [71:0] up_data,

  // READOUT READS
  input  logic [1:0]  ro_en,
  input  logic [11:0] ro_bank,
  input  logic [17:0] ro_row,
  output logic [1:0]  ro_valid,
  output logic [71:0] ro_data,

  // UPDATE LANE WRITES
  input  logic [1:0]  wr_en,
  input  logic [11:0] wr_bank,
  input  logic [17:0] wr_row,
  input  logic [71:0] wr_data,

  output logic [1:0]  read_collision
);

  // HALF CONTROLLERS
  // Bank b belongs to half b % 2, at position b / 2 within it.
  logic [63:0]      half_cer [2];
  logic [64*9-1:0]  half_adr [2];
  logic [63:0]      half_cew [2];
  logic [64*9-1:0]  half_adw [2];
  logic [64*36-1:0] half_di  [2];
  wire  [64*36-1:0] half_do  [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    core_mem_half u_half (
      .clk,
      .rst,
      .up_en          (up_en[h]),
      .up_bank        (up_bank[h*6 +: 6]),
      .up_row         (up_row[h*9 +: 9]),
      .up_data        (up_data[h*36 +: 36]),
      .ro_en          (ro_en[h]),
      .ro_bank        (ro_bank[h*6 +: 6]),
      .ro_row         (ro_row[h*9 +: 9]),
      .ro_valid       (ro_valid[h]),
      .ro_data        (ro_data[h*36 +: 36]),
      .wr_en          (wr_en[h]),
      .wr_bank        (wr_bank[h*6 +: 6]),
      .wr_row         (wr_row[h*9 +: 9]),
      .wr_data        (wr_data[h*36 +: 36]),
      .bank_cer       (half_cer[h]),
      .bank_adr       (half_adr[h]),
      .bank_cew       (half_cew[h]),
      .bank_adw       (half_adw[h]),
      .bank_di        (half_di[h]),
      .bank_do        (half_do[h]),
      .read_collision (read_collision[h])
    );
  end

  // BANKS
  for (genvar b = 0; b < 128; b++) begin : g_bank
    logic [35:0] di;
    logic [35:0] dout;
    logic [8:0]  adw;
    logic [8:0]  adr;
    logic        cew;
    logic        cer;

    assign di  = half_di[b % 2][(b / 2)*36 +: 36];
    assign adw = half_adw[b % 2][(b / 2)*9 +: 9];
    assign adr = half_adr[b % 2][(b / 2)*9 +: 9];
    assign cew = half_cew[b % 2][b / 2];
    assign cer = half_cer[b % 2][b / 2];
    assign half_do[b % 2][(b / 2)*36 +: 36] = dout;

    ebr_512x36 #(
      .OUTPUT_REGISTER (1'b1)
    ) u_ebr (
      .write_clk     (clk),
      .write_en      (cew),
      .write_cs      (3'b000),
      .write_address (adw),
      .write_enable  (4'hF),
      .write_data    (di),
      .read_clk      (clk),
      .read_en       (cer),
      .read_cs       (3'b000),
      .read_address  (adr),
      .read_data     (dout)
    );
  end

endmodule
