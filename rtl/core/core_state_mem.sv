// The 128 state banks, one PDPW16KD each, and the two half controllers.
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

    PDPW16KD #(
      .DATA_WIDTH_W (36),
      .DATA_WIDTH_R (36),
      .REGMODE      ("OUTREG"),
      .RESETMODE    ("SYNC"),
      .GSR          ("DISABLED"),
      .CSDECODE_W   ("0b000"),
      .CSDECODE_R   ("0b000")
    ) u_ebr (
      .DI35(di[35]), .DI34(di[34]), .DI33(di[33]), .DI32(di[32]), .DI31(di[31]), .DI30(di[30]),
      .DI29(di[29]), .DI28(di[28]), .DI27(di[27]), .DI26(di[26]), .DI25(di[25]), .DI24(di[24]),
      .DI23(di[23]), .DI22(di[22]), .DI21(di[21]), .DI20(di[20]), .DI19(di[19]), .DI18(di[18]),
      .DI17(di[17]), .DI16(di[16]), .DI15(di[15]), .DI14(di[14]), .DI13(di[13]), .DI12(di[12]),
      .DI11(di[11]), .DI10(di[10]), .DI9(di[9]), .DI8(di[8]), .DI7(di[7]), .DI6(di[6]),
      .DI5(di[5]), .DI4(di[4]), .DI3(di[3]), .DI2(di[2]), .DI1(di[1]), .DI0(di[0]),
      .ADW8(adw[8]), .ADW7(adw[7]), .ADW6(adw[6]), .ADW5(adw[5]), .ADW4(adw[4]), .ADW3(adw[3]), .ADW2(adw[2]), .ADW1(adw[1]), .ADW0(adw[0]),
      .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
      .CEW(cew), .CLKW(clk), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
      .ADR13(adr[8]), .ADR12(adr[7]), .ADR11(adr[6]), .ADR10(adr[5]), .ADR9(adr[4]), .ADR8(adr[3]), .ADR7(adr[2]), .ADR6(adr[1]), .ADR5(adr[0]),
      .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
      .CER(cer), .OCER(1'b1), .CLKR(clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
      .RST(1'b0),
      .DO35(dout[35]), .DO34(dout[34]), .DO33(dout[33]), .DO32(dout[32]), .DO31(dout[31]), .DO30(dout[30]),
      .DO29(dout[29]), .DO28(dout[28]), .DO27(dout[27]), .DO26(dout[26]), .DO25(dout[25]), .DO24(dout[24]),
      .DO23(dout[23]), .DO22(dout[22]), .DO21(dout[21]), .DO20(dout[20]), .DO19(dout[19]), .DO18(dout[18]),
      .DO17(dout[17]), .DO16(dout[16]), .DO15(dout[15]), .DO14(dout[14]), .DO13(dout[13]), .DO12(dout[12]),
      .DO11(dout[11]), .DO10(dout[10]), .DO9(dout[9]), .DO8(dout[8]), .DO7(dout[7]), .DO6(dout[6]),
      .DO5(dout[5]), .DO4(dout[4]), .DO3(dout[3]), .DO2(dout[2]), .DO1(dout[1]), .DO0(dout[0])
    );
  end

endmodule
