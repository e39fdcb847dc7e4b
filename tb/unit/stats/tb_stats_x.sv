// Four-state run of stats_select from power-up, with report reads while its sets are cleared.
`timescale 1ns / 1ps
module tb_stats_x;
  import chbuf_defaults_pkg::*;

  localparam int HOST_CYCLES = 7;      // st_rd_data holds the record in this cycle after the strobe
  localparam int READ_LATENCY = 3;     // rp_valid after rp_ack
  localparam int SWEEP_ROWS = 384;

  logic clk = 1'b0;
  logic rst = 1'b0;
  always #5 clk = !clk;

  // DUT PORTS
  logic        st_start = 1'b0;
  logic [7:0]  st_al = '0;
  logic [1:0]  st_set = '0;
  logic        st_valid = 1'b0;
  logic [7:0]  st_tone = '0;
  logic [31:0] st_y = '0;
  logic [35:0] st_h = '0;
  logic [10:0] t_snr = T_SNR_RESET;
  logic [10:0] t_ds0 = T_DS0_RESET;
  logic [10:0] t_ds1 = T_DS1_RESET;
  logic [10:0] t_ds2 = T_DS2_RESET;
  logic        sel_valid;
  logic [2:0]  sel_set;
  logic [39:0] sel_p;
  logic [43:0] sel_e1;
  logic [43:0] sel_e2;
  logic        free_valid = 1'b0;
  logic [1:0]  free_set = '0;
  logic        clear_busy;
  logic        st_rd_req = 1'b0;
  logic [7:0]  st_rd_al = '0;
  logic [35:0] st_rd_data;
  logic        rp_req = 1'b0;
  logic [1:0]  rp_set = '0;
  logic [6:0]  rp_index = '0;
  logic        rp_ack;
  logic        rp_valid;
  logic [35:0] rp_data;
  logic [5:0]  rp_count;

  stats_select dut (
    .clk, .rst,
    .st_start, .st_al, .st_set, .st_valid, .st_tone, .st_y, .st_h,
    .t_snr, .t_ds0, .t_ds1, .t_ds2,
    .sel_valid, .sel_set, .sel_p, .sel_e1, .sel_e2,
    .free_valid, .free_set, .clear_busy,
    .st_rd_req, .st_rd_al, .st_rd_data,
    .rp_req, .rp_set, .rp_index, .rp_ack, .rp_valid, .rp_data, .rp_count
  );

  int lane = 0;
  int errors = 0;
  int cycle = 0;
  int seed = 1;

  task automatic miss(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // UNKNOWN CHECKS
  // Inputs change 1 ns after the rising edge and outputs are sampled at the
  // falling edge. The control outputs are checked in every cycle from the
  // first edge of the power-up reset on, the data outputs in the cycles in
  // which they are valid. The cycle count moves at the rising edge, so every
  // check at the falling edge sees the same count.
  int sel_count = 0;
  int host_due [0:15];
  int host_wr = 0;
  int host_rd = 0;
  int host_checked = 0;

  always @(posedge clk)
    cycle++;

  always @(negedge clk) begin
    if (^{sel_valid, clear_busy, rp_ack, rp_valid} === 1'bx)
      miss($sformatf("control output unknown: sel_valid %b clear_busy %b rp_ack %b rp_valid %b",
                     sel_valid, clear_busy, rp_ack, rp_valid));
    if (sel_valid === 1'b1) begin
      sel_count++;
      if (^{sel_set, sel_p, sel_e1, sel_e2} === 1'bx)
        miss($sformatf("block result unknown: set %b P %h E1 %h E2 %h", sel_set, sel_p, sel_e1, sel_e2));
    end
    if (host_rd != host_wr && host_due[host_rd % 16] == cycle) begin
      if (^st_rd_data === 1'bx)
        miss($sformatf("host record unknown: %h", st_rd_data));
      host_rd++;
      host_checked++;
    end
  end

  // REPORT READ PORT
  // A request names its set and entry and the count and entry it expects
  // (-1 for any known value). Requests wait in a ring, and reads taken wait
  // in a second ring for their answer.
  int req_set [0:1023];
  int req_index [0:1023];
  int req_count [0:1023];
  int req_entry [0:1023];
  int req_wr = 0;
  int req_rd = 0;
  int take_cycle [0:63];
  int take_set [0:63];
  int take_index [0:63];
  int take_count [0:63];
  int take_entry [0:63];
  int take_wr = 0;
  int take_rd = 0;
  int taken_total = 0;
  int answers = 0;
  int taken_clearing = 0;
  int taken_sweep = 0;
  bit in_sweep = 1'b1;                 // a reset sweep runs, from the reset to the fall of clear_busy
  int answer;                          // entry of the take ring answered now
  string answer_name;

  always @(negedge clk) begin
    if (rst) begin
      take_rd = take_wr;
    end else begin
      if (rp_ack === 1'b1 && rp_req !== 1'b1)
        miss("rp_ack without rp_req");
      if (rp_req === 1'b1 && rp_ack === 1'b1) begin
        take_cycle[take_wr % 64] = cycle;
        take_set[take_wr % 64] = req_set[req_rd % 1024];
        take_index[take_wr % 64] = req_index[req_rd % 1024];
        take_count[take_wr % 64] = req_count[req_rd % 1024];
        take_entry[take_wr % 64] = req_entry[req_rd % 1024];
        take_wr++;
        req_rd++;
        taken_total++;
        if (clear_busy === 1'b1 && in_sweep)
          taken_sweep++;
        else if (clear_busy === 1'b1)
          taken_clearing++;
      end
      if (rp_valid === 1'b1) begin
        if (take_rd == take_wr) begin
          miss("rp_valid with no read taken");
        end else begin
          answer = take_rd % 64;
          answer_name = $sformatf("report read of set %0d entry %0d", take_set[answer], take_index[answer]);
          if (cycle - take_cycle[answer] != READ_LATENCY)
            miss($sformatf("%s: rp_valid %0d cycles after rp_ack", answer_name, cycle - take_cycle[answer]));
          if (^rp_count === 1'bx || ^rp_data === 1'bx)
            miss($sformatf("%s: count %b entry %h unknown", answer_name, rp_count, rp_data));
          else if (take_count[answer] >= 0 && int'(rp_count) != take_count[answer])
            miss($sformatf("%s: count %0d, expected %0d", answer_name, rp_count, take_count[answer]));
          else if (take_entry[answer] >= 0 && rp_data != 36'(take_entry[answer]))
            miss($sformatf("%s: entry %0d, expected %0d", answer_name, rp_data, take_entry[answer]));
          take_rd++;
          answers++;
        end
      end
    end
  end

  always @(posedge clk) begin
    #1;
    rp_req = !rst && req_rd != req_wr;
    rp_set = 2'(req_set[req_rd % 1024]);
    rp_index = 7'(req_index[req_rd % 1024]);
  end

  // counts of the four local layers expected in the next reads, -1 for any
  int expect_count [0:3];

  task automatic read_set(input int set, input bit zero);
    for (int index = 0; index < 128; index++) begin
      req_set[req_wr % 1024] = set;
      req_index[req_wr % 1024] = index;
      req_count[req_wr % 1024] = expect_count[index / 32];
      req_entry[req_wr % 1024] = zero ? 0 : -1;
      req_wr++;
    end
  endtask

  task automatic expect_counts(input int c0, input int c1, input int c2, input int c3);
    expect_count[0] = c0;
    expect_count[1] = c1;
    expect_count[2] = c2;
    expect_count[3] = c3;
  endtask

  task automatic drain_reads();
    int guard = 0;
    while ((req_rd != req_wr || take_rd != take_wr) && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 5000)
      miss("report reads not answered within 5000 cycles");
  endtask

  // STIMULUS
  task automatic host_read(input int al);
    @(posedge clk);
    #1;
    st_rd_req = 1'b1;
    st_rd_al = 8'(al);
    host_due[host_wr % 16] = cycle + HOST_CYCLES;
    host_wr++;
    @(posedge clk);
    #1;
    st_rd_req = 1'b0;
    repeat (HOST_CYCLES) @(posedge clk);
  endtask

  // One block in tone order with a few gaps.
  task automatic drive_block(input int al, input int set);
    @(posedge clk);
    #1;
    st_start = 1'b1;
    st_al = 8'(al);
    st_set = 2'(set);
    @(posedge clk);
    #1;
    st_start = 1'b0;
    for (int t = 0; t < 256; t++) begin
      st_valid = 1'b1;
      st_tone = 8'(t);
      st_y = $random(seed);
      st_h = {4'($random(seed)), 32'($random(seed))};
      @(posedge clk);
      #1;
      if (t % 37 == 36) begin
        st_valid = 1'b0;
        @(posedge clk);
        #1;
      end
    end
    st_valid = 1'b0;
    repeat (4) @(posedge clk);
    #1;
  endtask

  // Blocks of ALs lane, lane + 2 and on into a set, one local layer after
  // another, and their results.
  task automatic fill_set(input int set, input int blocks);
    int results_before = sel_count;
    int guard = 0;
    for (int b = 0; b < blocks; b++)
      drive_block(2 * b + lane, set);
    while (sel_count < results_before + blocks && guard < 200) begin
      @(posedge clk);
      guard++;
    end
    if (sel_count != results_before + blocks)
      miss($sformatf("%0d block results for %0d blocks", sel_count - results_before, blocks));
  endtask

  task automatic wait_clear(input int bound, input string what);
    int length = 0;
    while (clear_busy !== 1'b0 && length <= bound) begin
      @(posedge clk);
      length++;
    end
    if (length > bound)
      miss($sformatf("%s: clear_busy still high after %0d cycles", what, bound));
    @(negedge clk);
    in_sweep = 1'b0;
  endtask

  task automatic core_reset();
    @(posedge clk);
    #2;
    rst = 1'b1;
    req_rd = req_wr;
    in_sweep = 1'b1;
    repeat (3) @(posedge clk);
    #2;
    rst = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("lane=%d", lane));
    seed = 7 + lane;
    expect_counts(-1, -1, -1, -1);

    // Power-up. The reset is asserted after time 0, so it takes effect at once.
    #1 rst = 1'b1;
    repeat (4) @(posedge clk);
    #2 rst = 1'b0;

    // The count words are unknown until the sweep after power-up has cleared
    // them, and no report is read before it ends. Host reads are served.
    for (int h = 0; h < 8; h++)
      host_read(2 * h + lane);
    wait_clear(SWEEP_ROWS + 4, "sweep after power-up");

    // Two blocks per local layer into set 0, then every set read back
    fill_set(0, 8);
    host_read(lane);
    expect_counts(2, 2, 2, 2);
    read_set(0, 1'b0);
    expect_counts(0, 0, 0, 0);
    read_set(1, 1'b1);
    read_set(2, 1'b1);
    drain_reads();

    // A flush frees set 0 while its report is read, and the reads go on
    // through the clear.
    expect_counts(-1, -1, -1, -1);
    read_set(0, 1'b0);
    while (req_rd < req_wr - 108)
      @(posedge clk);
    #1;
    free_valid = 1'b1;
    free_set = 2'd0;
    @(posedge clk);
    #1;
    free_valid = 1'b0;
    free_set = 2'd3;
    for (int h = 0; h < 4; h++)
      host_read(2 * h + lane);
    drain_reads();
    wait_clear(200, "clear after a free");
    expect_counts(0, 0, 0, 0);
    read_set(0, 1'b1);
    drain_reads();

    // A core reset cuts the report of set 1, and reads of every set go on
    // through the sweep.
    fill_set(1, 4);
    expect_counts(-1, -1, -1, -1);
    read_set(1, 1'b0);
    while (req_rd < req_wr - 64)
      @(posedge clk);
    core_reset();
    read_set(1, 1'b0);
    read_set(2, 1'b0);
    read_set(0, 1'b0);
    host_read(lane);
    wait_clear(SWEEP_ROWS + 4, "sweep after a core reset");
    drain_reads();
    expect_counts(0, 0, 0, 0);
    for (int set = 0; set < 3; set++)
      read_set(set, 1'b1);
    drain_reads();

    // One block of layer 0 after the sweep
    fill_set(0, 1);
    expect_counts(1, 0, 0, 0);
    read_set(0, 1'b0);
    drain_reads();

    repeat (20) @(posedge clk);
    if (taken_clearing == 0 || taken_sweep == 0)
      miss($sformatf("reads taken while a set was cleared: %0d after a free, %0d in a reset sweep",
                     taken_clearing, taken_sweep));
    $display("RESULT tb_stats_x lane %0d: %0d block results, %0d report reads answered (%0d after a free and %0d in a reset sweep while clear_busy), %0d host reads",
             lane, sel_count, answers, taken_clearing, taken_sweep, host_checked);
    if (errors == 0)
      $display("PASS tb_stats_x");
    else
      $display("FAIL tb_stats_x: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_stats_x: time-out");
    $finish;
  end

endmodule
