// Self-checking testbench of the PLL settings and the domain reset synchronizers.
`timescale 1ns / 1ps

module tb_clock_reset;

  logic ref_clk = 1'b0;
  logic ref_run = 1'b1;
  logic reset_n;
  logic rst_rx_req = 1'b0;
  logic rst_core_req = 1'b0;
  logic rst_tx_req = 1'b0;
  logic rst_reg_req = 1'b0;

  logic core_clk, reg_clk, pll_eclk, pll_eclk90;
  logic rst_core, rst_reg, rst_rx_async, rst_tx_async;

  clock_reset dut (
    .ref_clk      (ref_clk),
    .reset_n      (reset_n),
    .rst_rx_req   (rst_rx_req),
    .rst_core_req (rst_core_req),
    .rst_tx_req   (rst_tx_req),
    .rst_reg_req  (rst_reg_req),
    .core_clk     (core_clk),
    .reg_clk      (reg_clk),
    .pll_eclk     (pll_eclk),
    .pll_eclk90   (pll_eclk90),
    .rst_core     (rst_core),
    .rst_reg      (rst_reg),
    .rst_rx_async (rst_rx_async),
    .rst_tx_async (rst_tx_async)
  );

  always #5.0 if (ref_run) ref_clk = ~ref_clk;

  // CHECKS
  integer errors = 0;

  task automatic check(input logic condition, input string what);
    if (condition !== 1'b1) begin
      $display("MISS %0t ns: %s", $time, what);
      errors = errors + 1;
    end
  endtask

  task automatic expect_resets(input logic core, input logic reg_domain, input logic rx, input logic tx,
                               input string when);
    check(rst_core === core, $sformatf("rst_core is %b %s", rst_core, when));
    check(rst_reg === reg_domain, $sformatf("rst_reg is %b %s", rst_reg, when));
    check(rst_rx_async === rx, $sformatf("rst_rx_async is %b %s", rst_rx_async, when));
    check(rst_tx_async === tx, $sformatf("rst_tx_async is %b %s", rst_tx_async, when));
  endtask

  // CLOCK AND RESET SELECTION
  localparam integer CORE = 0, REG = 1, ECLK = 2, ECLK90 = 3;

  task automatic wait_edge(input integer which);
    case (which)
      CORE:    @(posedge core_clk);
      REG:     @(posedge reg_clk);
      ECLK:    @(posedge pll_eclk);
      default: @(posedge pll_eclk90);
    endcase
  endtask

  function automatic logic reset_of(input integer which);
    reset_of = (which == CORE) ? rst_core : rst_reg;
  endfunction

  // Period of a clock over 16 rising edges.
  task automatic measure(input integer which, input real expected, input string name);
    realtime first, last;
    wait_edge(which);
    first = $realtime;
    repeat (16) wait_edge(which);
    last = $realtime;
    check((last - first) / 16.0 > expected - 0.01 && (last - first) / 16.0 < expected + 0.01,
          $sformatf("%s period %.3f ns, expected %.3f ns", name, (last - first) / 16.0, expected));
  endtask

  // Rising edges of a domain's clock while its reset stays high.
  task automatic edges_until_release(input integer which, output integer edges);
    edges = 0;
    while (reset_of(which) === 1'b1) begin
      wait_edge(which);
      #0.1;
      if (reset_of(which) === 1'b1) edges = edges + 1;
    end
  endtask

  integer edges;
  realtime eclk_edge, eclk90_edge;

  initial begin
    // POWER-UP
    // The synchronizers stay unknown until the first edge of their clock,
    // because the simulator misses the preset that is already high at time
    // zero. The silicon preset is level-sensitive, so they are checked once the
    // PLL outputs run.
    reset_n = 1'b0;
    #200;
    expect_resets(1, 1, 1, 1, "with reset_n low");
    reset_n = 1'b1;
    #100;
    expect_resets(1, 1, 1, 1, "before the PLL locks");
    wait (dut.lock === 1'b1);
    #1;
    check(rst_rx_async === 1'b0 && rst_tx_async === 1'b0, "rx and tx resets fall with lock");
    edges_until_release(CORE, edges);
    check(edges == 1, $sformatf("rst_core released after %0d more core_clk edges, expected 1", edges));
    wait (rst_reg === 1'b0);
    #1;
    expect_resets(0, 0, 0, 0, "after lock");

    // FREQUENCIES AND PHASE
    measure(CORE, 10.0, "core_clk");
    measure(REG, 20.0, "reg_clk");
    measure(ECLK, 10.0 / 3.0, "pll_eclk");
    measure(ECLK90, 10.0 / 3.0, "pll_eclk90");
    @(posedge pll_eclk);
    eclk_edge = $realtime;
    @(posedge pll_eclk90);
    eclk90_edge = $realtime;
    check(eclk90_edge - eclk_edge > 0.82 && eclk90_edge - eclk_edge < 0.85,
          $sformatf("pll_eclk90 trails pll_eclk by %.3f ns, expected 0.833 ns", eclk90_edge - eclk_edge));

    // CORE RESET REQUEST
    @(posedge reg_clk);
    #2 rst_core_req = 1'b1;
    #0.1;
    expect_resets(1, 0, 0, 0, "at once on a core request");
    repeat (4) @(posedge reg_clk);
    #2 rst_core_req = 1'b0;
    edges_until_release(CORE, edges);
    check(edges == 1, $sformatf("rst_core released after %0d core_clk edges, expected 2", edges + 1));
    expect_resets(0, 0, 0, 0, "after the core request");

    // RECEIVE AND TRANSMIT REQUESTS
    @(posedge reg_clk);
    #2 rst_rx_req = 1'b1;
    #0.1;
    expect_resets(0, 0, 1, 0, "on an rx request");
    #2 rst_rx_req = 1'b0;
    rst_tx_req = 1'b1;
    #0.1;
    expect_resets(0, 0, 0, 1, "on a tx request");
    #2 rst_tx_req = 1'b0;
    #0.1;
    expect_resets(0, 0, 0, 0, "after the rx and tx requests");

    // REGISTER RESET PULSE
    @(posedge reg_clk);
    #1 rst_reg_req = 1'b1;
    @(posedge reg_clk);
    #1 rst_reg_req = 1'b0;
    check(rst_reg === 1'b1, "rst_reg set by the register reset pulse");
    expect_resets(0, 1, 0, 0, "during the register reset");
    edges_until_release(REG, edges);
    check(edges == 1, $sformatf("rst_reg lasted %0d reg_clk cycles, expected 2", edges + 1));

    // BOARD RESET IN MID-RUN
    repeat (3) @(posedge core_clk);
    #3.3 reset_n = 1'b0;
    #0.1;
    expect_resets(1, 1, 1, 1, "at once on reset_n");
    #200 reset_n = 1'b1;
    #0.1;
    expect_resets(1, 1, 0, 0, "as reset_n rises");
    wait (rst_core === 1'b0 && rst_reg === 1'b0);

    // LOSS OF REFERENCE
    #100 ref_run = 1'b0;
    wait (dut.lock === 1'b0);
    #0.1;
    expect_resets(1, 1, 1, 1, "when lock is lost");
    #500 ref_run = 1'b1;
    wait (dut.lock === 1'b1);
    wait (rst_core === 1'b0 && rst_reg === 1'b0);
    #1;
    expect_resets(0, 0, 0, 0, "after relock");

    if (errors == 0) $display("PASS");
    else $display("FAIL with %0d misses", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("MISS time-out");
    $display("FAIL");
    $finish;
  end

endmodule
