// Self-checking testbench that runs one case of tests/cases on chbuf_top at its pins.
`timescale 1ns / 1ps

module tb_top;
  import tb_top_pkg::*;

  // PINS
  logic       ref_clk = 1'b0;
  logic       reset_n = 1'b0;
  logic       frame_pulse = 1'b0;
  logic       pl_clk = 1'b0;
  logic       pl_frame;
  logic [9:0] pl_data;
  logic       ol_clk;
  logic       ol_frame;
  logic [9:0] ol_data;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  logic       alarm_link;
  logic       alarm_deadline;
  logic       alarm_fault;

  chbuf_top dut (
    .ref_clk        (ref_clk),
    .reset_n        (reset_n),
    .frame_pulse    (frame_pulse),
    .pl_clk         (pl_clk),
    .pl_frame       (pl_frame),
    .pl_data        (pl_data),
    .ol_clk         (ol_clk),
    .ol_frame       (ol_frame),
    .ol_data        (ol_data),
    .spi_sck        (spi_sck),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .alarm_link     (alarm_link),
    .alarm_deadline (alarm_deadline),
    .alarm_fault    (alarm_fault)
  );

  // PROBES
  // Only the domain resets and the update lane handshake of the unit
  // interfaces are watched inside the design. The netlist keeps none of
  // them, so there the resets are timed from the pins instead. The core and
  // register resets are watched at the host port's own copies, which fall
  // one edge after rst_core and rst_reg, when the port's logic leaves reset.
`ifndef TB_NETLIST
  wire        probe_core_clk = dut.core_clk;
  wire        probe_reg_clk  = dut.reg_clk;
  wire        probe_rst_core = dut.u_host_port.rst_core_local;
  wire        probe_rst_reg  = dut.u_host_port.rst_reg_local;
  wire        probe_rst_rx   = dut.u_rx_link.rst_rx;
  wire        probe_rst_tx   = dut.u_tx_link.rst_tx;
  wire [1:0]  probe_st_start = dut.st_start;
  wire [1:0]  probe_st_valid = dut.st_valid;
  wire [15:0] probe_st_al    = dut.st_al;
  wire [15:0] probe_st_tone  = dut.st_tone;
  wire [3:0]  probe_bf_count = dut.bf_count;
  wire        probe_link_up  = dut.link_up;
