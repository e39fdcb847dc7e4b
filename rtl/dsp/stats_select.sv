// Block statistics and interpolator set selection beside one update lane.
module stats_select (
  input  logic               clk,
  input  logic               rst,

  input  logic               st_start,
  input  logic [7:0]         st_al,
  input  logic               st_valid,
  input  logic [7:0]         st_tone,
  input  logic [31:0]        st_y,
  input  logic [35:0]        st_h,
  input  logic signed [10:0] t_snr,
  input  logic signed [10:0] t_ds0,
  input  logic signed [10:0] t_ds1,
  input  logic signed [10:0] t_ds2,

  output logic               sel_valid,
  output logic [2:0]         sel_set,
  output logic [39:0]        sel_p,
  output logic [43:0]        sel_e1,
  output logic [43:0]        sel_e2,

  input  logic [7:0]         st_rd_al,
  output logic [35:0]        st_rd_data
);

  // INPUT REGISTERS
  logic [7:0]         block_al;
  logic               in_valid;
  logic               in_first;
  logic               in_second;
  logic               in_last;
  logic [7:0]         in_al;
  logic signed [15:0] in_y_i;
  logic signed [15:0] in_y_q;
  logic signed [17:0] in_h_i;
  logic signed [17:0] in_h_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      block_al <= '0;
      in_valid <= 1'b0;
    end else begin
      if (st_start)
        block_al <= st_al;
      in_valid <= st_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (st_valid) begin
      in_first  <= st_tone == 8'd0;
      in_second <= st_tone == 8'd1;
      in_last   <= st_tone == 8'd255;
      in_al     <= st_start ? st_al : block_al;
      in_y_i    <= st_y[15:0];
      in_y_q    <= st_y[31:16];
      in_h_i    <= st_h[17:0];
      in_h_q    <= st_h[35:18];
    end
  end

  // DIFFERENCES
  logic signed [17:0] h1_i, h1_q;           // h'[t-1]
  logic signed [17:0] h2_i, h2_q;           // h'[t-2]
  logic               df_valid;
  logic               df_first;
  logic               df_second;
  logic               df_last;
  logic [7:0]         df_al;
  logic signed [15:0] df_y_i, df_y_q;
  logic signed [19:0] d1_full_i, d1_full_q;
  logic signed [19:0] d2_full_i, d2_full_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      df_valid <= 1'b0;
    else
      df_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      h1_i      <= in_h_i;
      h1_q      <= in_h_q;
      h2_i      <= h1_i;
      h2_q      <= h1_q;
      df_first  <= in_first;
      df_second <= in_second;
      df_last   <= in_last;
      df_al     <= in_al;
      df_y_i    <= in_y_i;
      df_y_q    <= in_y_q;
      d1_full_i <= 20'(in_h_i) - 20'(h1_i);
      d1_full_q <= 20'(in_h_q) - 20'(h1_q);
      d2_full_i <= 20'(in_h_i) + 20'(h2_i) - (20'(h1_i) <<< 1);
      d2_full_q <= 20'(in_h_q) + 20'(h2_q) - (20'(h1_q) <<< 1);
    end
  end

  // SATURATION
  function automatic logic signed [17:0] sat18(input logic signed [19:0] x);
    if (x[19:17] == 3'b000 || x[19:17] == 3'b111)
      return x[17:0];
    return x[19] ? -18'sd131072 : 18'sd131071;
  endfunction

  logic               sd_valid;
  logic               sd_first;
  logic               sd_last;
  logic [7:0]         sd_al;
  logic signed [17:0] y_i, y_q;
  logic signed [17:0] d1_i, d1_q;
  logic signed [17:0] d2_i, d2_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      sd_valid <= 1'b0;
    else
      sd_valid <= df_valid;
  end

  // The first tone has no d1 and the first two have no d2, so those operands
  // are zeroed and the products add nothing.
  always_ff @(posedge clk) begin
    if (df_valid) begin
      sd_first <= df_first;
      sd_last  <= df_last;
      sd_al    <= df_al;
      y_i      <= 18'(df_y_i);
      y_q      <= 18'(df_y_q);
      d1_i     <= df_first ? 18'sd0 : sat18(d1_full_i);
      d1_q     <= df_first ? 18'sd0 : sat18(d1_full_q);
      d2_i     <= (df_first || df_second) ? 18'sd0 : sat18(d2_full_i);
      d2_q     <= (df_first || df_second) ? 18'sd0 : sat18(d2_full_q);
    end
  end

  // SQUARES
  logic               sq_valid;
  logic               sq_first;
  logic               sq_last;
  logic [7:0]         sq_al;
  logic signed [35:0] sq_y_i, sq_y_q;
  logic signed [35:0] sq_d1_i, sq_d1_q;
  logic signed [35:0] sq_d2_i, sq_d2_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      sq_valid <= 1'b0;
    else
      sq_valid <= sd_valid;
  end

  always_ff @(posedge clk) begin
    sq_first <= sd_first;
    sq_last  <= sd_last;
    sq_al    <= sd_al;
  end

  // The squares use the multipliers' own output registers, so the route
  // from a multiplier to the sums gets its own cycle wherever it is placed.
  mult18 u_sq_y_i  (.clk, .a(y_i),  .b(y_i),  .p(sq_y_i));
  mult18 u_sq_y_q  (.clk, .a(y_q),  .b(y_q),  .p(sq_y_q));
  mult18 u_sq_d1_i (.clk, .a(d1_i), .b(d1_i), .p(sq_d1_i));
  mult18 u_sq_d1_q (.clk, .a(d1_q), .b(d1_q), .p(sq_d1_q));
  mult18 u_sq_d2_i (.clk, .a(d2_i), .b(d2_i), .p(sq_d2_i));
  mult18 u_sq_d2_q (.clk, .a(d2_q), .b(d2_q), .p(sq_d2_q));

  // TONE SUMS
  logic        ts_valid;
  logic        ts_first;
  logic        ts_last;
  logic [7:0]  ts_al;
  logic [31:0] ts_p;
  logic [35:0] ts_e1;
  logic [35:0] ts_e2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      ts_valid <= 1'b0;
    else
      ts_valid <= sq_valid;
  end

  always_ff @(posedge clk) begin
    ts_first <= sq_first;
    ts_last  <= sq_last;
    ts_al    <= sq_al;
    ts_p     <= 32'(sq_y_i + sq_y_q);
    ts_e1    <= 36'(sq_d1_i + sq_d1_q);
    ts_e2    <= 36'(sq_d2_i + sq_d2_q);
  end

  // BLOCK SUMS
  logic [39:0] acc_p;
  logic [43:0] acc_e1;
  logic [43:0] acc_e2;
  logic        acc_done;
  logic [7:0]  acc_al;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      acc_done <= 1'b0;
    else
      acc_done <= ts_valid && ts_last;
  end

  always_ff @(posedge clk) begin
    if (ts_valid) begin
      acc_p  <= (ts_first ? 40'd0 : acc_p) + 40'(ts_p);
      acc_e1 <= (ts_first ? 44'd0 : acc_e1) + 44'(ts_e1);
      acc_e2 <= (ts_first ? 44'd0 : acc_e2) + 44'(ts_e2);
      acc_al <= ts_al;
    end
  end

  // NOISE ESTIMATE
  logic        n3_valid;
  logic [39:0] blk_p;
  logic [43:0] blk_e1;
  logic [43:0] blk_e2;
  logic [43:0] blk_n3;
  logic [7:0]  blk_al;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      n3_valid <= 1'b0;
    else
      n3_valid <= acc_done;
  end

  always_ff @(posedge clk) begin
    if (acc_done) begin
      blk_p  <= acc_p;
      blk_e1 <= acc_e1;
      blk_e2 <= acc_e2;
      blk_n3 <= (acc_e2 >> 2) + (acc_e2 >> 4) + (acc_e2 >> 6);
      blk_al <= acc_al;
    end
  end

  // DELAY-SPREAD MEASURE
  logic        ds_valid;
  logic [44:0] e1_minus_n3;
  logic [43:0] blk_d;

  assign e1_minus_n3 = {1'b0, blk_e1} - {1'b0, blk_n3};

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      ds_valid <= 1'b0;
    else
      ds_valid <= n3_valid;
  end

  always_ff @(posedge clk) begin
    if (n3_valid)
      blk_d <= e1_minus_n3[44] ? 44'd0 : e1_minus_n3[43:0];
  end

  // LOGARITHMS
  // L() takes three registered steps so that no cycle holds a 44-bit search: the highest
  // nonzero byte, a 12-bit window from that byte down, then the leading one and the four
  // bits below it inside the window. The exponent is the byte index beside the position
  // in the byte. A zero input leaves an empty window, which gives L = 0. The block sums
  // hold until the next block ends, at least 256 cycles later, so every step reads them
  // directly.
  function automatic logic [5:0] top_byte(input logic [43:0] x);
    logic [47:0] padded;
    logic [5:0]  nonzero;
    logic [5:0]  top;
    padded = 48'(x);
    for (int g = 0; g < 6; g++)
      nonzero[g] = padded[8*g +: 8] != '0;
    for (int g = 0; g < 6; g++)
      top[g] = nonzero[g] && (nonzero >> (g + 1)) == '0;
    return top;
  endfunction

  function automatic logic [2:0] byte_index(input logic [5:0] top);
    logic [2:0] index;
    index = '0;
    for (int g = 0; g < 6; g++)
      if (top[g])
        index |= 3'(g);
    return index;
  endfunction

  function automatic logic [11:0] byte_window(input logic [43:0] x, input logic [5:0] top);
    logic [51:0] padded;
    logic [11:0] window;
    padded = {4'b0000, x, 4'b0000};
    window = '0;
    for (int g = 0; g < 6; g++)
      if (top[g])
        window |= padded[8*g +: 12];
    return window;
  endfunction

  function automatic logic [9:0] log_value(input logic [2:0] index, input logic [11:0] window);
    logic [2:0] position;
    logic [3:0] fraction;
    position = '0;
    fraction = '0;
    for (int b = 0; b < 8; b++)
      if (window[4 + b] && (window >> (5 + b)) == '0) begin
        position |= 3'(b);
        fraction |= window[b +: 4];
      end
    return {index, position, fraction};
  endfunction

  logic        by_valid;
  logic [5:0]  top_q, top_e1, top_e2, top_d;   // one-hot highest nonzero byte
  logic        wn_valid;
  logic [2:0]  index_q, index_e1, index_e2, index_d;
  logic [11:0] window_q, window_e1, window_e2, window_d;
  logic        lg_valid;
  logic [9:0]  log_q, log_e1, log_e2, log_d;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      by_valid <= 1'b0;
      wn_valid <= 1'b0;
      lg_valid <= 1'b0;
    end else begin
      by_valid <= ds_valid;
      wn_valid <= by_valid;
      lg_valid <= wn_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ds_valid) begin
      top_q  <= top_byte({blk_p, 4'b0000});
      top_e1 <= top_byte(blk_e1);
      top_e2 <= top_byte(blk_e2);
      top_d  <= top_byte(blk_d);
    end

    if (by_valid) begin
      index_q   <= byte_index(top_q);
      index_e1  <= byte_index(top_e1);
      index_e2  <= byte_index(top_e2);
      index_d   <= byte_index(top_d);
      window_q  <= byte_window({blk_p, 4'b0000}, top_q);
      window_e1 <= byte_window(blk_e1, top_e1);
      window_e2 <= byte_window(blk_e2, top_e2);
      window_d  <= byte_window(blk_d, top_d);
    end

    if (wn_valid) begin
      log_q  <= log_value(index_q, window_q);
      log_e1 <= log_value(index_e1, window_e1);
      log_e2 <= log_value(index_e2, window_e2);
      log_d  <= log_value(index_d, window_d);
    end
  end

  // METRICS
  logic               mt_valid;
  logic signed [10:0] snr_metric;
  logic signed [10:0] ds_metric;
  logic signed [10:0] wide_metric;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      mt_valid <= 1'b0;
    else
      mt_valid <= lg_valid;
  end

  always_ff @(posedge clk) begin
    if (lg_valid) begin
      snr_metric  <= $signed({1'b0, log_q}) - $signed({1'b0, log_e2});
      ds_metric   <= $signed({1'b0, log_d}) - $signed({1'b0, log_q});
      wide_metric <= $signed({1'b0, log_e1}) - $signed({1'b0, log_q});
    end
  end

  // SET SELECTION
  // The third spread step compares wide_metric, and only above T_ds1, so the
  // bin never passes the one that ds_metric supports. A faded narrow block
  // has a low Q and can read a high wide_metric.
  logic [2:0] set_sum;
  logic       above_ds1;

  assign above_ds1 = ds_metric >= t_ds1;
  assign set_sum = {snr_metric >= t_snr, 2'b00}
                 + 3'(ds_metric >= t_ds0) + 3'(above_ds1) + 3'(above_ds1 && wide_metric >= t_ds2);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      sel_valid <= 1'b0;
    else
      sel_valid <= mt_valid;
  end

  always_ff @(posedge clk) begin
    if (mt_valid) begin
      sel_set <= set_sum;
      sel_p   <= blk_p;
      sel_e1  <= blk_e1;
      sel_e2  <= blk_e2;
    end
  end

  // RECORD MEMORY
  // The low 32 bits follow the AL_STATS register, so the host port passes
  // them on unchanged. The measured flags sit in registers because a core
  // reset must clear them at once.
  logic [26:0]  record_mem [0:255];
  logic [26:0]  rd_word;
  logic [255:0] measured;
  logic         rd_measured;

  initial
    for (int a = 0; a < 256; a++)
      record_mem[a] = '0;

  always_ff @(posedge clk) begin
    if (mt_valid)
      record_mem[blk_al] <= {set_sum, 2'b00, ds_metric, snr_metric};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      measured <= '0;
    else if (mt_valid)
      measured[blk_al] <= 1'b1;
  end

  // The AL comes from the host port across the die, so it is registered here
  // before the 256-way flag select. The host port takes the word four cycles
  // after it moves the AL, which this stage uses up exactly. The register is
  // kept, because synthesis would otherwise share one copy between the lanes.
  logic [7:0] rd_al;

  (* keep *) always_ff @(posedge clk)
    rd_al <= st_rd_al;

  always_ff @(posedge clk) begin
    rd_word     <= record_mem[rd_al];
    rd_measured <= measured[rd_al];
    st_rd_data  <= {4'h0, rd_measured, 4'h0, rd_word};
  end

endmodule
