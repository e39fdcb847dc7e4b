`timescale 1ns / 1ps

module tb_tx_reset;

  // PROBES
  // The output buffer port of the unit interfaces, the transmit reset and the
  // readout hand-out of the core. ob_ready and ob_flush are taken where the
  // output sequencer has registered them, in the cycles in which the core and
  // the buffer's accept enable act on them.
  wire        clk        = tb_top.dut.core_clk;
  wire        rst_core   = tb_top.dut.rst_core;
  wire        rst_tx     = tb_top.dut.u_tx_link.rst_tx;
  wire        ob_ready   = tb_top.dut.u_core_engine.u_out.ob_ready_q;
  wire        ob_running = tb_top.dut.u_tx_link.ob_running;
  wire        ob_flush   = tb_top.dut.u_core_engine.u_out.ob_flush_q;
  wire [1:0]  ob_we      = tb_top.dut.ob_we;
  wire        ob_commit  = tb_top.dut.ob_commit;
  wire [7:0]  ob_free    = tb_top.dut.ob_free;
  wire [1:0]  accept     = tb_top.dut.u_tx_link.accept;
  wire        ebr_write  = tb_top.dut.u_tx_link.write_valid;
  wire        core_clear = tb_top.dut.u_tx_link.core_clear;
  wire        offer      = tb_top.dut.u_core_engine.ro_offer;
  wire        fire       = tb_top.dut.u_core_engine.ro_fire;
  wire [8:0]  ro_al      = tb_top.dut.u_core_engine.ro_al;
  wire [15:0] ro_num     = tb_top.dut.u_core_engine.num_r_now;

  // OPTIONS
  // rst_tx sets the relay and its copies asynchronously, so the transmit side
  // raises its flush request with rst_tx itself. The request then crosses two
  // core flops, the handshake state and its registered copies (ob_ready and
  // the accept enable), so the port may take transfers up to the fourth core
  // edge after rst_tx rises and must refuse them from the fifth on. Each plant
  // changes what the monitor sees, never the design, to show that a check
  // fires.
  localparam int CROSSING_EDGES = 4;

  string plant = "";
  bit    strict = 1'b0;               // the case asks for the first-cycle access
  bit    trace = 1'b0;
  int    crossing_edges = CROSSING_EDGES;

  initial begin
    void'($value$plusargs("plant=%s", plant));
    trace = $test$plusargs("trace_tx");
    if (plant == "tx_refuse")
      crossing_edges = CROSSING_EDGES - 1;
    wait (tb_top.started);
    strict = tb_top.case_name == "tx_reset_block_waiting";
  end

  function automatic void tx_miss(input string text);
    tb_top.miss({"transmit reset: ", text});
  endfunction

  // RESET AND FLUSH WINDOWS
  int      core_edges = -1;           // core edges since rst_tx rose
  bit      flushing = 1'b0;           // ob_flush seen, ob_ready not yet back
  bit      cleared = 1'b0;            // the core side restarted its pointers in this flush
  bit      in_reset_seen = 1'b0;      // rst_tx was high during this flush
  bit      released = 1'b0;           // ob_ready is back, nothing assigned yet
  bit      ready_q = 1'b1;
  bit      ready_view_q = 1'b1;
  bit      waiting = 1'b0;            // a resolved AL waits for an output slot
  int      resets = 0;
  int      early_words = 0;           // words taken in the crossing time of a reset
  int      closed_edge = -1;          // first core edge after rst_tx that saw the port closed
  realtime ready_time = -1.0;
  realtime reset_end_time = -1.0;

  always @(posedge rst_tx) begin
    core_edges = 0;
    closed_edge = -1;
  end

  always @(negedge rst_tx) begin
    core_edges = -1;
    reset_end_time = $realtime;
  end

  // CHECKS AT EVERY CORE EDGE
  // Sampled values are those of the cycle that ends at this edge.
  bit   first_pending = 1'b0;         // the next hand-out is the first after the flush
  int   first_al = -1;
  int   first_number = -1;
  int   last_al = -1;                 // last AL handed out before the flush
  int   ready_edges = 0;              // core edges since ob_ready returned
  int   write_edge = -1;              // first accepted write after the return
  int   fire_edge = -1;               // first hand-out after the return

  int late_edges = 0;                 // plants that delay ob_ready and stretch rst_tx
  int stretch_edges = 0;
  bit rst_tx_q = 1'b0;

  always @(posedge clk) begin
    bit reset_now;
    bit refusing;
    bit ready;
    bit clear;
    bit handed;
    bit transfer;
    logic [1:0] taken;

    if (plant == "tx_late" && ob_ready && !ready_q)
      late_edges = 1000;
    else if (late_edges > 0)
      late_edges--;
    if (plant == "tx_stretch" && rst_tx_q && !rst_tx)
      stretch_edges = 300;
    else if (stretch_edges > 0)
      stretch_edges--;
    rst_tx_q = rst_tx;

    if (rst_core || !tb_top.started || !tb_top.reset_n) begin
      flushing = 1'b0;
      released = 1'b0;
      first_pending = 1'b0;
      ready_q = ob_ready;
      ready_view_q = ob_ready;
    end else begin
      if (core_edges >= 0)
        core_edges++;
      reset_now = (rst_tx === 1'b1 || stretch_edges > 0) && plant != "tx_noreset";
      refusing = reset_now && core_edges > crossing_edges;
      taken = ob_we & {2{ob_ready}};
      transfer = (taken != 2'b00 || ob_commit) && ob_ready;
      ready = ob_ready && late_edges == 0;
      clear = core_clear && plant != "tx_noclear";

      // Transfers while the transmit side is in reset
      // The port is checked at every edge, also where the core offers no
      // transfer, so that a port that closes an edge late is seen whatever
      // the traffic at the reset.
      if (reset_now && !refusing)
        early_words += $countones(taken);
      if (core_edges > 0 && closed_edge < 0 && !ob_ready && !ob_running)
        closed_edge = core_edges;
      if (refusing && transfer)
        tx_miss($sformatf("output buffer took a transfer (we %b, commit %b) %0d core cycles after rst_tx rose",
                          ob_we, ob_commit, core_edges));
      else if (refusing && (ob_ready || ob_running))
        tx_miss($sformatf("output buffer open for a transfer (ob_ready %b, accept enable %b) %0d core cycles after rst_tx rose",
                          ob_ready, ob_running, core_edges));
      if ((refusing || (flushing && !ready)) && accept != 2'b00)
        tx_miss($sformatf("output buffer accepted a word (%b) while refusing transfers", accept));

      // Flush
      if (ob_flush) begin
        flushing = 1'b1;
        cleared = 1'b0;
        in_reset_seen = reset_now;
        resets++;
        released = 1'b0;
      end
      if (flushing && reset_now)
        in_reset_seen = 1'b1;
      if (flushing && clear)
        cleared = 1'b1;
      if (flushing && !ready) begin
        if (ob_free != 8'h00)
          tx_miss($sformatf("ob_free is %02x during the flush, expected no free slot", ob_free));
        if (ob_commit)
          tx_miss("ob_commit during the flush");
        if (cleared && ebr_write)
          tx_miss("output buffer written after the flush cleared its pointers");
      end

      // Return of ob_ready
      if (flushing && ready && !ready_view_q) begin
        flushing = 1'b0;
        if (reset_now)
          tx_miss("ob_ready returned with rst_tx still high");
        if (!in_reset_seen)
          tx_miss("flush ended without the transmit reset being seen");
        if (!cleared)
          tx_miss("ob_ready returned without a pointer clear");
        ready_time = $realtime;
        ready_edges = 0;
        write_edge = -1;
        fire_edge = -1;
        released = 1'b1;
        first_pending = 1'b1;
        tb_top.note($sformatf("transmit reset: port closed from core edge %0d after rst_tx rose, ob_ready back %0.0f ns after rst_tx fell, %0d block waiting, AL %0d last handed out",
                              closed_edge, $realtime - reset_end_time, waiting, last_al));

        // First cycle
        // A block waits, so the core must use the first cycle of ob_ready.
        if (strict && !waiting)
          tx_miss("no block waited for the output buffer when ob_ready returned");
        if (strict && waiting && taken == 2'b00)
          tx_miss("no write in the first core cycle of ob_ready although a block waited");
      end

      if (released) begin
        ready_edges++;
        if (write_edge < 0 && taken != 2'b00 && plant != "tx_nowrite")
          write_edge = ready_edges;
        if (ob_commit && fire_edge < 0)
          tx_miss("commit after the flush before any block was handed out");
        if (ebr_write && write_edge < 0)
          tx_miss("output buffer written after the flush before any write was taken");
      end

      // Hand-outs
      // The plant is applied here, after the return of ob_ready, so that it
      // also hides a hand-out in the first cycle of ob_ready.
      handed = fire && !(plant == "tx_nofire" && first_pending);
      if (handed) begin
        if (first_pending) begin
          first_pending = 1'b0;
          first_al = int'(ro_al[7:0]);
          first_number = int'(ro_num);
          fire_edge = ready_edges;
          if (plant == "tx_order")
            first_al++;
          if (last_al >= 0 && first_al != (last_al + 1) % 256)
            tx_miss($sformatf("first AL handed out after the flush is %0d, expected %0d after AL %0d",
                              first_al, (last_al + 1) % 256, last_al));
        end else begin
          last_al = int'(ro_al[7:0]);
        end
      end
      if (released && write_edge >= 0 && fire_edge >= 0) begin
        released = 1'b0;
        tb_top.note($sformatf("transmit reset: first hand-out in core cycle %0d and first write in cycle %0d of ob_ready",
                              fire_edge, write_edge));
      end

      waiting = offer && !fire && plant != "tx_nowait";
      ready_q = ob_ready;
      ready_view_q = ready;
    end
  end

  // TRACE
  always @(rst_tx)
    if (trace && tb_top.started)
      tb_top.note($sformatf("TRACE rst_tx %b", rst_tx));

  always @(posedge clk)
    if (trace && tb_top.started && !rst_core) begin
      if (ob_flush)
        tb_top.note("TRACE ob_flush");
      if (fire)
        tb_top.note($sformatf("TRACE hand-out of sounding %04x AL %0d, ob_ready %b", ro_num, ro_al[7:0], ob_ready));
      if (ob_commit)
        tb_top.note($sformatf("TRACE commit, ob_ready %b", ob_ready));
    end

  always @(ob_ready)
    if (trace && tb_top.started)
      tb_top.note($sformatf("TRACE ob_ready %b", ob_ready));

  // FIRST BLOCK ON THE LINK
  // The first block that leaves after ob_ready returns is the first one
  // handed out after it. check_block sets previous_end last for every block.
  always @(tb_top.previous_end) begin
    if (tb_top.blocks_received > 0 && first_al >= 0 && ready_time >= 0 && tb_top.previous_end > ready_time) begin
      if (int'(tb_top.previous_al) != first_al || int'(tb_top.previous_number) != first_number)
        tx_miss($sformatf("first block after the reset is sounding %04x AL %0d, expected sounding %04x AL %0d",
                          tb_top.previous_number, tb_top.previous_al, first_number, first_al));
      else
        tb_top.note($sformatf("transmit reset: first block after it is sounding %04x AL %0d",
                              first_number, first_al));
      first_al = -1;
    end
  end

  // COMPLETENESS
  // The case that asks for the first-cycle access must make a flush and see
  // its first block on the link before its last expected block arrives.
  initial begin
    wait (tb_top.started);
    #1.0;
    if (strict) begin
      wait (tb_top.entry_first.size() != 0 && tb_top.entry_next == tb_top.entry_first.size());
      if (resets == 0)
        tx_miss("the case made no transmit flush");
      else if (first_al >= 0)
        tx_miss($sformatf("AL %0d, the first handed out after the flush, never left on the link", first_al));
      $display("TXRESET %s: %0d flushes, %0d words taken in the crossing time of a reset",
               tb_top.case_name, resets, early_words);
    end
  end

endmodule

bind tb_top tb_tx_reset tx_reset ();
