// Self-check of the report entries, counts, clearing and read ports of the statistics unit.
`timescale 1ns / 1ps

module tb_subband_sums;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // UNIT UNDER TEST
  logic               rst = 1'b1;
  logic               st_start = 1'b0;
  logic [7:0]         st_al = '0;
  logic [1:0]         st_set = '0;
  logic               st_valid = 1'b0;
  logic [7:0]         st_tone = '0;
  logic [31:0]        st_y = '0;
  logic [35:0]        st_h = '0;
  logic               sel_valid;
  logic [2:0]         sel_set;
  logic [39:0]        sel_p;
  logic [43:0]        sel_e1, sel_e2;
  logic               free_valid = 1'b0;
  logic [1:0]         free_set = '0;
  logic               clear_busy;
  logic               st_rd_req = 1'b0;
  logic [7:0]         st_rd_al = '0;
  logic [35:0]        st_rd_data;
  logic               rp_req = 1'b0;
  logic [1:0]         rp_set = '0;
  logic [6:0]         rp_index = '0;
  logic               rp_ack, rp_valid;
  logic [35:0]        rp_data;
  logic [5:0]         rp_count;

  stats_select u_stats (
    .clk(clk), .rst(rst),
    .st_start(st_start), .st_al(st_al), .st_set(st_set), .st_valid(st_valid), .st_tone(st_tone),
    .st_y(st_y), .st_h(st_h), .t_snr(11'sd0), .t_ds0(11'sd0), .t_ds1(11'sd0), .t_ds2(11'sd0),
    .sel_valid(sel_valid), .sel_set(sel_set), .sel_p(sel_p), .sel_e1(sel_e1), .sel_e2(sel_e2),
    .free_valid(free_valid), .free_set(free_set), .clear_busy(clear_busy),
    .st_rd_req(st_rd_req), .st_rd_al(st_rd_al), .st_rd_data(st_rd_data),
    .rp_req(rp_req), .rp_set(rp_set), .rp_index(rp_index), .rp_ack(rp_ack), .rp_valid(rp_valid),
    .rp_data(rp_data), .rp_count(rp_count)
  );

  localparam int HOST_DELAY = 7;            // cycles from st_rd_req to the record

  localparam int REPORT_DELAY = 3;          // rp_valid this many cycles after rp_ack

  // REFERENCE
  // The entries follow the rules of the report directly: per block and
  // subband the exact sums, shifted down by 5 for P and 12 for R.
  longint ref_entry [3][4][16][2];
  int     ref_count [3][4];

  function automatic longint sat18(input longint x);
    if (x > 131071)
      return 131071;
    if (x < -131072)
      return -131072;
    return x;
  endfunction

  function automatic longint field(input logic [35:0] word, input int low, input int width);
    longint value;
    value = (longint'(word) >> low) & ((64'sd1 <<< width) - 1);
    if (value >= (64'sd1 <<< (width - 1)))
      value -= 64'sd1 <<< width;
    return value;
  endfunction

  logic [31:0] block_y [256];
  logic [35:0] block_h [256];

  task automatic reference_add(input int set, input int al);
    int j;
    longint p_sub, r_sub, d2_i, d2_q;
    j = (al % 8) / 2;
    ref_count[set][j]++;
    for (int b = 0; b < 16; b++) begin
      p_sub = 0;
      r_sub = 0;
      for (int t = 16 * b; t < 16 * b + 16; t++) begin
        p_sub += field({4'h0, block_y[t]}, 0, 16) ** 2 + field({4'h0, block_y[t]}, 16, 16) ** 2;
        if (t >= 1 && t <= 254) begin
          d2_i = sat18(field(block_h[t + 1], 0, 18) - 2 * field(block_h[t], 0, 18)
                       + field(block_h[t - 1], 0, 18));
          d2_q = sat18(field(block_h[t + 1], 18, 18) - 2 * field(block_h[t], 18, 18)
                       + field(block_h[t - 1], 18, 18));
          r_sub += d2_i * d2_i + d2_q * d2_q;
        end
      end
      ref_entry[set][j][b][0] += p_sub >>> 5;
      ref_entry[set][j][b][1] += r_sub >>> 12;
    end
  endtask

  task automatic reference_clear(input int set);
    for (int j = 0; j < 4; j++) begin
      ref_count[set][j] = 0;
      for (int b = 0; b < 16; b++)
        for (int k = 0; k < 2; k++)
          ref_entry[set][j][b][k] = 0;
    end
  endtask

  // BLOCK SOURCE
  // Kind 0: random over the full range, 1: smooth channel, 2: full scale with
  // d2 saturating at both limits, 3: zero.
  task automatic make_block(input int kind);
    int base_i, base_q, step_i, step_q;
    base_i = $urandom_range(60000) - 30000;
    base_q = $urandom_range(60000) - 30000;
    step_i = $urandom_range(400) - 200;
    step_q = $urandom_range(400) - 200;
    for (int t = 0; t < 256; t++) begin
      case (kind)
        0: begin
          block_y[t] = $urandom;
          block_h[t] = 36'({$urandom, $urandom});
        end
        1: begin
          block_y[t] = {16'($urandom_range(2000) - 1000), 16'($urandom_range(2000) - 1000)};
          block_h[t] = {18'(base_q + step_q * t + $urandom_range(8)),
                        18'(base_i + step_i * t - $urandom_range(8))};
        end
        2: begin
          block_y[t] = {16'h8000, 16'h8000};
          block_h[t] = t % 2 == 0 ? {18'h1FFFF, 18'h20000} : {18'h20000, 18'h1FFFF};
        end
        default: begin
          block_y[t] = '0;
          block_h[t] = '0;
        end
      endcase
    end
  endtask

  // BLOCK DRIVER
  // Blocks are queued and sent by one process. A start comes with tone 0 or,
  // as the update lane sends it, one cycle ahead, which for back-to-back
  // blocks is the cycle of the previous block's tone 255. Tones have random
  // gaps, and a host read is strobed at tone 16b+17 of some blocks, the point
  // where it waits behind both entry reads of subband b.
  typedef struct {
    int al;
    int set;
    int kind;
    int early;
    int gap_before;
    int gap_percent;
    int host_al;
  } block_t;

  block_t block_queue [$];
  int     blocks_sent = 0;
  int     blocks_done = 0;
  logic   driver_busy = 1'b0;
  logic   host_busy = 1'b0;

  task automatic queue_block(input int al, input int set, input int kind, input int host_al);
    block_t block;
    block.al = al;
    block.set = set;
    block.early = $urandom_range(1);
    block.gap_before = $urandom_range(3) == 0 ? $urandom_range(6) : 0;
    block.gap_percent = $urandom_range(2) == 0 ? 0 : 15;
    block.host_al = host_al;
    block.kind = kind;
    block_queue.push_back(block);
  endtask

  task automatic host_strobe(input int al);
    st_rd_req = 1'b1;
    st_rd_al = 8'(al);
    host_busy = 1'b1;
  endtask

  task automatic drive_idle();
    st_valid = 1'b0;
    st_start = 1'b0;
    st_rd_req = 1'b0;
  endtask

  task automatic drive_start(input block_t block);
    st_start = 1'b1;
    st_al = 8'(block.al);
    st_set = 2'(block.set);
  endtask

  // A core reset abandons the block on the wire and every queued block.
  initial begin : driver
    block_t block;
    logic   start_sent;
    logic   aborted;
    start_sent = 1'b0;
    forever begin
      wait (block_queue.size() != 0);
      driver_busy = 1'b1;
      block = block_queue.pop_front();
      make_block(block.kind);
      reference_add(block.set, block.al);
      aborted = 1'b0;
      repeat (start_sent ? 0 : block.gap_before) begin
        @(negedge clk);
        drive_idle();
      end
      if (block.early != 0 && !start_sent) begin
        @(negedge clk);
        drive_idle();
        drive_start(block);
      end
      start_sent = 1'b0;
      for (int t = 0; t < 256 && !aborted; t++) begin
        do begin
          @(negedge clk);
          drive_idle();
        end while (t != 0 && !rst && $urandom_range(99) < block.gap_percent);
        if (rst) begin
          aborted = 1'b1;
          block_queue.delete();
          break;
        end
        st_valid = 1'b1;
        st_tone = 8'(t);
        st_y = block_y[t];
        st_h = block_h[t];
        if (t == 0 && block.early == 0)
          drive_start(block);
        if (t % 16 == 1 && t > 16 && block.host_al >= 0 && !host_busy && $urandom_range(3) == 0)
          host_strobe(block.host_al);
        if (t == 255 && block_queue.size() != 0 && block_queue[0].early != 0
            && block_queue[0].gap_before == 0) begin
          drive_start(block_queue[0]);
          start_sent = 1'b1;
        end
      end
      if (!aborted)
        blocks_sent++;
      if (block_queue.size() == 0) begin
        @(negedge clk);
        drive_idle();
        driver_busy = 1'b0;
      end
    end
  end

  always @(posedge clk)
    if (sel_valid)
      blocks_done <= blocks_done + 1;

  task automatic wait_blocks();
    wait (block_queue.size() == 0 && !driver_busy && blocks_done == blocks_sent);
    repeat (20) @(negedge clk);
  endtask

  // HOST READS
  // A read is checked at exactly HOST_DELAY cycles after its strobe. Reads
  // during traffic are logged and compared with an idle read at the end.
  logic [6:0] host_pipe = '0;
  logic [7:0] host_al_pipe [7];
  int         host_log_al [$];
  logic [35:0] host_log_word [$];
  int         host_wait_max = 0;
  int         host_wait_now = 0;

  always @(posedge clk) begin
    host_pipe <= {host_pipe[5:0], st_rd_req};
    host_al_pipe[0] <= st_rd_al;
    for (int n = 1; n < 7; n++)
      host_al_pipe[n] <= host_al_pipe[n - 1];
    if (u_stats.host_wait && !u_stats.host_read)
      host_wait_now <= host_wait_now + 1;
    else if (u_stats.host_read) begin
      if (host_wait_now > host_wait_max)
        host_wait_max <= host_wait_now;
      host_wait_now <= 0;
    end
  end

  always @(negedge clk) begin
    if (host_pipe[HOST_DELAY - 1]) begin
      host_log_al.push_back(int'(host_al_pipe[HOST_DELAY - 1]));
      host_log_word.push_back(st_rd_data);
      host_busy = 1'b0;
    end
  end

  task automatic host_read_idle(input int al, output logic [35:0] word);
    @(negedge clk);
    host_strobe(al);
    @(negedge clk);
    st_rd_req = 1'b0;
    repeat (HOST_DELAY) @(negedge clk);
    void'(host_log_al.pop_back());
    word = host_log_word.pop_back();
  endtask

  // REPORT READS
  // The reader walks the 128 entries of one set in payload order, holds each
  // request until it is taken and pauses at random. Every word must come back
  // REPORT_DELAY cycles after its acknowledge, in order.
  int   report_set_q [$];
  int   report_index_q [$];
  int   report_cycle_q [$];
  int   report_words = 0;
  int   report_stalls = 0;
  logic rp_ack_seen = 1'b0;
  logic reader_on = 1'b0;
  int   reader_set = 0;
  int   reader_next = 0;
  int   reader_gap = 0;

  always @(posedge clk) begin
    rp_ack_seen <= rp_ack;
    if (rp_req && !rp_ack && !rst)
      report_stalls++;
    if (rp_ack) begin
      if (!rp_req)
        fail("rp_ack without rp_req");
      report_set_q.push_back(int'(rp_set));
      report_index_q.push_back(int'(rp_index));
      report_cycle_q.push_back(cycle);
    end
    if (rp_valid) begin
      if (report_set_q.size() == 0) begin
        fail("rp_valid without a request");
      end else begin
        automatic int set = report_set_q.pop_front();
        automatic int index = report_index_q.pop_front();
        automatic int taken = report_cycle_q.pop_front();
        automatic int j = index >> 5;
        automatic int b = (index >> 1) & 15;
        automatic int k = index & 1;
        report_words++;
        if (cycle - taken != REPORT_DELAY)
          fail($sformatf("report word %0d of set %0d came %0d cycles after rp_ack", index, set,
                         cycle - taken));
        if (longint'(rp_data) != ref_entry[set][j][b][k] || int'(rp_count) != ref_count[set][j])
          fail($sformatf("set %0d j %0d b %0d k %0d: entry %0d count %0d, expected %0d %0d",
                         set, j, b, k, rp_data, rp_count, ref_entry[set][j][b][k],
                         ref_count[set][j]));
      end
    end
  end

  always @(negedge clk) begin
    if (rp_req && rp_ack_seen) begin
      rp_req = 1'b0;
      reader_next++;
    end
    if (reader_on && !rp_req) begin
      if (reader_next == 128) begin
        reader_on = 1'b0;
      end else if (reader_gap > 0) begin
        reader_gap--;
      end else begin
        rp_req = 1'b1;
        rp_set = 2'(reader_set);
        rp_index = 7'(reader_next);
        reader_gap = $urandom_range(3) == 0 ? $urandom_range(5) : 0;
      end
    end
  end

  task automatic read_set(input int set);
    reader_set = set;
    reader_next = 0;
    reader_on = 1'b1;
  endtask

  task automatic wait_reader();
    wait (!reader_on && !rp_req);
    repeat (REPORT_DELAY + 2) @(negedge clk);
  endtask

  // CLEARING
  // clear_busy is timed from the first clock edge after the unit's own copy
  // of the reset falls, or after a free.
  int clear_from = 0;
  int clear_cycles = 0;

  always @(posedge clk) begin
    if (u_stats.rst_local || free_valid)
      clear_from <= cycle + 1;
    else if (clear_busy)
      clear_cycles <= cycle + 1 - clear_from;
  end

  task automatic free(input int set);
    @(negedge clk);
    free_valid = 1'b1;
    free_set = 2'(set);
    @(negedge clk);
    free_valid = 1'b0;
    reference_clear(set);
  endtask

  task automatic expect_clear_time(input int rows, input string what);
    wait (!clear_busy);
    @(negedge clk);
    if (clear_cycles != rows)
      fail($sformatf("%s: clear_busy for %0d cycles, expected %0d", what, clear_cycles, rows));
    else
      $display("%s: clear_busy for %0d cycles", what, clear_cycles);
  endtask

  // SEQUENCE
  initial begin : sequence_main
    logic [35:0] word;
    int reads;
    int base;

    for (int s = 0; s < 3; s++)
      reference_clear(s);
    repeat (3) @(negedge clk);
    rst = 1'b0;
    expect_clear_time(384, "sweep after the first reset");

    // set 0, antennas 0 to 7 of every layer of the lane
    for (int a = 0; a < 8; a++)
      for (int j = 0; j < 4; j++)
        queue_block(8 * a + 2 * j, 0, $urandom_range(3) == 0 ? 1 : 0, -1);
    wait_blocks();

    // set 1, with host reads of set 0's records behind the entry reads and
    // report reads of set 0 in between
    for (int a = 8; a < 16; a++)
      for (int j = 0; j < 4; j++)
        queue_block(8 * a + 2 * j, 1, $urandom_range(1), 2 * $urandom_range(31));
    repeat (300) @(negedge clk);
    read_set(0);
    wait_reader();
    wait_blocks();
    read_set(1);
    wait_reader();

    // idle reads of the logged records
    reads = host_log_al.size();
    for (int n = 0; n < reads; n++) begin
      automatic int al = host_log_al.pop_front();
      automatic logic [35:0] logged = host_log_word.pop_front();
      host_read_idle(al, word);
      if (word != logged || !word[31])
        fail($sformatf("host read of AL %0d during traffic %h, idle %h", al, logged, word));
    end
    $display("host reads during traffic: %0d, longest wait for the port %0d cycles", reads,
             host_wait_max);
    if (host_wait_max != 2)
      fail("no host read waited the full two cycles");

    // free set 0 while idle
    free(0);
    expect_clear_time(128, "free of set 0");
    read_set(0);
    wait_reader();

    // set 2, layer 0 of all 32 antennas at full scale and a few others, with
    // set 1 freed while the blocks run
    for (int a = 0; a < 32; a++) begin
      queue_block(8 * a, 2, 2, -1);
      if (a % 8 == 0)
        queue_block(8 * a + 2, 2, 0, -1);
      if (a == 5)
        queue_block(8 * a + 6, 2, 3, -1);
    end
    repeat (1000) @(negedge clk);
    free(1);
    wait (!clear_busy);
    $display("free of set 1 during blocks: clear_busy for %0d cycles", clear_cycles);
    wait_blocks();
    read_set(2);
    wait_reader();
    read_set(1);
    wait_reader();
    if (ref_entry[2][0][7][0] != 64'd1 << 35 || ref_entry[2][0][7][1] < 64'd1 << 31
        || ref_count[2][0] != 32)
      fail("full-scale case does not reach the entry limits");

    // set 0 again, then a core reset in the middle of a block, with a host
    // read and a report read in the first cycle after the reset
    base = blocks_sent;
    for (int n = 0; n < 6; n++)
      queue_block(2 * n, 0, 0, -1);
    wait (blocks_sent == base + 4);
    repeat (130) @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    for (int s = 0; s < 3; s++)
      reference_clear(s);
    wait (!u_stats.rst_local);
    @(negedge clk);
    host_strobe(4);
    read_set(0);
    @(negedge clk);
    st_rd_req = 1'b0;
    expect_clear_time(384, "sweep after a core reset");
    if (host_log_word.size() == 0 || host_log_word[$][31])
      fail("record read in the first cycle after the reset shows a measured flag");
    wait_reader();
    read_set(1);
    wait_reader();
    read_set(2);
    wait_reader();
    blocks_sent = 0;
    blocks_done = 0;

    // set 1 after the sweep
    for (int n = 0; n < 4; n++)
      queue_block(16 + 2 * n, 1, n % 3, -1);
    wait_blocks();
    read_set(1);
    wait_reader();

    $display("report words checked: %0d, %0d cycles of a request waiting", report_words,
             report_stalls);
    if (report_words != 9 * 128)
      fail($sformatf("%0d report words checked, expected %0d", report_words, 9 * 128));
    if (report_stalls == 0)
      fail("no report read waited for the port");
    if (errors == 0)
      $display("PASS tb_subband_sums");
    else
      $display("FAIL tb_subband_sums: %0d errors", errors);
    $finish;
  end

  initial begin
    repeat (200000) @(negedge clk);
    fail("time-out");
    $display("FAIL tb_subband_sums: %0d errors", errors);
    $finish;
  end

endmodule
