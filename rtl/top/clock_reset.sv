// PLL on the board reference and the domain reset synchronizers.
module clock_reset (
  input  logic ref_clk,
  input  logic reset_n,
  input  logic rst_rx_req,        // reg_clk levels from CTRL
  input  logic rst_core_req,
  input  logic rst_tx_req,
  input  logic rst_reg_req,       // reg_clk pulse

  output logic core_clk,
  output logic reg_clk,
  output logic pll_eclk,
  output logic pll_eclk90,

  output logic rst_core,
  output logic rst_reg,
  output logic rst_rx_async,
  output logic rst_tx_async
);

  // PLL
  // VCO 600 MHz with CLKOP as feedback. CPHASE is DIV-1 for zero phase and
  // each FPHASE step is an eighth of a VCO period, so 4 steps give 90 degrees
  // at 300 MHz.
  logic lock;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (3),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (2),
    .CLKOP_CPHASE     (1),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (2),
    .CLKOS_CPHASE     (1),
    .CLKOS_FPHASE     (4),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (6),
    .CLKOS2_CPHASE    (5),
    .CLKOS2_FPHASE    (0),
    .CLKOS3_ENABLE    ("ENABLED"),
    .CLKOS3_DIV       (12),
    .CLKOS3_CPHASE    (11),
    .CLKOS3_FPHASE    (0)
  ) u_pll (
    .CLKI         (ref_clk),
    .CLKFB        (pll_eclk),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (pll_eclk),
    .CLKOS        (pll_eclk90),
    .CLKOS2       (core_clk),
    .CLKOS3       (reg_clk),
    .LOCK         (lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // RESET SOURCES
  // The board reset and a loss of lock reach every domain. The host requests
  // come from CTRL flops, so the OR below never sees two inputs move at once
  // except while a reset is already asserted.
  logic rst_board;

  assign rst_board    = ~reset_n | ~lock;
  assign rst_rx_async = rst_board | rst_rx_req;
  assign rst_tx_async = rst_board | rst_tx_req;

  // CORE RESET
  logic       rst_core_async;
  logic [1:0] core_sync;

  assign rst_core_async = rst_board | rst_core_req;

  always_ff @(posedge core_clk or posedge rst_core_async) begin
    if (rst_core_async) core_sync <= 2'b11;
    else                core_sync <= {core_sync[0], 1'b0};
  end

  // The reset goes out on fabric routing to one registered copy in each
  // unit, which then drives that unit's flops. The router times both steps.
  // A global network here would carry the release with no delay counted.
  assign rst_core = core_sync[1];

  // REGISTER RESET
  // The host's request is a reg_clk pulse from a register that this reset
  // clears, so it is taken synchronously. An asynchronous path would end the
  // reset a few nanoseconds after it began.
  logic [1:0] reg_sync;

  always_ff @(posedge reg_clk or posedge rst_board) begin
    if (rst_board)        reg_sync <= 2'b11;
    else if (rst_reg_req) reg_sync <= 2'b11;
    else                  reg_sync <= {reg_sync[0], 1'b0};
  end

  assign rst_reg = reg_sync[1];

endmodule