`else
  logic       board_reset_done = 1'b0;
  wire        probe_core_clk = ref_clk;
  wire        probe_reg_clk  = ref_clk;
  wire        probe_rst_core = !board_reset_done;
  wire        probe_rst_reg  = !board_reset_done;
  wire        probe_rst_rx   = !board_reset_done;
  wire        probe_rst_tx   = !board_reset_done;
  wire [1:0]  probe_st_start = '0;
  wire [1:0]  probe_st_valid = '0;
  wire [15:0] probe_st_al    = '0;
  wire [15:0] probe_st_tone  = '0;
  wire [3:0]  probe_bf_count = '0;
  wire        probe_link_up  = 1'b1;

  // The PLL model locks 5 us after its reference starts.
  always @(posedge reset_n) begin
    #10000.0;
    board_reset_done = 1'b1;
  end

  always @(negedge reset_n)
    board_reset_done = 1'b0;
`endif

  // RUN OPTIONS
  string case_dir = "tests/cases/smoke";
  string case_name = "smoke";
  int    ppm = 0;
  int    jitter_ps = 30;
  int    skew_ps = 150;
  int    seed = 1;
  int    max_us = 20000;
  int    report_limit = 20;
  string plant = "";                     // fault planted to show that a check fires
  real   latency_limit_ns = 1.0e6;
  int    stop_idle_bits = -1;            // idle bits between a block and a clock stop
  bit    started = 1'b0;
  int    meetings_expected = 0;      // readout meetings per lane the case must show

  // MISSES
  int misses = 0;

  function automatic void miss(input string text);
    misses++;
    if (misses <= report_limit)
      $display("MISS at %0.3f us: %s", $realtime / 1000.0, text);
    else if (misses == report_limit + 1)
      $display("MISS further misses are counted but not printed");
  endfunction

  function automatic void note(input string text);
    $display("NOTE at %0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  // REFERENCE CLOCK
  always #5.0 ref_clk = ~ref_clk;

  // ---------------------------------------------------------------------------
  // PILOT LINK DRIVER
  // ---------------------------------------------------------------------------

  logic [159:0] group_queue[$];
  logic [15:0]  symbol_queue[$];
  int           tag_queue[$];            // sounding number on the last group of a block
  int           pilot_pending = 0;       // groups queued and not yet started
  bit           stop_request = 1'b0;
  real          stop_ns = 0.0;
  int           group_serial = 0;        // groups started since the run began
  bit           filler_in_flight = 1'b0; // the group on the wire is an IDLE filler
  int           abort_group = -1;        // filler group to cut for a held block
  int           cut_idle_bits = -1;      // the next IDLE group stops after this many bits
  bit           hold_blocks = 1'b0;      // queued blocks wait for a reset to end
  realtime      pilot_end[int];          // end of the last pilot block of each number
  logic [255:0] pilot_complete[int];     // ALs sent whole and intact, by number
  realtime      pilot_start[int];        // first block of the latest run of a number
  int           pilot_window[int];       // INGEST_WINDOW at that block, in us
  int           window_us = 600;
  bit           window_forced = 1'b0;    // window_override holds the core copy
  int           last_pilot_number = -1;
  logic [31:0]  random_state = 32'h1;
  real          edge_ideal = 0.0;
  real          edge_time = 0.0;
  real          lane_delay[11];
  logic [10:0]  lane_bits = '0;
  logic [10:0]  lane_pins = '0;

  assign pl_data  = lane_pins[9:0];
  assign pl_frame = lane_pins[10];

  // Every lane follows its bit with its own fixed skew. The bits change
  // 250 ps ahead of the half-way point so that the skew can go either way.
  for (genvar lane = 0; lane < 11; lane++) begin : g_lane_skew
    always @(lane_bits[lane])
      lane_pins[lane] <= #(lane_delay[lane]) lane_bits[lane];
  end

  task automatic pilot_bit(input logic [10:0] pins);
    real unit_interval = 1.0e3 / 600.0 / (1.0 + ppm * 1.0e-6);
    real next_edge;
    edge_ideal += unit_interval;
    next_edge = edge_ideal + jitter_ps * 1.0e-3 * uniform(random_state);
    #((edge_time + next_edge) / 2.0 - 0.25 - $realtime);
    lane_bits = pins;
    #(next_edge - $realtime);
    pl_clk = ~pl_clk;
    edge_time = next_edge;
  endtask

  initial begin : pilot_driver
    logic [159:0] group;
    logic [15:0]  symbol;
    int           tag;
    wait (started);
    edge_ideal = $realtime;
    edge_time = $realtime;
    forever begin
      // Clock stop
      // The group in flight finishes first, then the four idle groups that the
      // link format requires before a stop, then part of one more so that the
      // stop does not always fall on a group boundary.
      if (stop_request) begin
        int idle_bits;
        idle_bits = (stop_idle_bits >= 0) ? stop_idle_bits : 64 + 2 * int'((uniform(random_state) + 1.0) * 4.0);
        for (int bit_time = 0; bit_time < idle_bits; bit_time++)
          pilot_bit(group_bits('0, SYMBOL_IDLE, bit_time % 16));
        #(stop_ns);
        edge_ideal = $realtime;
        edge_time = $realtime;
        stop_request = 1'b0;
      end

      if (pilot_pending != 0 && !hold_blocks) begin
        group = group_queue.pop_front();
        symbol = symbol_queue.pop_front();
        tag = tag_queue.pop_front();
        pilot_pending--;
        filler_in_flight = 1'b0;
      end else begin
        group = '0;
        symbol = SYMBOL_IDLE;
        tag = -1;
        filler_in_flight = 1'b1;
      end
      group_serial++;

      // Front-end cut of an IDLE group
      // The receiver sees the following groups at another rotation, which
      // a real front end can cause at any time.
      if (symbol == SYMBOL_IDLE && cut_idle_bits >= 0) begin
        for (int bit_time = 0; bit_time < cut_idle_bits; bit_time++)
          pilot_bit(group_bits(group, symbol, bit_time));
        cut_idle_bits = -1;
        continue;
      end

      // Only the filler group that is on the wire when a held block is
      // released may be cut. A release on a group boundary cuts nothing.
      for (int bit_time = 0; bit_time < 16; bit_time++) begin
        if (abort_group == group_serial) begin
          abort_group = -1;
          break;
        end
        pilot_bit(group_bits(group, symbol, bit_time));
      end
      if (tag >= 0)
        pilot_end[tag] = $realtime;
    end
  end

  // BLOCK SENDING
  int cut_groups = -1;
  int corrupt_word = -1;
  int pilot_blocks = 0;

  task automatic send_block(input logic [31:0] words[PILOT_WORDS]);
    queue_block(words);

    // The command ends when the last group has started, so that a block on
    // the next line follows back to back.
    wait (pilot_pending == 0);
  endtask

  task automatic queue_block(input logic [31:0] words[PILOT_WORDS]);
    logic [31:0] crc = 32'hFFFFFFFF;
    int groups = (cut_groups >= 0 && cut_groups < PILOT_GROUPS) ? cut_groups : PILOT_GROUPS;

    if (plant == "pilot_crc" && pilot_blocks == 2)
      words[40][3] = ~words[40][3];
    for (int index = 0; index < 258; index++)
      crc = crc_word(crc, words[index]);
    if (crc != CRC_RESIDUE)
      miss($sformatf("stimulus block %0d (header %08x) has a bad CRC", pilot_blocks, words[0]));
    if (int'(words[0][31:16]) != last_pilot_number) begin
      pilot_start[int'(words[0][31:16])] = $realtime;
      pilot_window[int'(words[0][31:16])] = window_us;
      last_pilot_number = int'(words[0][31:16]);
    end
    if (corrupt_word >= 0)
      words[corrupt_word][0] = ~words[corrupt_word][0];
    else if (groups == PILOT_GROUPS && crc == CRC_RESIDUE) begin
      if (!pilot_complete.exists(int'(words[0][31:16])))
        pilot_complete[int'(words[0][31:16])] = '0;
      pilot_complete[int'(words[0][31:16])][words[0][15:8]] = 1'b1;
    end

    for (int group_index = 0; group_index < groups; group_index++) begin
      logic [159:0] group;
      for (int slot = 0; slot < 5; slot++)
        group[32 * slot +: 32] = words[5 * group_index + slot];
      group_queue.push_back(group);
      symbol_queue.push_back(group_index == 0 ? SYMBOL_SOB : SYMBOL_DATA);
      tag_queue.push_back(group_index == groups - 1 ? int'(words[0][31:16]) : -1);
      pilot_pending++;
    end
    cut_groups = -1;
    corrupt_word = -1;
    pilot_blocks++;
  endtask

  task automatic send_idle(input int groups);
    for (int group_index = 0; group_index < groups; group_index++) begin
      group_queue.push_back('0);
      symbol_queue.push_back(SYMBOL_IDLE);
      tag_queue.push_back(-1);
      pilot_pending++;
    end
    wait (pilot_pending == 0);
  endtask

  // Relock
  // The receiver must report the link up within 100 us of the clock
  // returning. The stimulus goes on meanwhile.
  real relock_limit_ns = 100.0e3;
  real worst_relock = 0.0;

  task automatic stop_clock(input int ns);
    stop_ns = ns;
    stop_request = 1'b1;
    wait (!stop_request);
    fork
      watch_relock();
    join_none
  endtask

  task automatic watch_relock();
    realtime returned = $realtime;
    while (!probe_link_up && $realtime - returned <= relock_limit_ns)
      #10.0;
    if (!probe_link_up)
      miss($sformatf("link not up %0.1f us after the pilot clock returned", relock_limit_ns / 1000.0));
    else begin
      if ($realtime - returned > worst_relock)
        worst_relock = $realtime - returned;
      note($sformatf("link up %0.2f us after the pilot clock returned", ($realtime - returned) / 1000.0));
    end
  endtask

  // ---------------------------------------------------------------------------
  // SPI MASTER
  // ---------------------------------------------------------------------------

  localparam real SCK_HALF_NS = 100.0;

  realtime sck_rise_time = 0;
  int      sck_rises = 0;
  int      spi_frames = 0;
  bit      last_edge_on_update = 1'b0;  // hold the 56th SCK edge until an update lane starts
  string   last_edge_state = "";        // hold it until the report enters this state
  int      last_edge_block = -1;        // hold it until this output block key reaches last_edge_bits
  int      last_edge_bits = 0;
  bit      last_edge_hold_off = 1'b0;   // planted fault, the hold is skipped

  task automatic spi_frame(input bit write, input logic [14:0] address, input logic [31:0] data,
                           output logic [31:0] read_data);
    logic [55:0] mosi_bits = {write, address, 8'h00, write ? data : 32'h0};
    read_data = '0;
    spi_cs_n = 1'b0;
    spi_mosi = mosi_bits[55];
    sck_rises = 0;
    #150.0;
    for (int bit_index = 0; bit_index < 56; bit_index++) begin
      if (bit_index == 55 && last_edge_on_update && !last_edge_hold_off)
        wait_for_update_start();
      else if (bit_index == 55 && last_edge_state != "")
        wait_for_report_state(last_edge_state);
      else if (bit_index == 55 && last_edge_block >= 0)
        wait_for_block_bits(25'(last_edge_block), last_edge_bits);

      // The master samples MISO at the rising edge.
      if (!write && bit_index >= 24)
        read_data = {read_data[30:0], spi_miso};
      else if (spi_miso !== 1'b0)
        miss($sformatf("MISO is %b at bit %0d of the frame to %04x, expected 0", spi_miso, bit_index,
                       address));
      spi_sck = 1'b1;
      sck_rise_time = $realtime;
      sck_rises++;
      #(SCK_HALF_NS);
      spi_sck = 1'b0;
      if (bit_index < 55)
        spi_mosi = mosi_bits[54 - bit_index];
      #(SCK_HALF_NS);
    end
    #50.0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #250.0;
    spi_frames++;
  endtask

  // The interface sets no lower SCK frequency, so SCK may stay low before the
  // last edge. The write then takes effect a few hundred nanoseconds into a
  // block of an update lane.
  localparam real UPDATE_WAIT_NS = 200.0e3;

  task automatic wait_for_update_start();
    realtime began = $realtime;
    while (probe_st_start == 2'b00 && $realtime - began < UPDATE_WAIT_NS)
      @(posedge probe_core_clk);
    if (probe_st_start == 2'b00)
      miss($sformatf("no update lane started within %0.0f us of the core reset write",
                     UPDATE_WAIT_NS / 1000.0));
    else
      note($sformatf("core reset write held %0.2f us for an update lane start",
                     ($realtime - began) / 1000.0));
    #300.0;
  endtask

  // Report state at a reset
  // The bound monitor tb_report_state sets state_entered in the core cycle
  // in which the report enters state_wanted, and checks at the reset that
  // it is still in state_expected.
  localparam real STATE_WAIT_NS = 1.0e6;

  string state_wanted = "";
  bit    state_entered = 1'b0;
  string state_expected = "";
  string state_domain = "";
  int    open_expected[$];               // number * 4 + set of the next openings

  task automatic wait_for_report_state(input string state);
`ifndef TB_NETLIST
    realtime began = $realtime;
    state_entered = 1'b0;
    state_wanted = state;
    while (!state_entered && $realtime - began < STATE_WAIT_NS)
      @(posedge probe_core_clk);
    state_wanted = "";
    if (!state_entered)
      miss($sformatf("the report did not enter state %s within %0.0f us of the reset write", state,
                     STATE_WAIT_NS / 1000.0));
    else
      note($sformatf("reset write held %0.2f us for the report state %s", ($realtime - began) / 1000.0, state));
`else
    miss("reset_at needs the report state inside the design, which the netlist does not keep");
`endif
  endtask

  function automatic void check_openings();
    foreach (open_expected[index])
      miss($sformatf("sounding %04x never opened with report set %0d", open_expected[index] >> 2,
                     open_expected[index] & 3));
  endfunction

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(1'b1, address, data, unused);
    if (address == 15'h0011 && !window_forced && data[15:0] >= chbuf_defaults_pkg::INGEST_WINDOW_US_MIN &&
        data[15:0] <= chbuf_defaults_pkg::INGEST_WINDOW_US_MAX)
      window_us = int'(data[15:0]);
  endtask

  // The window is written to the register, which refuses a value outside its
  // range, and the core copy is forced to it, so that short cases can end
  // their soundings early.
  task automatic window_override(input int us);
    spi_write(15'h0011, 32'(us));
`ifndef TB_NETLIST
    force dut.cfg_window_us = 16'(us);
    window_us = us;
    window_forced = 1'b1;
`else
    miss("the ingest window cannot be overridden on the netlist");
`endif
  endtask

  task automatic spi_check(input logic [14:0] address, input logic [31:0] data, input logic [31:0] mask);
    logic [31:0] value;
    spi_frame(1'b0, address, 32'h0, value);
    if (plant == "spi" && spi_frames == 3)
      value[0] = ~value[0];
    if ((value & mask) !== (data & mask))
      miss($sformatf("SPI read of %04x returned %08x, expected %08x under mask %08x",
                     address, value, data, mask));
  endtask

  // MISO timing
  // MISO may change only 40 to 80 ns after a SCK rising edge.
  always @(spi_miso) begin
    if (started && !spi_cs_n && sck_rises > 0) begin
      realtime delay;
      delay = $realtime - sck_rise_time;
      if (plant == "miso")
        delay += 40.0;
      if (delay < 40.0 || delay > 80.0)
        miss($sformatf("MISO changed %0.1f ns after the SCK rising edge", delay));
    end
  end

  // ---------------------------------------------------------------------------
  // RESETS
  // ---------------------------------------------------------------------------

  localparam logic [14:0] ADDRESS_ID     = 15'h0000;
  localparam logic [14:0] ADDRESS_CTRL   = 15'h0002;
  localparam logic [14:0] ADDRESS_STATUS = 15'h0003;
  localparam logic [31:0] VALUE_ID       = 32'h43484246;

  realtime readout_break_time = -1.0;    // last core or transmit reset edge
  realtime tx_window_start = -1.0;
  realtime tx_window_end = -1.0;
  bit      tx_window_open = 1'b0;

  bit expect_mid_block = 1'b0;           // the next core reset must meet a lane inside a block

  task automatic domain_reset(input string domain, input int ns, input bit with_block,
                              input logic [31:0] words[PILOT_WORDS], input bit in_update,
                              input string at_state = "", input int at_block = -1,
                              input int at_bits = 0);
    logic [31:0] hold_bit;
    realtime     clear_time;

    if (domain == "board") begin
      board_reset(ns, with_block, words);
      return;
    end

    if (domain == "reg") begin
      // The earliest legal frame after the register reset reads ID.
      spi_write(ADDRESS_CTRL, 32'h8);
      if (!window_forced)
        window_us = 600;
      clear_time = $realtime;
      if (probe_rst_reg)
        wait (!probe_rst_reg);
      spi_check(ADDRESS_ID, VALUE_ID, 32'hFFFFFFFF);
      spi_check(ADDRESS_CTRL, 32'h0, 32'hFFFFFFFF);
      if ($realtime < clear_time + ns)
        #(clear_time + ns - $realtime);
      return;
    end

    case (domain)
      "rx":    hold_bit = 32'h1;
      "core":  hold_bit = 32'h2;
      "tx":    hold_bit = 32'h4;
      default: begin
        miss($sformatf("unknown reset domain %s", domain));
        return;
      end
    endcase

    if (domain == "tx") begin
      tx_window_open = 1'b1;
      tx_window_start = $realtime;
      tx_window_end = -1.0;
    end
    if (domain != "rx")
      readout_break_time = $realtime;

    last_edge_on_update = in_update;
    last_edge_state = at_state;
    state_expected = at_state;
    state_domain = domain == "tx" ? "transmit" : domain;
    expect_mid_block = in_update;
    last_edge_block = at_block;
    last_edge_bits = at_bits;
    spi_write(ADDRESS_CTRL, hold_bit);
    last_edge_on_update = 1'b0;
    last_edge_state = "";
    last_edge_block = -1;
`ifndef TB_NETLIST
    case (domain)
      "rx":   if (!probe_rst_rx)   miss("receive reset not asserted after the CTRL write");
      "core": if (!probe_rst_core) miss("core reset not asserted after the CTRL write");
      "tx":   if (!probe_rst_tx)   miss("transmit reset not asserted after the CTRL write");
      default: ;
    endcase
`endif
    #(ns);
    if (state_expected != "") begin
      miss($sformatf("the report state was never checked at the %s reset held for %s", domain, state_expected));
      state_expected = "";
    end

    // A pilot block on the line after a receive reset is queued now and
    // released onto the wire in the first cycle after the reset ends.
    if (with_block) begin
      hold_blocks = 1'b1;
      queue_block(words);
    end

    // The domain must leave reset within 0.2 us of the write that clears the
    // hold bit. The frame ends 0.4 us after its last rising edge.
    sck_rises = 0;
`ifndef TB_NETLIST
    fork
      spi_write(ADDRESS_CTRL, 32'h0);
      first_access_after(domain);
    join
`else
    spi_write(ADDRESS_CTRL, 32'h0);
`endif
    if (domain != "rx")
      readout_break_time = $realtime;
    if (domain == "tx")
      tx_window_end = $realtime + 5000.0;

    hold_blocks = 1'b0;
    spi_check(ADDRESS_STATUS, 32'h0, 32'h00000700);
    // The gearboxes hold ol_clk low in the reset, so the receiver sees no
    // symbol then and keeps its alignment when the link restarts on the same
    // group phase.
    if (domain == "tx" && !out_aligned)
      miss("output link not aligned after the transmit reset");
    wait (pilot_pending == 0);
  endtask

  // Board reset
  // Every domain resets at once. The first accesses after it are an ID read
  // in the first register cycle, a frame pulse in the first core cycle and,
  // when the stimulus gives one, a pilot block in the first receive cycle.
  task automatic board_reset(input int ns, input bit with_block, input logic [31:0] words[PILOT_WORDS]);
    if (ns < 1000)
      miss($sformatf("board reset of %0d ns is shorter than the 1 us that reset_n needs", ns));
    tx_window_open = 1'b1;
    tx_window_start = $realtime;
    tx_window_end = -1.0;
    readout_break_time = $realtime;
    reset_n = 1'b0;
    note("board reset asserted");
    #(ns);
    if (with_block) begin
      hold_blocks = 1'b1;
      queue_block(words);
    end
    if (!window_forced)
      window_us = 600;
    reset_n = 1'b1;
`ifndef TB_NETLIST
    fork
      begin
        if (probe_rst_reg)
          wait (!probe_rst_reg);
        spi_check(ADDRESS_ID, VALUE_ID, 32'hFFFFFFFF);
      end
      begin
        wait (!probe_rst_core);
        @(posedge probe_core_clk);
        frame_pulse = 1'b1;
        #100.0;
        frame_pulse = 1'b0;
      end
      begin
        wait (!probe_rst_rx);
        release_held_block();
        note("receive reset ended after the board reset");
      end
    join
`else
    wait (board_reset_done);
    hold_blocks = 1'b0;
    spi_check(ADDRESS_ID, VALUE_ID, 32'hFFFFFFFF);
`endif
    readout_break_time = $realtime;
    tx_window_end = $realtime + 5000.0;
    spi_check(ADDRESS_CTRL, 32'h0, 32'hFFFFFFFF);
    spi_check(ADDRESS_STATUS, 32'h0, 32'h00000700);
    if (!(out_aligned && aligned_time > tx_window_start))
      miss("output link not aligned again after the board reset");
    wait (pilot_pending == 0);
  endtask

  // Access in the first cycle after the reset ends. The receive side starts
  // the next pilot block there, and the core side sees a frame pulse edge.
  task automatic first_access_after(input string domain);
    realtime limit;
    wait (sck_rises == 56);
    limit = sck_rise_time + 200.0;
    case (domain)
      "rx": begin
        wait (!probe_rst_rx);
        release_held_block();
        note("receive reset ended");
      end
      "core": begin
        wait (!probe_rst_core);
        @(posedge probe_core_clk);
        frame_pulse = 1'b1;
        #100.0;
        frame_pulse = 1'b0;
      end
      "tx": wait (!probe_rst_tx);
      default: ;
    endcase
    if ($realtime > limit + 100.0)
      miss($sformatf("%s reset ended %0.0f ns after the clearing write", domain,
                     $realtime - sck_rise_time));
  endtask

  // The held block goes on the wire at once, cutting the filler IDLE group
  // in flight if there is one.
  function automatic void release_held_block();
    hold_blocks = 1'b0;
    if (pilot_pending != 0 && filler_in_flight)
      abort_group = group_serial;
  endfunction

  // Update lanes at a reset
  logic [1:0] lane_busy = '0;
  logic [7:0] lane_al[2];
  logic [7:0] lane_tone[2];

  always @(posedge probe_core_clk or posedge probe_rst_core) begin
    if (probe_rst_core) begin
      lane_busy <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (probe_st_start[lane]) begin
          lane_busy[lane] <= 1'b1;
          lane_al[lane] <= probe_st_al[8 * lane +: 8];
          lane_tone[lane] <= '0;
        end
        if (probe_st_valid[lane]) begin
          lane_tone[lane] <= probe_st_tone[8 * lane +: 8];
          if (probe_st_tone[8 * lane +: 8] == 8'd255)
            lane_busy[lane] <= 1'b0;
        end
      end
    end
  end

  task automatic report_lanes(input string domain);
    if (domain == "core" && expect_mid_block) begin
      expect_mid_block = 1'b0;
      if (!((lane_busy[0] && lane_tone[0] != 0) || (lane_busy[1] && lane_tone[1] != 0)))
        miss("core reset asserted with no update lane inside a block");
    end
    for (int lane = 0; lane < 2; lane++)
      if (lane_busy[lane])
        note($sformatf("%s reset met update lane %0d in AL %0d after tone %0d", domain, lane,
                       lane_al[lane], lane_tone[lane]));
      else
        note($sformatf("%s reset met update lane %0d idle", domain, lane));
    note($sformatf("%s reset met %0d blocks in the block FIFO", domain, probe_bf_count));
  endtask

  // Trace for failure analysis
  bit trace = 1'b0;

  always @(probe_link_up)
    if (trace && started)
      note($sformatf("TRACE link_up %b", probe_link_up));

  always @(probe_bf_count)
    if (trace && started)
      note($sformatf("TRACE block FIFO holds %0d", probe_bf_count));

  always @(posedge probe_core_clk)
    if (trace)
      for (int lane = 0; lane < 2; lane++)
        if (probe_st_start[lane])
          note($sformatf("TRACE update lane %0d starts AL %0d", lane, probe_st_al[8 * lane +: 8]));

  always @(posedge probe_rst_core) if (started && reset_n) report_lanes("core");
  always @(posedge probe_rst_rx)   if (started && reset_n) report_lanes("receive");

  // ---------------------------------------------------------------------------
  // OUTPUT LINK RECEIVER
  // ---------------------------------------------------------------------------

  // The receiver listens to the output link pins, or in the loopback
  // scenario to the testbench's own transmitter below.
  bit         loopback = 1'b0;
  string      loopback_path;           // expected file that the scenario writes
  logic       loop_clk = 1'b0;
  logic       loop_frame = 1'b0;
  logic [9:0] loop_data = '0;
  wire        link_clk = loopback ? loop_clk : ol_clk;
  wire        link_frame = loopback ? loop_frame : ol_frame;
  wire [9:0]  link_data = loopback ? loop_data : ol_data;

  // Header bit 0 marks a quality report, which is as long as a pilot block.
  class output_block;
    logic [31:0] word[OUTPUT_WORDS];
    int          words;
    bit          report;
    realtime     start_time;
    realtime     end_time;
  endclass

  output_block received_queue[$];
  int          received_pending = 0;

  logic [15:0]  frame_shift = '0;
  logic [15:0]  lane_shift[10];
  longint       out_bits = 0;
  bit           out_aligned = 1'b0;
  longint       out_phase = 0;
  longint       last_valid_bit = -100;
  int           valid_run = 0;
  int           invalid_run = 0;
  int           out_groups = -1;         // groups of the block in progress, -1 outside a block
  output_block  current;
  int           link_errors = 0;
  int           cut_blocks = 0;
  int           realigns = 0;
  realtime      aligned_time = -1.0;
  int           whole_blocks = 0;        // blocks and reports received whole
  logic [31:0]  stop_header = '0;        // block in progress at the last clock stop
  int           stop_bits = -1;          // its bits received before the stop, -1 if none

  // Training pattern
  // Every data lane of an IDLE group carries TRAINING_WORD, bit 0 first
  // (specification, Link format). A group that spans a clock stop was cut
  // by a reset and is not checked. The groups before an alignment are
  // checked from the bit history once the group phase is known.
  localparam logic [15:0] TRAINING_WORD = 16'hF2A4;
  localparam int          HISTORY_BITS = 4096;

  logic [10:0]  bit_history[HISTORY_BITS];  // frame lane in bit 10
  longint       restart_bit = 1;         // first bit after the last clock stop
  longint       pattern_checked = 0;     // last bit of the last group checked
  realtime      last_edge_time = -1.0;
  int           training_groups = 0;
  int           training_misses = 0;
  int           restart_groups = -1;     // IDLE groups since the restart, -1 after its first block

  function automatic logic [159:0] training_group();
    logic [159:0] group;
    for (int bit_time = 0; bit_time < 16; bit_time++)
      for (int lane = 0; lane < 10; lane++)
        group[40 * (bit_time / 4) + 4 * lane + bit_time % 4] = TRAINING_WORD[bit_time];
    return group;
  endfunction

  // The group of the 16 bits that end with bit last_bit
  function automatic void check_training(input longint last_bit);
    logic [15:0] symbol;
    if (last_bit - 15 < restart_bit || last_bit <= pattern_checked ||
        last_bit - 15 <= out_bits - HISTORY_BITS)
      return;
    pattern_checked = last_bit;
    for (int bit_time = 0; bit_time < 16; bit_time++)
      symbol[bit_time] = bit_history[(last_bit - 15 + bit_time) % HISTORY_BITS][10];
    if (symbol != SYMBOL_IDLE)
      return;
    training_groups++;
    if (restart_groups >= 0)
      restart_groups++;
    for (int lane = 0; lane < 10; lane++) begin
      logic [15:0] lane_word;
      for (int bit_time = 0; bit_time < 16; bit_time++)
        lane_word[bit_time] = bit_history[(last_bit - 15 + bit_time) % HISTORY_BITS][lane];
      if (lane_word != TRAINING_WORD) begin
        training_misses++;
        miss($sformatf("output link: lane %0d sends %04x in an IDLE group, not the training pattern %04x",
                       lane, lane_word, TRAINING_WORD));
      end
    end
  endfunction

  // Every group at the new phase since the last clock stop, as far as the
  // history reaches
  function automatic void check_training_back();
    longint first_bit = restart_bit;
    if (first_bit <= out_bits - HISTORY_BITS)
      first_bit = out_bits - HISTORY_BITS + 1;
    for (longint last_bit = out_bits - 16 * ((out_bits - first_bit) / 16); last_bit <= out_bits;
         last_bit += 16)
      check_training(last_bit);
  endfunction

  function automatic void check_training_count();
    note($sformatf("%0d IDLE groups checked for the training pattern, %0d lanes differed", training_groups,
                   training_misses));
    if (training_groups == 0)
      miss("output link: no whole IDLE group was checked for the training pattern");
  endfunction

  function automatic bit in_tx_window();
    return tx_window_open && $realtime >= tx_window_start &&
           (tx_window_end < 0 || $realtime <= tx_window_end);
  endfunction

  function automatic void link_error(input string text);
    if (in_tx_window())
      return;
    link_errors++;
    miss($sformatf("output link: %s", text));
  endfunction

  function automatic void end_block_early(input string why);
    if (out_groups < 0)
      return;
    cut_blocks++;
    link_error($sformatf("block with header %08x cut after %0d groups by %s", current.word[0],
                         out_groups, why));
    out_groups = -1;
  endfunction

  function automatic void output_group();
    logic [159:0] group;
    logic [15:0]  symbol = frame_shift;
    for (int bit_time = 0; bit_time < 16; bit_time++)
      for (int lane = 0; lane < 10; lane++)
        group[40 * (bit_time / 4) + 4 * lane + bit_time % 4] = lane_shift[lane][bit_time];

    check_training(out_bits);
    if (symbol == SYMBOL_IDLE) begin
      invalid_run = 0;
      end_block_early("an IDLE symbol");
    end else if (symbol == SYMBOL_SOB) begin
      invalid_run = 0;
      end_block_early("a SOB symbol");
      if (restart_groups >= 0)
        note($sformatf("first block after the link restarted, behind %0d IDLE groups", restart_groups));
      restart_groups = -1;
      current = new();
      current.start_time = $realtime;
      for (int slot = 0; slot < 5; slot++)
        current.word[slot] = group[32 * slot +: 32];
      current.report = current.word[0][0];
      current.words = current.report ? REPORT_WORDS : OUTPUT_WORDS;
      out_groups = 1;
    end else if (symbol == SYMBOL_DATA) begin
      invalid_run = 0;
      if (out_groups < 0) begin
        link_error("DATA symbol outside a block");
      end else begin
        for (int slot = 0; slot < 5; slot++)
          current.word[5 * out_groups + slot] = group[32 * slot +: 32];
        out_groups++;
        if (out_groups == current.words / 5) begin
          current.end_time = $realtime;
          received_queue.push_back(current);
          received_pending++;
          whole_blocks++;
          out_groups = -1;
        end
      end
    end else begin
      invalid_run++;
      link_error($sformatf("invalid frame symbol %04x", symbol));
      end_block_early("an invalid symbol");
      if (invalid_run >= 4) begin
        out_aligned = 1'b0;
        valid_run = 0;
        link_error("alignment lost");
      end
    end
  endfunction

  // Both edges of the forwarded clock sample the lanes. The frame lane alone
  // gives the group phase, after 8 valid symbols 16 bits apart. An edge more
  // than 10 ns after the one before ends a clock stop.
  always @(posedge link_clk or negedge link_clk) begin
    if (started && reset_n) begin
      if (last_edge_time >= 0 && $realtime - last_edge_time > 10.0) begin
        restart_bit = out_bits + 1;
        restart_groups = 0;
        stop_bits = -1;
        if (out_aligned && out_groups > 0) begin
          stop_header = current.word[0];
          stop_bits = 16 * out_groups + int'((out_bits - out_phase + 16) % 16);
        end
      end
      last_edge_time = $realtime;
      frame_shift = {link_frame ^ (plant == "symbol" && out_bits == 200000), frame_shift[15:1]};
      for (int lane = 0; lane < 10; lane++)
        lane_shift[lane] = {link_data[lane], lane_shift[lane][15:1]};
      out_bits++;
      bit_history[out_bits % HISTORY_BITS] = {frame_shift[15], link_data};

      if (!out_aligned) begin
        if (is_symbol(frame_shift)) begin
          valid_run = (out_bits - last_valid_bit == 16) ? valid_run + 1 : 1;
          last_valid_bit = out_bits;
          if (valid_run >= 8) begin
            out_aligned = 1'b1;
            out_phase = out_bits % 16;
            invalid_run = 0;
            out_groups = -1;
            if (aligned_time >= 0)
              realigns++;
            aligned_time = $realtime;
            check_training_back();
          end
        end
      end else if (out_bits % 16 == out_phase) begin
        output_group();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // EXPECTED BLOCKS
  // ---------------------------------------------------------------------------

  // Each alternative is 515 words, or 260 for a report, as its header says.
  logic [31:0] expected_words[$];
  int          alternative_start[$];     // first word of each alternative
  int          alternative_words[$];
  int          entry_first[$];           // first alternative of each entry
  int          entry_count[$];           // alternatives of each entry
  bit          entry_optional[$];
  bit          entry_any[$];
  int          entry_next = 0;           // next entry to match
  bit          reports_expected = 1'b0;  // the case expects quality reports

  function automatic logic [31:0] entry_header(input int entry);
    return expected_words[alternative_start[entry_first[entry]]];
  endfunction

  // Sounding, AL and block type, which tell the blocks of a case apart
  function automatic logic [24:0] header_key(input logic [31:0] header);
    return {header[31:8], header[0]};
  endfunction

  function automatic string block_name(input logic [31:0] header);
    if (header[0])
      return $sformatf("report of sounding %04x", header[31:16]);
    return $sformatf("sounding %04x AL %0d", header[31:16], header[15:8]);
  endfunction

  function automatic string strip(input string text);
    int first = 0;
    int last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == "\n" || text[last] == "\r" || text[last] == " " ||
                             text[last] == "\t"))
      last--;
    return (last < first) ? "" : text.substr(first, last);
  endfunction

  function automatic void add_alternative(input bit is_or, input bit is_optional, input bit is_any);
    if (is_or) begin
      entry_count[entry_count.size() - 1]++;
    end else begin
      entry_first.push_back(alternative_start.size());
      entry_count.push_back(1);
      entry_optional.push_back(is_optional);
      entry_any.push_back(is_any);
    end
    alternative_start.push_back(expected_words.size());
    alternative_words.push_back(0);
  endfunction

  // A block's length is known from its header word, so the file needs no
  // length field.
  function automatic int add_expected_word(input logic [31:0] word);
    int last = alternative_words.size() - 1;
    expected_words.push_back(word);
    alternative_words[last]++;
    if (alternative_words[last] == 1) begin
      if (word[0])
        reports_expected = 1'b1;
      return (word[0] ? REPORT_WORDS : OUTPUT_WORDS) - 1;
    end
    return -1;
  endfunction

  task automatic load_expected(input string path);
    int    file = $fopen(path, "r");
    string line;
    int    line_number = 0;
    int    words_left = 0;
    bit    in_block = 0;

    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fgets(line, file) != 0) begin
      line_number++;
      line = strip(line);
      if (line.len() == 0)
        continue;
      if (in_block) begin
        logic [31:0] word;
        int          length;
        if (line.len() != 8 || $sscanf(line, "%h", word) != 1)
          $fatal(1, "%s:%0d: expected a hex word, found '%s'", path, line_number, line);
        length = add_expected_word(word);
        if (length >= 0)
          words_left = length;
        else
          words_left--;
        in_block = words_left > 0;
      end else if (line.substr(0, 4) == "block") begin
        bit    is_or = 0;
        bit    is_optional = 0;
        bit    is_any = 0;
        string flags = (line.len() > 5) ? line.substr(5, line.len() - 1) : "";
        string token;
        int    position = 0;
        while (position < flags.len()) begin
          token = "";
          while (position < flags.len() && flags[position] == " ")
            position++;
          while (position < flags.len() && flags[position] != " ") begin
            token = {token, string'(flags[position])};
            position++;
          end
          if (token == "or") is_or = 1;
          else if (token == "optional") is_optional = 1;
          else if (token == "any") is_any = 1;
          else if (token != "")
            $fatal(1, "%s:%0d: unknown block flag '%s'", path, line_number, token);
        end
        if (is_or && entry_first.size() == 0)
          $fatal(1, "%s:%0d: 'or' without an entry before it", path, line_number);
        add_alternative(is_or, is_optional, is_any);
        in_block = 1;
      end else begin
        $fatal(1, "%s:%0d: unparsed line '%s'", path, line_number, line);
      end
    end
    $fclose(file);
    if (in_block)
      $fatal(1, "%s: the last block ends early", path);
    note($sformatf("%0d expected entries, %0d alternatives%s", entry_first.size(), alternative_start.size(),
                   reports_expected ? ", quality reports expected" : ""));
  endtask

  // ---------------------------------------------------------------------------
  // BLOCK CHECKS
  // ---------------------------------------------------------------------------

  int      blocks_received = 0;
  int      blocks_matched = 0;
  int      blocks_unchecked = 0;
  int      reports_received = 0;
  int      word_reports = 0;
  realtime last_block_time = 0;
  bit      have_previous = 1'b0;
  // Last output block, which the bound monitors read
  logic [15:0] previous_number;
  logic [7:0]  previous_al;
  bit          previous_calset;
  realtime     previous_end;
  // Last report, and whether it came after the last output block
  bit          report_since_previous = 1'b0;
  logic [15:0] report_number;
  realtime     report_end;
  int      soundings_complete = 0;
  realtime worst_latency = 0;
  realtime worst_report_latency = 0;

  function automatic int alternative_differences(input output_block block, input int alternative);
    int count = 0;
    if (block.words != alternative_words[alternative])
      return block.words > alternative_words[alternative] ? block.words : alternative_words[alternative];
    for (int index = 0; index < block.words; index++)
      if (block.word[index] !== expected_words[alternative_start[alternative] + index])
        count++;
    return count;
  endfunction

  function automatic void report_words(input output_block block, input int entry, input int alternative);
    int shown = 0;
    if (block.words != alternative_words[alternative]) begin
      $display("     block %0d (entry %0d) has %0d words, expected %0d", blocks_received - 1, entry, block.words,
               alternative_words[alternative]);
      return;
    end
    for (int index = 0; index < block.words && shown < 6; index++) begin
      logic [31:0] expected = expected_words[alternative_start[alternative] + index];
      if (block.word[index] !== expected) begin
        $display("     block %0d (entry %0d), word %0d: expected %08x, got %08x", blocks_received - 1,
                 entry, index, expected, block.word[index]);
        shown++;
      end
    end
  endfunction

  function automatic void compare_block(input output_block block);
    logic [24:0] key = header_key(block.word[0]);
    int entry = entry_next;

    if (entry_next >= entry_first.size()) begin
      blocks_unchecked++;
      return;
    end

    // Skip the optional entries of other blocks.
    while (entry < entry_first.size() && entry_optional[entry] && header_key(entry_header(entry)) != key)
      entry++;

    if (entry >= entry_first.size() || header_key(entry_header(entry)) != key) begin
      int found = -1;
      int expected_entry = (entry < entry_first.size()) ? entry : entry_next;
      for (int later = entry; later < entry_first.size() && later < entry + 600; later++)
        if (header_key(entry_header(later)) == key) begin
          found = later;
          break;
        end
      miss($sformatf("block %0d is the %s, expected the %s (entry %0d)", blocks_received - 1,
                     block_name(block.word[0]), block_name(entry_header(expected_entry)), expected_entry));
      if (found < 0)
        return;
      for (int skipped = entry; skipped < found; skipped++)
        if (!entry_optional[skipped])
          miss($sformatf("entry %0d (header %08x) never arrived", skipped, entry_header(skipped)));
      entry = found;
    end

    entry_next = entry + 1;
    if (entry_any[entry]) begin
      blocks_matched++;
      return;
    end

    begin
      int best = entry_first[entry];
      int best_count = OUTPUT_WORDS + 1;
      for (int alternative = entry_first[entry];
           alternative < entry_first[entry] + entry_count[entry]; alternative++) begin
        int count = alternative_differences(block, alternative);
        if (count < best_count) begin
          best_count = count;
          best = alternative;
        end
      end
      if (best_count == 0) begin
        blocks_matched++;
      end else begin
        string closest = "";
        if (entry_count[entry] > 1)
          closest = " of its closest alternative";
        miss($sformatf("block %0d (%s) differs from entry %0d in %0d words%s", blocks_received - 1,
                       block_name(block.word[0]), entry, best_count, closest));
        if (word_reports < report_limit) begin
          report_words(block, entry, best);
          word_reports++;
        end
      end
    end
  endfunction

  // The 1 ms runs from the last pilot block of the number, or from the end
  // of its window when the front end did not deliver it whole.
  function automatic realtime latency_reference(input int number, output bit whole);
    realtime reference = pilot_end[number];
    whole = pilot_complete.exists(number) && &pilot_complete[number];
    if (!whole && pilot_start[number] + pilot_window[number] * 1000.0 > reference)
      reference = pilot_start[number] + pilot_window[number] * 1000.0;
    return reference;
  endfunction

  // The CRC word is 513 of an output block and 257 of a report.
  function automatic bit block_crc_good(input output_block block, output logic [31:0] residue);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int index = 0; index <= (block.report ? 257 : 513); index++)
      crc = crc_word(crc, block.word[index]);
    residue = crc;
    return crc == CRC_RESIDUE;
  endfunction

  // Checks that need no expected content: CRC, padding, flags, order,
  // calibration set and latency.
  function automatic void check_block(input output_block block);
    logic [31:0] residue;
    logic [31:0] header = block.word[0];
    logic [15:0] number = header[31:16];
    logic [7:0]  al = header[15:8];
    bit          stale = header[7];
    bit          noest = header[6];
    bit          calset = header[2];
    string       name = $sformatf("block %0d (sounding %04x AL %0d)", blocks_received - 1, number, al);

    if (block.report) begin
      check_report(block);
      return;
    end
    if (!block_crc_good(block, residue))
      miss($sformatf("%s fails its CRC, residue %08x", name, residue));
    if (block.word[514] != 0)
      miss($sformatf("%s has padding %08x", name, block.word[514]));
    if (header[1:0] != 2'b00)
      miss($sformatf("%s has header bits 1:0 set: %08x", name, header));
    if (noest && !stale)
      miss($sformatf("%s is no-estimate without the stale flag", name));
    if (noest)
      for (int index = 1; index <= 512; index++)
        if (block.word[index] != 0) begin
          miss($sformatf("%s is no-estimate with output %0d = %08x", name, index - 1, block.word[index]));
          break;
        end

    // Order
    // Within a run of blocks that no core or transmit reset breaks, ALs go
    // 0 to 255, a sounding changes only after AL 255, and where the case
    // expects reports, only after the report that follows AL 255.
    if (report_since_previous && readout_break_time < report_end) begin
      if (al != 0)
        miss($sformatf("%s follows the report of sounding %04x, expected AL 0", name, report_number));
      else if (number == report_number)
        miss($sformatf("%s repeats the number of the report before it", name));
    end else if (!report_since_previous && have_previous && readout_break_time < previous_end) begin
      if (previous_al == 8'd255) begin
        if (reports_expected)
          miss($sformatf("%s follows AL 255 of sounding %04x without its report", name, previous_number));
        else if (al != 0)
          miss($sformatf("%s follows AL 255 of sounding %04x, expected AL 0", name, previous_number));
        else if (number == previous_number)
          miss($sformatf("%s repeats the number of the sounding before it", name));
      end else begin
        if (number != previous_number || al != previous_al + 8'd1)
          miss($sformatf("%s follows sounding %04x AL %0d, expected AL %0d of that sounding", name,
                         previous_number, previous_al, previous_al + 8'd1));
        else if (calset != previous_calset)
          miss($sformatf("%s changes the calibration set within its sounding", name));
      end
    end

    // Latency
    // The last output of a sounding must leave within 1 ms of the last pilot
    // block with its number. A sounding that the front end did not deliver
    // whole cannot resolve before its ingest window ends, so the 1 ms then
    // run from the later of the two.
    if (al == 8'd255 && pilot_end.exists(int'(number))) begin
      bit      whole;
      realtime reference = latency_reference(int'(number), whole);
      realtime latency = block.end_time - reference;
      soundings_complete++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > latency_limit_ns) begin
        string limit = "its last pilot block";
        if (!whole)
          limit = {limit, " or its window"};
        miss($sformatf("sounding %04x ends %0.1f us after %s", number, latency / 1000.0, limit));
      end
    end

    have_previous = 1'b1;
    report_since_previous = 1'b0;
    previous_number = number;
    previous_al = al;
    previous_calset = calset;
    previous_end = block.end_time;
  endfunction

  // Report block
  // Payload word w carries layer l, subband b and quantity k with
  // w - 1 = 32l + 2b + k, the layer's antenna count and a floating code
  // {e, m} with e at most 6 and m of at least 10 significant bits for e >= 1.
  function automatic void check_report(input output_block block);
    logic [31:0] residue;
    logic [31:0] header = block.word[0];
    logic [15:0] number = header[31:16];
    string       name = $sformatf("block %0d (report of sounding %04x)", blocks_received - 1, number);
    int          field_misses = 0;

    reports_received++;
    if (!block_crc_good(block, residue))
      miss($sformatf("%s fails its CRC, residue %08x", name, residue));
    if (block.word[258] != 0 || block.word[259] != 0)
      miss($sformatf("%s has padding %08x %08x", name, block.word[258], block.word[259]));
    if (header[15:1] != '0)
      miss($sformatf("%s has header bits 15:1 set: %08x", name, header));

    for (int position = 0; position < 256 && field_misses < 3; position++) begin
      logic [31:0] word = block.word[position + 1];
      logic [5:0]  count = word[21:16];
      logic [2:0]  exponent = word[15:13];
      logic [12:0] mantissa = word[12:0];
      string       problem = "";
      if (word[31:30] != 2'b00 || word[29:27] != 3'(position / 32) || word[26:23] != 4'((position % 32) / 2) ||
          word[22] != 1'(position % 2))
        problem = "layer, subband or quantity field";
      else if (count > 6'd32)
        problem = "antenna count above 32";
      else if (count != block.word[32 * (position / 32) + 1][21:16])
        problem = "antenna count differs within the layer";
      else if (exponent > 3'd6 || (exponent != 0 && mantissa[12:9] == 4'd0))
        problem = "floating code";
      else if (count == 0 && word[15:0] != 16'd0)
        problem = "sum of a layer without antennas";
      if (problem != "") begin
        miss($sformatf("%s, payload word %0d = %08x: %s", name, position + 1, word, problem));
        field_misses++;
      end
    end

    // Order
    // The report follows AL 255 of its own sounding, once.
    if (have_previous && readout_break_time < (report_since_previous ? report_end : previous_end)) begin
      if (report_since_previous)
        miss($sformatf("%s follows the report of sounding %04x", name, report_number));
      else if (previous_al != 8'd255 || previous_number != number)
        miss($sformatf("%s follows sounding %04x AL %0d, expected it after AL 255 of its sounding", name,
                       previous_number, previous_al));
    end

    // Latency
    // The report inherits the 1 ms of the last output of its sounding.
    if (pilot_end.exists(int'(number))) begin
      bit      whole;
      realtime latency = block.end_time - latency_reference(int'(number), whole);
      if (latency > worst_report_latency)
        worst_report_latency = latency;
      if (latency > latency_limit_ns) begin
        string limit = "its last pilot block";
        if (!whole)
          limit = {limit, " or its window"};
        miss($sformatf("the report of sounding %04x ends %0.1f us after %s", number, latency / 1000.0, limit));
      end
    end

    report_since_previous = 1'b1;
    report_number = number;
    report_end = block.end_time;
  endfunction

  // Planted faults change what the receiver saw, never the design.
  function automatic void plant_block(input output_block block);
    if (blocks_received == 4 && plant == "word")
      block.word[100][5] = ~block.word[100][5];
    if (blocks_received == 4 && plant == "crc")
      block.word[513][31] = ~block.word[513][31];
    if (blocks_received == 6 && plant == "header")
      block.word[0][15:8] = block.word[0][15:8] + 8'd2;
    if (blocks_received == 3 && plant == "noest")
      block.word[0][6] = 1'b1;
    if (blocks_received == 5 && plant == "padding")
      block.word[514] = 32'h1;
    if (block.report && reports_received == 0) begin
      case (plant)
        "report_word":    block.word[100][3] = ~block.word[100][3];
        "report_crc":     block.word[257][31] = ~block.word[257][31];
        "report_padding": block.word[259] = 32'h1;
        "report_field":   block.word[37][26:23] = block.word[37][26:23] + 4'd1;
        "report_count":   block.word[40][21:16] = block.word[40][21:16] ^ 6'd1;
        "report_code":    block.word[41][15:13] = 3'd7;
        default: ;
      endcase
    end
  endfunction

  initial begin : block_checker
    output_block block;
    wait (started);
    forever begin
      wait (received_pending != 0);
      block = received_queue.pop_front();
      received_pending--;
      blocks_received++;
      last_block_time = $realtime;
      if (plant == "drop" && blocks_received == 8)
        continue;
      plant_block(block);
      check_block(block);
      compare_block(block);
    end
  end

  task automatic expect_drain(input int count);
    realtime last_progress = $realtime;
    int      last_entry = entry_next;
    if (count > entry_first.size()) begin
      miss($sformatf("expect_drain %0d beyond the %0d expected entries", count, entry_first.size()));
      count = entry_first.size();
    end
    while (entry_next < count) begin
      bit optional_left = 1'b1;
      for (int entry = entry_next; entry < count; entry++)
        if (!entry_optional[entry])
          optional_left = 1'b0;
      if (entry_next != last_entry) begin
        last_entry = entry_next;
        last_progress = $realtime;
      end
      // Optional entries that a reset lost never arrive.
      if (optional_left && $realtime - last_progress > 100.0e3)
        break;
      if ($realtime - last_progress > 3.0e6) begin
        miss($sformatf("expect_drain %0d: no progress for 3 ms at entry %0d", count, entry_next));
        break;
      end
      #1000.0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // ALARMS AND OVERRUN
  // ---------------------------------------------------------------------------

  // Pins as {alarm_fault, alarm_deadline, alarm_link}.
  task automatic check_alarm_pins(input logic [31:0] expected);
    logic [2:0] pins;
    if (plant == "alarm_pin")
      force alarm_deadline = 1'b0;
    pins = {alarm_fault, alarm_deadline, alarm_link};
    if (pins !== expected[2:0])
      miss($sformatf("alarm pins fault, deadline, link are %b, expected %b", pins, expected[2:0]));
    if (plant == "alarm_pin")
      release alarm_deadline;
  endtask

  // Pins at a set time after the host port's copy of the core reset falls,
  // which a case gives in ns.
  realtime core_release_time = -1.0;

  always @(negedge probe_rst_core)
    if (started)
      core_release_time = $realtime;

  task automatic alarm_pins_after_core_reset(input int ns, input logic [31:0] expected);
    if (core_release_time < 0 || probe_rst_core) begin
      miss("alarm pins to be checked after a core reset, but no core reset has ended");
      return;
    end
    if ($realtime > core_release_time + ns) begin
      miss($sformatf("alarm pins to be checked %0d ns after the core reset ended, already %0.0f ns", ns,
                     $realtime - core_release_time));
      return;
    end
    #(core_release_time + ns - $realtime);
    check_alarm_pins(expected);
  endtask

  // ---------------------------------------------------------------------------
  // OUTPUT BLOCK COUNTS
  // ---------------------------------------------------------------------------

  // Every block and report that the core assigns to the output buffer either
  // leaves the pins whole or is lost and counted in CORE_LOST, and TX_SENT
  // counts the whole ones since the transmit reset. The case writer gives the
  // number assigned since the last core reset.
  int whole_at_core_reset = 0;
  int whole_at_tx_reset = 0;

  always @(posedge probe_rst_core)
    whole_at_core_reset = whole_blocks;

  always @(negedge probe_rst_tx)
    whole_at_tx_reset = whole_blocks;

  task automatic lost_read(input int assigned);
    int whole = whole_blocks - whole_at_core_reset + (plant == "lost" ? 1 : 0);
    note($sformatf("%0d blocks and reports assigned, %0d received whole since the core reset", assigned, whole));
    spi_check(15'h002D, 32'(assigned - whole), 32'hFFFFFFFF);
  endtask

  task automatic sent_read();
    spi_check(15'h0030, 32'(whole_blocks - whole_at_tx_reset + (plant == "sent" ? 1 : 0)), 32'hFFFFFFFF);
  endtask

  // Hold on a block of the output link
  // The 56th SCK rise of a reset write waits until the receiver has taken
  // the given number of bits of the block with the given key, counted from
  // the first bit of its SOB group.
  localparam real BLOCK_WAIT_NS = 2.0e6;

  task automatic wait_for_block_bits(input logic [24:0] key, input int bits);
    realtime began = $realtime;
    while (!(out_groups > 0 && header_key(current.word[0]) == key &&
             16 * out_groups + int'((out_bits - out_phase + 16) % 16) >= bits) &&
           $realtime - began < BLOCK_WAIT_NS)
      @(link_clk);
    if ($realtime - began >= BLOCK_WAIT_NS)
      miss($sformatf("the %s did not reach bit %0d within %0.0f us of the reset write", block_name({key[24:1], 7'd0, key[0]}),
                     bits, BLOCK_WAIT_NS / 1000.0));
    else
      note($sformatf("reset write held %0.2f us for bit %0d of the %s", ($realtime - began) / 1000.0, bits,
                     block_name({key[24:1], 7'd0, key[0]})));
  endtask

  // The reset must cut the block in its last group.
  function automatic void check_cut(input logic [24:0] key);
    int groups = key[0] ? REPORT_GROUPS : OUTPUT_GROUPS;
    int bits = stop_bits - (plant == "cut" ? 16 : 0);
    string name = block_name({key[24:1], 7'd0, key[0]});
    if (stop_bits < 0 || header_key(stop_header) != key)
      miss($sformatf("the transmit reset did not stop the output link inside the %s", name));
    else if (bits < 16 * (groups - 1))
      miss($sformatf("the transmit reset cut the %s after %0d bits, before its last group", name, bits));
    else
      note($sformatf("the transmit reset cut the %s after %0d groups and %0d bits", name, bits / 16,
                     bits % 16));
  endfunction

  // A correct readout lane never overfills the write queues of the output
  // buffer, so the overrun is forced here. Both writers are driven with a
  // single word of a new pair in every core cycle, into the slot that the
  // next block will use and rewrite in full, which is twice what the write
  // port takes. The readout must be idle.
  task automatic overrun_output_buffer();
`ifndef TB_NETLIST
    if (dut.ob_free != 8'hFF)
      miss($sformatf("overrun forced with output buffer slots busy (free %02x)", dut.ob_free));
    @(posedge probe_core_clk);
    for (int cycle = 0; cycle < ((plant == "overrun") ? 2 : 16); cycle++) begin
      force dut.u_tx_link.ob_we = 2'b11;
      force dut.u_tx_link.ob_slot0 = 3'd0;
      force dut.u_tx_link.ob_slot1 = 3'd1;
      force dut.u_tx_link.ob_word0 = 10'(1 + 2 * cycle);
      force dut.u_tx_link.ob_word1 = 10'(1 + 2 * cycle);
      force dut.u_tx_link.ob_wdata0 = 32'h0;
      force dut.u_tx_link.ob_wdata1 = 32'h0;
      @(posedge probe_core_clk);
    end
    release dut.u_tx_link.ob_we;
    release dut.u_tx_link.ob_slot0;
    release dut.u_tx_link.ob_slot1;
    release dut.u_tx_link.ob_word0;
    release dut.u_tx_link.ob_word1;
    release dut.u_tx_link.ob_wdata0;
    release dut.u_tx_link.ob_wdata1;
    if (dut.ob_overrun !== 1'b1)
      miss("output buffer overrun not flagged after the forced writes");
`else
    miss("overrun cannot be forced on the netlist");
`endif
  endtask

  // ---------------------------------------------------------------------------
  // STIMULUS
  // ---------------------------------------------------------------------------

  int stimulus_file;
  int stimulus_line = 0;

  string pushed_line = "";

  function automatic string next_line();
    string line;
    if (pushed_line.len() != 0) begin
      line = pushed_line;
      pushed_line = "";
      return line;
    end
    while ($fgets(line, stimulus_file) != 0) begin
      stimulus_line++;
      line = strip(line);
      if (line.len() != 0)
        return line;
    end
    return "";
  endfunction

  typedef string token_list[$];

  function automatic token_list split(input string line);
    token_list tokens;
    string     token = "";
    for (int index = 0; index <= line.len(); index++) begin
      if (index == line.len() || line[index] == " " || line[index] == "\t") begin
        if (token.len() != 0)
          tokens.push_back(token);
        token = "";
      end else begin
        token = {token, string'(line[index])};
      end
    end
    return tokens;
  endfunction

  function automatic logic [31:0] hex_argument(input token_list tokens, input int index);
    logic [31:0] value;
    if (index >= tokens.size() || $sscanf(tokens[index], "%h", value) != 1)
      $fatal(1, "stimulus line %0d: argument %0d of '%s' is missing or not hex", stimulus_line,
             index, tokens[0]);
    return value;
  endfunction

  function automatic int decimal_argument(input token_list tokens, input int index);
    int value;
    if (index >= tokens.size() || $sscanf(tokens[index], "%d", value) != 1)
      $fatal(1, "stimulus line %0d: argument %0d of '%s' is missing or not decimal", stimulus_line,
             index, tokens[0]);
    return value;
  endfunction

  task automatic read_block(output logic [31:0] words[PILOT_WORDS]);
    string word_line;
    for (int index = 0; index < PILOT_WORDS; index++) begin
      word_line = next_line();
      if (word_line.len() != 8 || $sscanf(word_line, "%h", words[index]) != 1)
        $fatal(1, "stimulus line %0d: expected a hex word, found '%s'", stimulus_line, word_line);
    end
    word_line = next_line();
    if (word_line != "end")
      $fatal(1, "stimulus line %0d: expected 'end', found '%s'", stimulus_line, word_line);
  endtask

  task automatic run_command(input string line);
    token_list tokens = split(line);
    string     command = tokens[0];
    int        arguments = tokens.size() - 1;

    logic [31:0] words[PILOT_WORDS];

    if (command == "block") begin
      read_block(words);
      send_block(words);
    end else if (command == "spi_write" && arguments == 2) begin
      spi_write(hex_argument(tokens, 1), hex_argument(tokens, 2));
    end else if (command == "spi_read" && (arguments == 2 || arguments == 3)) begin
      spi_check(hex_argument(tokens, 1), hex_argument(tokens, 2),
                arguments == 3 ? hex_argument(tokens, 3) : 32'hFFFFFFFF);
    end else if (command == "idle" && arguments == 1) begin
      send_idle(decimal_argument(tokens, 1));
    end else if (command == "cut" && arguments == 1) begin
      cut_groups = decimal_argument(tokens, 1);
    end else if (command == "corrupt" && arguments == 1) begin
      corrupt_word = decimal_argument(tokens, 1);
    end else if (command == "clock_stop" && arguments == 1) begin
      stop_clock(decimal_argument(tokens, 1));
    end else if (command == "frame_pulse" && arguments == 0) begin
      frame_pulse = 1'b1;
      #100.0;
      frame_pulse = 1'b0;
      #100.0;
    end else if (command == "reset" && (arguments == 2 ||
                                        (arguments == 3 && tokens[1] == "core" && tokens[3] == "update"))) begin
      bit with_block = 1'b0;
      if (tokens[1] == "rx" || tokens[1] == "board") begin
        string following = next_line();
        if (following == "block") begin
          read_block(words);
          with_block = 1'b1;
        end else begin
          pushed_line = following;
        end
      end
      domain_reset(tokens[1], decimal_argument(tokens, 2), with_block, words, arguments == 3);
    end else if (command == "reset_at" && arguments == 3 && (tokens[2] == "core" || tokens[2] == "tx")) begin
      if (!(tokens[1] inside {"filling", "due", "writing", "committed", "clearing", "sending"}))
        $fatal(1, "stimulus line %0d: unknown report state '%s'", stimulus_line, tokens[1]);
      domain_reset(tokens[2], decimal_argument(tokens, 3), 1'b0, words, 1'b0, tokens[1]);
    end else if (command == "reset_in_block" && arguments == 5 && tokens[1] == "tx") begin
      logic [31:0] number = hex_argument(tokens, 3);
      logic [24:0] key = {number[15:0], 8'd0, 1'b1};
      if (tokens[4] != "report")
        key = {number[15:0], 8'(decimal_argument(tokens, 4)), 1'b0};
      domain_reset("tx", decimal_argument(tokens, 2), 1'b0, words, 1'b0, "", int'(key),
                   decimal_argument(tokens, 5));
      check_cut(key);
    end else if (command == "lost_read" && arguments == 1) begin
      lost_read(decimal_argument(tokens, 1));
    end else if (command == "sent_read" && arguments == 0) begin
      sent_read();
    end else if (command == "alarm_pins_after_core_reset" && arguments == 2) begin
      alarm_pins_after_core_reset(decimal_argument(tokens, 1), hex_argument(tokens, 2));
    end else if (command == "expect_open" && arguments == 2) begin
      open_expected.push_back(int'(hex_argument(tokens, 1)) * 4 + decimal_argument(tokens, 2));
    end else if (command == "cut_idle" && arguments == 1) begin
      cut_idle_bits = decimal_argument(tokens, 1);
      if (cut_idle_bits < 1 || cut_idle_bits > 15)
        $fatal(1, "stimulus line %0d: cut_idle takes 1 to 15 bits", stimulus_line);
      wait (cut_idle_bits < 0);
    end else if (command == "alarm_pins" && arguments == 1) begin
      check_alarm_pins(hex_argument(tokens, 1));
    end else if (command == "overrun" && arguments == 0) begin
      overrun_output_buffer();
    end else if (command == "wait_us" && arguments == 1) begin
      #(decimal_argument(tokens, 1) * 1000.0);
    end else if (command == "window_override" && arguments == 1) begin
      window_override(decimal_argument(tokens, 1));
    end else if (command == "expect_meetings" && arguments == 1) begin
      meetings_expected = decimal_argument(tokens, 1);
    end else if (command == "expect_drain" && arguments <= 1) begin
      expect_drain(arguments == 1 ? decimal_argument(tokens, 1) : entry_first.size());
    end else begin
      $fatal(1, "stimulus line %0d: unknown or malformed command '%s'", stimulus_line, line);
    end
  endtask

  // Planted design error
  // One forced cycle of ob_flush with ob_ready high trips the output
  // sequencer's own $error, which must fail the case.
`ifndef TB_NETLIST
  initial begin
    wait (started);
    if (plant == "rtl_error") begin
      wait (blocks_received == 2);
      @(posedge probe_core_clk);
      wait (dut.ob_ready);
      force dut.u_core_engine.u_out.ob_flush = 1'b1;
      @(posedge probe_core_clk);
      release dut.u_core_engine.u_out.ob_flush;
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // LOOPBACK
  // ---------------------------------------------------------------------------

  // The scenario loopback sends blocks that the testbench builds itself
  // through its own transmitter into the receiver, so the framing, the
  // parser and the checks of report blocks run on blocks of known content.

  localparam real LOOP_BIT_NS = 1.0e3 / 600.0;
  localparam int  LOOP_NUMBER = 16'h1234;

  task automatic loop_group(input logic [159:0] group, input logic [15:0] symbol);
    for (int bit_time = 0; bit_time < 16; bit_time++) begin
      logic [10:0] pins = group_bits(symbol == SYMBOL_IDLE ? training_group() : group, symbol, bit_time);
      loop_data = pins[9:0];
      loop_frame = pins[10];
      #(LOOP_BIT_NS / 2.0);
      loop_clk = ~loop_clk;
      #(LOOP_BIT_NS / 2.0);
    end
  endtask

  task automatic loop_block(input logic [31:0] words[$], input int groups);
    for (int group_index = 0; group_index < groups; group_index++) begin
      logic [159:0] group = '0;
      for (int slot = 0; slot < 5; slot++)
        if (5 * group_index + slot < words.size())
          group[32 * slot +: 32] = words[5 * group_index + slot];
      loop_group(group, group_index == 0 ? SYMBOL_SOB : SYMBOL_DATA);
    end
    repeat (xorshift(random_state) % 3)
      loop_group('0, SYMBOL_IDLE);
  endtask

  function automatic void seal_block(inout logic [31:0] words[$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (words[index])
      crc = crc_word(crc, words[index]);
    words.push_back(~crc);
    words.push_back(32'h0);
    if (words[0][0])
      words.push_back(32'h0);
  endfunction

  function automatic void loop_output(input int number, input int al, output logic [31:0] words[$]);
    words.delete();
    words.push_back({16'(number), 8'(al), 8'h00});
    for (int index = 0; index < 512; index++)
      words.push_back(xorshift(random_state));
    seal_block(words);
  endfunction

  // {e, m} with e the smallest exponent that leaves m below 2**13
  function automatic logic [15:0] float_code(input longint unsigned value);
    int exponent = 0;
    while (exponent < 6 && value >= (64'd1 << (13 + 4 * exponent)))
      exponent++;
    return {3'(exponent), 13'(value >> (4 * exponent))};
  endfunction

  // Layer 3 has no antenna and layer 5 all 32.
  function automatic void loop_report(input int number, output logic [31:0] words[$]);
    int counts[8];
    words.delete();
    words.push_back({16'(number), 16'h0001});
    for (int layer = 0; layer < 8; layer++)
      counts[layer] = layer == 3 ? 0 : (layer == 5 ? 32 : 1 + int'(xorshift(random_state) % 31));
    for (int position = 0; position < 256; position++) begin
      int              layer = position / 32;
      longint unsigned sum = {xorshift(random_state), xorshift(random_state)};
      sum = (sum >> 28) >> (xorshift(random_state) % 36);
      if (counts[layer] == 0)
        sum = 0;
      words.push_back({2'b00, 3'(layer), 4'((position % 32) / 2), 1'(position % 2), 6'(counts[layer]),
                       float_code(sum)});
    end
    seal_block(words);
  endfunction

  function automatic void write_entry(input int file, input string line, input logic [31:0] words[$]);
    $fdisplay(file, "%s", line);
    foreach (words[index])
      $fdisplay(file, "%08x", words[index]);
  endfunction

  task automatic loopback_blocks(input string path);
    int          file;
    logic [31:0] last_but_one[$];
    logic [31:0] last[$];
    logic [31:0] report[$];
    logic [31:0] wrong[$];
    logic [31:0] other[$];
    logic [31:0] first[$];
    logic [31:0] second[$];

    loop_output(LOOP_NUMBER, 254, last_but_one);
    loop_output(LOOP_NUMBER, 255, last);
    loop_report(LOOP_NUMBER, report);
    wrong = report;
    wrong[77] = wrong[77] ^ 32'h00000100;
    loop_report(LOOP_NUMBER - 1, other);
    loop_output(LOOP_NUMBER + 1, 0, first);
    loop_output(LOOP_NUMBER + 1, 1, second);

    // The expected file goes through the same parser as a case's. The
    // report has a wrong first alternative, a report of another sounding is
    // optional and never comes, and an optional report of the next sounding
    // sits before its AL 0, which has the same sounding and AL fields.
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "cannot write %s", path);
    write_entry(file, "block", last_but_one);
    write_entry(file, "block", last);
    write_entry(file, "block", wrong);
    write_entry(file, "block or", report);
    write_entry(file, "block optional", other);
    loop_report(LOOP_NUMBER + 1, other);
    write_entry(file, "block optional", other);
    write_entry(file, "block", first);
    write_entry(file, "block", second);
    $fclose(file);
    load_expected(path);

    // The latency checks run from the start of the scenario.
    pilot_end[LOOP_NUMBER] = $realtime;
    pilot_complete[LOOP_NUMBER] = '1;
    if (plant == "report_latency")
      latency_limit_ns = 1000.0;

    repeat (12)
      loop_group('0, SYMBOL_IDLE);
    loop_block(last_but_one, OUTPUT_GROUPS);
    if (plant != "report_order")
      loop_block(last, OUTPUT_GROUPS);
    if (plant != "report_missing")
      loop_block(report, plant == "report_long" ? OUTPUT_GROUPS : REPORT_GROUPS);
    loop_block(first, OUTPUT_GROUPS);
    loop_block(second, OUTPUT_GROUPS);
    repeat (8)
      loop_group('0, SYMBOL_IDLE);
    wait (received_pending == 0);
    #100.0;
  endtask

  // ---------------------------------------------------------------------------
  // REGISTER MAP
  // ---------------------------------------------------------------------------

  // RX_RELOCK is left out because the first alignment after power-up may or
  // may not count as regained.
  localparam logic [14:0] COUNTER_ADDRESSES[14] = '{15'h0020, 15'h0021, 15'h0022, 15'h0023,
    15'h0028, 15'h0029, 15'h002A, 15'h002B, 15'h002C, 15'h002D, 15'h002E, 15'h0030, 15'h0031, 15'h0032};

  // Reset values, access types and masks of the register map, with the
  // pilot link idle. Runs in place of a case.
  task automatic register_checks();
    logic [31:0] threshold_reset[4];
    logic [31:0] gain_reset[8];
    logic [31:0] bin_gain_reset[9];
    logic [14:0] bin_gain_address[9];

    threshold_reset = '{32'(chbuf_defaults_pkg::T_SNR_RESET) & 32'h7FF,
                        32'(chbuf_defaults_pkg::T_DS0_RESET) & 32'h7FF,
                        32'(chbuf_defaults_pkg::T_DS1_RESET) & 32'h7FF,
                        32'(chbuf_defaults_pkg::T_DS2_RESET) & 32'h7FF};
    gain_reset = '{32'(chbuf_defaults_pkg::RHO_RESET_0), 32'(chbuf_defaults_pkg::RHO_RESET_1),
                   32'(chbuf_defaults_pkg::RHO_RESET_2), 32'(chbuf_defaults_pkg::RHO_RESET_3),
                   32'(chbuf_defaults_pkg::G_RESET_0), 32'(chbuf_defaults_pkg::G_RESET_1),
                   32'(chbuf_defaults_pkg::G_RESET_2), 32'(chbuf_defaults_pkg::G_RESET_3)};
    bin_gain_reset = '{32'(chbuf_defaults_pkg::G_RESET_0_1), 32'(chbuf_defaults_pkg::G_RESET_0_2),
                       32'(chbuf_defaults_pkg::G_RESET_0_3), 32'(chbuf_defaults_pkg::G_RESET_1_1),
                       32'(chbuf_defaults_pkg::G_RESET_1_2), 32'(chbuf_defaults_pkg::G_RESET_1_3),
                       32'(chbuf_defaults_pkg::G_RESET_2_1), 32'(chbuf_defaults_pkg::G_RESET_2_2),
                       32'(chbuf_defaults_pkg::G_RESET_2_3)};
    bin_gain_address = '{15'h0051, 15'h0052, 15'h0053, 15'h0055, 15'h0056, 15'h0057,
                         15'h0059, 15'h005A, 15'h005B};

    // Reset values
    spi_check(15'h0001, 32'h00010000, 32'hFFFFFFFF);
    spi_check(ADDRESS_CTRL, 32'h0, 32'hFFFFFFFF);
    spi_check(15'h0005, 32'h0, 32'hFFFFFFFF);
    spi_check(15'h0006, 32'h0, 32'hFFFFFFFF);
    spi_check(15'h0010, 32'h00005555, 32'hFFFFFFFF);
    spi_check(15'h0011, 32'd600, 32'hFFFFFFFF);
    for (int index = 0; index < 4; index++)
      spi_check(15'h0012 + 15'(index), threshold_reset[index], 32'hFFFFFFFF);
    for (int index = 0; index < 8; index++)
      spi_check(15'h0018 + 15'(index), gain_reset[index], 32'hFFFFFFFF);
    foreach (bin_gain_address[index])
      spi_check(bin_gain_address[index], bin_gain_reset[index], 32'hFFFFFFFF);
    foreach (COUNTER_ADDRESSES[index])
      spi_check(COUNTER_ADDRESSES[index], 32'h0, 32'hFFFFFFFF);
    spi_check(15'h2000, 32'h0, 32'hFFFFFFFF);
    spi_check(15'h20FF, 32'h0, 32'hFFFFFFFF);
    spi_check(ADDRESS_STATUS, 32'h0, 32'h00000020);
    for (int index = 0; index < 16; index++)
      spi_check(15'h0040 + 15'(index), 32'h0, 32'hFFFFFFFF);

    // Unlisted and write-only addresses read 0
    spi_check(15'h0007, 32'h0, 32'hFFFFFFFF);
    spi_check(15'h0033, 32'h0, 32'hFFFFFFFF);
    spi_check(15'h0050, 32'h0, 32'hFFFFFFFF);
    spi_check(15'h0054, 32'h0, 32'hFFFFFFFF);
    spi_check(15'h005C, 32'h0, 32'hFFFFFFFF);
    spi_check(15'h1000, 32'h0, 32'hFFFFFFFF);
    spi_check(15'h17FF, 32'h0, 32'hFFFFFFFF);
    spi_check(15'h3000, 32'h0, 32'hFFFFFFFF);

    // Writes and their masks
    spi_write(15'h0000, 32'h12345678);
    spi_check(ADDRESS_ID, VALUE_ID, 32'hFFFFFFFF);
    spi_write(15'h0020, 32'h12345678);
    spi_check(15'h0020, 32'h0, 32'hFFFFFFFF);
    spi_write(15'h0049, 32'h12345678);
    spi_check(15'h0048, 32'h0, 32'hFFFFFFFF);
    spi_check(15'h0049, 32'h0, 32'hFFFFFFFF);
    spi_write(15'h0007, 32'hFFFFFFFF);
    spi_check(15'h0007, 32'h0, 32'hFFFFFFFF);
    spi_write(15'h0010, 32'hFFFFFFFF);
    spi_check(15'h0010, 32'h0000FFFF, 32'hFFFFFFFF);
    spi_write(15'h0011, 32'h12340208);
    spi_check(15'h0011, 32'h00000208, 32'hFFFFFFFF);
    spi_write(15'h0012, 32'hFFFFFFFF);
    spi_check(15'h0012, 32'h000007FF, 32'hFFFFFFFF);
    spi_write(15'h0015, 32'h00000400);
    spi_check(15'h0015, 32'h00000400, 32'hFFFFFFFF);
    spi_write(15'h0018, 32'h0003FFFF);
    spi_check(15'h0018, 32'h0001FFFF, 32'hFFFFFFFF);
    spi_write(15'h001F, 32'hFFFE0001);
    spi_check(15'h001F, 32'h00000001, 32'hFFFFFFFF);
    spi_write(15'h0005, 32'hFFFFFFFF);
    spi_check(15'h0005, 32'h00000007, 32'hFFFFFFFF);

    // Gains of spread bins 1 to 3
    // Each register gets its own value, so a write that lands on a
    // neighbour shows on the read back.
    foreach (bin_gain_address[index])
      spi_write(bin_gain_address[index], 32'hFFFE0000 | 32'(1000 * index + 7));
    foreach (bin_gain_address[index])
      spi_check(bin_gain_address[index], 32'(1000 * index + 7), 32'hFFFFFFFF);
    spi_write(15'h0050, 32'h00001234);
    spi_check(15'h0050, 32'h0, 32'hFFFFFFFF);
    spi_write(15'h005A, 32'hFFFFFFFF);
    spi_check(15'h005A, 32'h0001FFFF, 32'hFFFFFFFF);
    spi_check(15'h001E, 32'(chbuf_defaults_pkg::G_RESET_2), 32'hFFFFFFFF);

    // Window range
    // Each end is taken, a value just outside is refused, counted and raises
    // the fault alarm, and the register keeps its last value.
    spi_write(15'h0011, 32'(chbuf_defaults_pkg::INGEST_WINDOW_US_MIN) - 32'd1);
    spi_check(15'h0011, 32'h00000208, 32'hFFFFFFFF);
    spi_check(15'h0004, 32'h4, 32'h4);
    spi_write(15'h0004, 32'h4);
    spi_write(15'h0011, 32'(chbuf_defaults_pkg::INGEST_WINDOW_US_MIN));
    spi_check(15'h0011, 32'(chbuf_defaults_pkg::INGEST_WINDOW_US_MIN), 32'hFFFFFFFF);
    spi_write(15'h0011, 32'(chbuf_defaults_pkg::INGEST_WINDOW_US_MAX));
    spi_check(15'h0011, 32'(chbuf_defaults_pkg::INGEST_WINDOW_US_MAX), 32'hFFFFFFFF);
    spi_check(15'h0004, 32'h0, 32'h4);
    spi_write(15'h0011, 32'(chbuf_defaults_pkg::INGEST_WINDOW_US_MAX) + 32'd1);
    spi_check(15'h0011, 32'(chbuf_defaults_pkg::INGEST_WINDOW_US_MAX), 32'hFFFFFFFF);
    spi_check(15'h0032, 32'h2, 32'hFFFFFFFF);
    spi_check(15'h0004, 32'h4, 32'h4);
    spi_write(15'h0004, 32'h4);

    // Alarms
    // The link alarm is set at power-up and clears on a write of 1 once the
    // link is up. A masked alarm keeps its pin low.
    spi_write(15'h0005, 32'h0);
    spi_check(15'h0004, 32'h1, 32'h1);
    if (plant == "alarm")
      force alarm_link = 1'b0;
    if (!alarm_link)
      miss("alarm_link low while ALARM.LINK is set and unmasked");
    spi_write(15'h0005, 32'h1);
    #1000.0;
    if (alarm_link)
      miss("alarm_link high while ALARM.LINK is masked");
    spi_write(15'h0004, 32'h1);
    spi_check(15'h0004, 32'h0, 32'h1);
    spi_write(15'h0005, 32'h0);
    #1000.0;
    if (alarm_link || alarm_deadline || alarm_fault)
      miss("alarm pin high with every alarm clear");

    // Calibration commit
    // CTRL.CAL_COMMIT reads 0, the commit waits for the frame pulse, and a
    // write to the pending set is refused meanwhile.
    spi_write(ADDRESS_CTRL, 32'h100);
    spi_check(ADDRESS_CTRL, 32'h0, 32'hFFFFFFFF);
    spi_check(ADDRESS_STATUS, 32'h4, 32'hC);
    spi_write(15'h1000, 32'h00008000);
    #5000.0;
    spi_check(15'h0031, 32'h1, 32'hFFFFFFFF);
    spi_check(15'h0004, 32'h4, 32'h4);
    frame_pulse = 1'b1;
    #100.0;
    frame_pulse = 1'b0;
    #2000.0;
    spi_check(ADDRESS_STATUS, 32'h8, 32'hC);
  endtask

  // ---------------------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------------------

  initial begin : main
    string line;
    int    commands = 0;

    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("ppm=%d", ppm));
    void'($value$plusargs("jitter_ps=%d", jitter_ps));
    void'($value$plusargs("skew_ps=%d", skew_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_us=%d", max_us));
    void'($value$plusargs("report=%d", report_limit));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("stop_idle_bits=%d", stop_idle_bits));
    trace = $test$plusargs("trace");
    if (plant == "latency")
      latency_limit_ns = 100.0e3;
    if (plant == "relock")
      relock_limit_ns = 100.0;
    if (plant == "mid_block")
      last_edge_hold_off = 1'b1;
    case_name = case_dir;
    for (int index = case_dir.len() - 1; index >= 0; index--)
      if (case_dir[index] == "/") begin
        case_name = case_dir.substr(index + 1, case_dir.len() - 1);
        break;
      end
    if (skew_ps > 250)
      skew_ps = 250;
    random_state = 32'h9E3779B9 ^ seed;
    for (int lane = 0; lane < 11; lane++)
      lane_delay[lane] = 0.25 + skew_ps * 1.0e-3 * uniform(random_state);
    $display("RUN case %s, pilot clock %0d ppm, jitter %0d ps, skew %0d ps, seed %0d", case_name, ppm,
             jitter_ps, skew_ps, seed);

    loopback = $value$plusargs("loopback=%s", loopback_path);
    if (!$test$plusargs("registers") && !loopback) begin
      load_expected({case_dir, "/expected.txt"});
      stimulus_file = $fopen({case_dir, "/stimulus.txt"}, "r");
      if (stimulus_file == 0)
        $fatal(1, "cannot open %s/stimulus.txt", case_dir);
    end

    // Power-up
    // The first frame starts in the first register cycle after the board
    // reset ends.
    started = 1'b1;
    #2000.0;
    reset_n = 1'b1;
    wait (!probe_rst_reg);
    spi_check(ADDRESS_ID, VALUE_ID, 32'hFFFFFFFF);

    if ($test$plusargs("registers")) begin
      case_name = "registers";
      #20000.0;
      register_checks();
      finish_run(0);
    end

    if (loopback) begin
      case_name = "loopback";
      loopback_blocks(loopback_path);
      check_arrivals();
      finish_run(0);
    end

    forever begin
      line = next_line();
      if (line.len() == 0)
        break;
      commands++;
      run_command(line);
    end
    $fclose(stimulus_file);

    check_arrivals();
    check_openings();
    finish_run(commands);
  end

  function automatic void check_arrivals();
    for (int entry = entry_next; entry < entry_first.size(); entry++)
      if (!entry_optional[entry])
        miss($sformatf("entry %0d (header %08x) never arrived", entry, entry_header(entry)));
  endfunction

  task automatic finish_run(input int commands);
    check_training_count();
    $display("RESULT %s: %0d commands, %0d pilot blocks, %0d SPI frames", case_name, commands,
             pilot_blocks, spi_frames);
    $display("RESULT %s: %0d output blocks, %0d of them reports, %0d matched, %0d after the last entry, %0d cut, %0d realigns",
             case_name, blocks_received, reports_received, blocks_matched, blocks_unchecked, cut_blocks, realigns);
    $display("RESULT %s: %0d soundings read out, worst latency %0.1f us, of a report %0.1f us, worst relock %0.2f us",
             case_name, soundings_complete, worst_latency / 1000.0, worst_report_latency / 1000.0,
             worst_relock / 1000.0);
    $display("RESULT %s: %0.1f us simulated", case_name, $realtime / 1000.0);
    if (misses == 0) begin
      $display("PASS tb_top %s", case_name);
      $finish;
    end else begin
      $display("FAIL tb_top %s: %0d misses", case_name, misses);
`ifdef TB_COVERAGE
      // A fatal exit would not write the coverage file. The run script
      // reads the verdict line instead.
      $finish;
`else
      $fatal(1, "%0d misses", misses);
`endif
    end
  endtask

  // Time-out
  initial begin : watchdog
    wait (started);
    #(max_us * 1000.0);
    miss($sformatf("time-out after %0d us at stimulus line %0d", max_us, stimulus_line));
    finish_run(-1);
  end

endmodule
