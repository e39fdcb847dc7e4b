// Address fan-out, write fan-out and read-data trees of one memory half.
module core_mem_half
  import core_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // UPDATE LANE READ
  input  logic                  up_en,
  input  logic [5:0]            up_bank,
  input  logic [8:0]            up_row,
  output logic [35:0]           up_data,

  // READOUT READ
  input  logic                  ro_en,
  input  logic [5:0]            ro_bank,
  input  logic [8:0]            ro_row,
  output logic                  ro_valid,
  output logic [35:0]           ro_data,

  // UPDATE LANE WRITE
  input  logic                  wr_en,
  input  logic [5:0]            wr_bank,
  input  logic [8:0]            wr_row,
  input  logic [35:0]           wr_data,

  // BANK PINS
  output logic [63:0]           bank_cer,
  output logic [64*9-1:0]       bank_adr,
  output logic [63:0]           bank_cew,
  output logic [64*9-1:0]       bank_adw,
  output logic [64*36-1:0]      bank_di,
  input  logic [64*36-1:0]      bank_do,

  output logic                  read_collision  // both requesters on one bank in one cycle
);

  // LOCAL RESETS
  // keep stops synthesis from merging these copies with each other and with
  // those of other units. The bank enables sit beside their banks along the
  // whole width of the half's rows, so each quadrant's enables take a copy of
  // their own, placed in that quadrant's part of the rows.
  logic       rst_local;
  logic [3:0] rst_quad;

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rst_local <= 1'b1;
      rst_quad  <= '1;
    end else begin
      rst_local <= 1'b0;
      rst_quad  <= '0;
    end
  end

  // REQUESTERS
  // Index 0 is the update lane, index 1 the readout reader.
  logic       request_en   [2];
  logic [5:0] request_bank [2];
  logic [8:0] request_row  [2];

  assign request_en[0]   = up_en;
  assign request_bank[0] = up_bank;
  assign request_row[0]  = up_row;
  assign request_en[1]   = ro_en;
  assign request_bank[1] = ro_bank;
  assign request_row[1]  = ro_row;

  // ADDRESS FAN-OUT, QUADRANT STAGE
  // The copies load only when their quadrant is addressed, which keeps
  // synthesis from merging them back into one register.
  logic       quad_en   [2][4];
  logic [3:0] quad_bank [2][4];
  logic [8:0] quad_row  [2][4];

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      for (int r = 0; r < 2; r++)
        for (int q = 0; q < 4; q++)
          quad_en[r][q] <= 1'b0;
    end else begin
      for (int r = 0; r < 2; r++)
        for (int q = 0; q < 4; q++)
          quad_en[r][q] <= request_en[r] && request_bank[r][5:4] == 2'(q);
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++)
      for (int q = 0; q < 4; q++)
        if (request_en[r] && request_bank[r][5:4] == 2'(q)) begin
          quad_bank[r][q] <= request_bank[r][3:0];
          quad_row[r][q]  <= request_row[r];
        end
  end

  // ADDRESS FAN-OUT, BANK STAGE
  logic hit [2][64];

  always_comb begin
    for (int r = 0; r < 2; r++)
      for (int b = 0; b < 64; b++)
        hit[r][b] = quad_en[r][b / 16] && quad_bank[r][b / 16] == 4'(b % 16);
  end

  for (genvar q = 0; q < 4; q++) begin : g_read_enable
    logic [15:0] enable;

    always_ff @(posedge clk or posedge rst_quad[q]) begin
      if (rst_quad[q])
        enable <= '0;
      else
        for (int b = 0; b < 16; b++)
          enable[b] <= hit[0][16*q + b] || hit[1][16*q + b];
    end

    assign bank_cer[16*q +: 16] = enable;
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      read_collision <= 1'b0;
    end else begin
      read_collision <= 1'b0;
      for (int b = 0; b < 64; b++)
        if (hit[0][b] && hit[1][b])
          read_collision <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 64; b++)
      if (hit[1][b])
        bank_adr[b*9 +: 9] <= quad_row[1][b / 16];
      else if (hit[0][b])
        bank_adr[b*9 +: 9] <= quad_row[0][b / 16];
  end

  // READ-DATA TREE SELECTS
  // Each select is the requested bank delayed to the stage it steers.
  logic [1:0] group_sel2 [2][16];
  logic [1:0] group_sel3 [2][16];
  logic [1:0] group_sel4 [2][16];
  logic [1:0] quad_sel2  [2][4];
  logic [1:0] quad_sel3  [2][4];
  logic [1:0] quad_sel4  [2][4];
  logic [1:0] quad_sel5  [2][4];
  logic [1:0] top_sel    [2][6];
  logic [6:0] ro_valid_pipe;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int g = 0; g < 16; g++) begin
        if (quad_en[r][g / 4] && quad_bank[r][g / 4][3:2] == 2'(g % 4))
          group_sel2[r][g] <= quad_bank[r][g / 4][1:0];
        group_sel3[r][g] <= group_sel2[r][g];
        group_sel4[r][g] <= group_sel3[r][g];
      end
      for (int q = 0; q < 4; q++) begin
        quad_sel2[r][q] <= quad_bank[r][q][3:2];
        quad_sel3[r][q] <= quad_sel2[r][q];
        quad_sel4[r][q] <= quad_sel3[r][q];
        quad_sel5[r][q] <= quad_sel4[r][q];
      end
      top_sel[r][0] <= request_bank[r][5:4];
      for (int s = 1; s < 6; s++)
        top_sel[r][s] <= top_sel[r][s-1];
    end
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      ro_valid_pipe <= '0;
    else
      ro_valid_pipe <= {ro_valid_pipe[5:0], ro_en};
  end

  // READ-DATA TREES
  logic [35:0] group_data [2][16];
  logic [35:0] quad_data  [2][4];
  logic [35:0] root_data  [2];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int g = 0; g < 16; g++)
        group_data[r][g] <= bank_do[(4*g + int'(group_sel4[r][g]))*36 +: 36];
      for (int q = 0; q < 4; q++)
        quad_data[r][q] <= group_data[r][4*q + int'(quad_sel5[r][q])];
      root_data[r] <= quad_data[r][top_sel[r][5]];
    end
  end

  assign up_data  = root_data[0];
  assign ro_valid = ro_valid_pipe[6];
  assign ro_data  = root_data[1];

  // WRITE FAN-OUT
  logic        write_quad_en   [4];
  logic [3:0]  write_quad_bank [4];
  logic [8:0]  write_quad_row  [4];
  logic [35:0] write_quad_data [4];
  logic [8:0]  write_group_row  [16];
  logic [35:0] write_group_data [16];

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      for (int q = 0; q < 4; q++)
        write_quad_en[q] <= 1'b0;
    end else begin
      for (int q = 0; q < 4; q++)
        write_quad_en[q] <= wr_en && wr_bank[5:4] == 2'(q);
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_write_enable
    logic [15:0] enable;

    always_ff @(posedge clk or posedge rst_quad[q]) begin
      if (rst_quad[q])
        enable <= '0;
      else
        for (int b = 0; b < 16; b++)
          enable[b] <= write_quad_en[q] && write_quad_bank[q] == 4'(b);
    end

    assign bank_cew[16*q +: 16] = enable;
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++)
      if (wr_en && wr_bank[5:4] == 2'(q)) begin
        write_quad_bank[q] <= wr_bank[3:0];
        write_quad_row[q]  <= wr_row;
        write_quad_data[q] <= wr_data;
      end
    for (int g = 0; g < 16; g++)
      if (write_quad_en[g / 4] && write_quad_bank[g / 4][3:2] == 2'(g % 4)) begin
        write_group_row[g]  <= write_quad_row[g / 4];
        write_group_data[g] <= write_quad_data[g / 4];
      end
  end

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      bank_adw[b*9 +: 9]  = write_group_row[b / 4];
      bank_di[b*36 +: 36] = write_group_data[b / 4];
    end
  end

endmodule
