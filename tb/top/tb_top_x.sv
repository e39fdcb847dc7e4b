// Four-state check that chbuf_top drives no unknown control output after reset.
`timescale 1ns / 1ps

module tb_top_x;

  // PINS
  reg        ref_clk = 1'b0;
  reg        reset_n = 1'b0;
  reg        frame_pulse = 1'b0;
  reg        pl_clk = 1'b0;
  reg        pl_frame = 1'b0;
  reg  [9:0] pl_data = 10'd0;
  wire       ol_clk;
  wire       ol_frame;
  wire [9:0] ol_data;
  reg        spi_sck = 1'b0;
  reg        spi_cs_n = 1'b1;
  reg        spi_mosi = 1'b0;
  wire       spi_miso;
  wire       alarm_link;
  wire       alarm_deadline;
  wire       alarm_fault;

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

  integer misses = 0;
  integer first_misses = 0;
  reg     released_again = 1'b0;
  integer checks = 0;
  reg     released = 1'b0;
  real    released_time = 0.0;

  task miss(input [8*80-1:0] text);
    begin
      misses = misses + 1;
      if (misses <= 20 || (released_again && misses - first_misses <= 20))
        $display("MISS at %0.3f us: %0s", $realtime / 1000.0, text);
    end
  endtask

  // CLOCKS
  always #5.0 ref_clk = ~ref_clk;

  // The pilot link sends IDLE groups, 8 ones then 8 zeros on the frame lane,
  // with the data changing half way between the clock edges.
  integer pilot_bit = 0;
  initial begin
    forever begin
      #0.833;
      pl_frame = (pilot_bit % 16) < 8;
      pl_data = 10'd0;
      #0.834;
      pl_clk = ~pl_clk;
      pilot_bit = pilot_bit + 1;
    end
  end

  // ALARMS
  // The alarm pins are low from the start of reset, so they are checked from
  // the first nanoseconds on.
  initial begin
    #100.0;
    forever begin
      #3.0;
      checks = checks + 1;
      if ((^{alarm_link, alarm_deadline, alarm_fault}) === 1'bx)
        miss("alarm pin unknown");
    end
  end

  // OUTPUT LINK
  always @(ol_clk or ol_frame or ol_data) begin
    if (released && (^{ol_clk, ol_frame, ol_data}) === 1'bx)
      miss("output link pin unknown");
  end

  // Both edges sample the frame lane. IDLE shows as a period of 16 bits with
  // 8 ones in a row.
  reg [63:0] frame_bits = 64'd0;
  integer    frame_samples = 0;
  always @(ol_clk) begin
    if (released) begin
      frame_bits = {frame_bits[62:0], ol_frame};
      frame_samples = frame_samples + 1;
    end
  end

  function idle_pattern(input [63:0] bits);
    integer rotation;
    reg [15:0] symbol;
    begin
      idle_pattern = 1'b0;
      if (bits[63:48] == bits[47:32] && bits[47:32] == bits[31:16] && bits[31:16] == bits[15:0])
        for (rotation = 0; rotation < 16; rotation = rotation + 1) begin
          symbol = (bits[15:0] << rotation) | (bits[15:0] >> (16 - rotation));
          if (symbol == 16'h00FF)
            idle_pattern = 1'b1;
        end
    end
  endfunction

  // SPI
  // MISO is high impedance between frames and known during one. The port
  // sees spi_cs_n through its synchronizer, so it may keep driving for up to
  // 80 ns after the rising edge, the latest that MISO may change after SCK.
  real cs_rise_time = 0.0;
  always @(posedge spi_cs_n) begin
    cs_rise_time = $realtime;
    #80.0;
    if (released && spi_cs_n && spi_miso !== 1'bz)
      miss("MISO still driven 80 ns after spi_cs_n rose");
  end

  always @(spi_miso) begin
    if (released && spi_cs_n && $realtime > cs_rise_time + 80.0 && spi_miso !== 1'bz)
      miss("MISO driven while spi_cs_n is high");
  end

  task spi_read(input [14:0] address, output [31:0] data);
    integer bit_index;
    reg [55:0] mosi_bits;
    begin
      mosi_bits = {1'b0, address, 40'd0};
      data = 32'd0;
      spi_cs_n = 1'b0;
      spi_mosi = mosi_bits[55];
      #150.0;
      for (bit_index = 0; bit_index < 56; bit_index = bit_index + 1) begin
        if (spi_miso !== 1'b0 && spi_miso !== 1'b1)
          miss("MISO unknown during a frame");
        if (bit_index >= 24)
          data = {data[30:0], spi_miso};
        spi_sck = 1'b1;
        #100.0;
        spi_sck = 1'b0;
        if (bit_index < 55)
          spi_mosi = mosi_bits[54 - bit_index];
        #100.0;
      end
      #50.0;
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #250.0;
    end
  endtask

  // MAIN
  reg [31:0] value;
  initial begin
    #2000.0;
    reset_n = 1'b1;
    wait (dut.rst_reg === 1'b0 && dut.rst_core === 1'b0 && dut.u_rx_link.rst_rx === 1'b0 &&
          dut.u_tx_link.rst_tx === 1'b0);
    released = 1'b1;
    released_time = $realtime;
    $display("NOTE every domain out of reset at %0.3f us", released_time / 1000.0);

    spi_read(15'h0000, value);
    if (value !== 32'h43484246)
      miss("ID read wrong");
    spi_read(15'h0003, value);
    if ((^value) === 1'bx)
      miss("STATUS read unknown");
    #2000.0;

    if (frame_samples < 64)
      miss("output clock does not toggle");
    else if (!idle_pattern(frame_bits))
      miss("output link does not send IDLE");
    $display("RESULT power-up: %0d misses, %0d output frame samples, last frame bits %h", misses,
             frame_samples, frame_bits);

    // Second board reset
    // The power-up reset is high from time 0, so a flop that waits for its
    // rising edge may miss it. This reset has a clean edge with every clock
    // running, and shows whether such an unknown clears.
    released = 1'b0;
    released_again = 1'b1;
    first_misses = misses;
    reset_n = 1'b0;
    #2000.0;
    reset_n = 1'b1;
    wait (dut.rst_reg === 1'b0 && dut.rst_core === 1'b0 && dut.u_rx_link.rst_rx === 1'b0 &&
          dut.u_tx_link.rst_tx === 1'b0);
    released = 1'b1;
    frame_samples = 0;
    spi_read(15'h0000, value);
    if (value !== 32'h43484246)
      miss("ID read wrong after the second reset");
    #2000.0;
    if (frame_samples < 64)
      miss("output clock does not toggle after the second reset");
    else if (!idle_pattern(frame_bits))
      miss("output link does not send IDLE after the second reset");
    $display("RESULT second reset: %0d misses, %0d output frame samples, last frame bits %h",
             misses - first_misses, frame_samples, frame_bits);
    $display("RESULT %0d alarm checks", checks);
    if (misses == 0) begin
      $display("PASS tb_top_x");
      $finish;
    end else begin
      $display("FAIL tb_top_x: %0d misses", misses);
      $fatal(1);
    end
  end

  initial begin
    #200000.0;
    miss("time-out");
    $display("FAIL tb_top_x: %0d misses", misses);
    $fatal(1);
  end

endmodule
