// Block statistics, set selection and quality report sums beside one update lane.
module stats_select (
  input  logic               clk,
  input  logic               rst,

  input  logic               st_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]         st_al,         // bit 0 is the lane's parity
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]         st_set,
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

  input  logic               free_valid,
  input  logic [1:0]         free_set,
  output logic               clear_busy,

  input  logic               st_rd_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]         st_rd_al,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]        st_rd_data,

  input  logic               rp_req,
  input  logic [1:0]         rp_set,
  input  logic [6:0]         rp_index,
  output logic               rp_ack,
  output logic               rp_valid,
  output logic [35:0]        rp_data,
  output logic [5:0]         rp_count
);

  // LOCAL RESET
  // keep stops synthesis from merging this copy with those of other units.
  logic rst_local;

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) rst_local <= 1'b1;
    else     rst_local <= 1'b0;
  end

  // INPUT REGISTERS
  // A block is named by its report set plus one, which is also the top two
  // bits of its report rows, and by al >> 1, its record row. Bit 0 of the AL
  // is the lane's own parity.
  logic [8:0]         block_id;
  logic               in_valid;
  logic [7:0]         in_tone;
  logic signed [15:0] in_y_i;
  logic signed [15:0] in_y_q;
  logic signed [17:0] in_h_i;
  logic signed [17:0] in_h_q;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      in_valid <= 1'b0;
    else
      in_valid <= st_valid;
  end

  // Every block opens with st_start a cycle ahead of its tone 0, so block_id
  // is written before band_id takes it.
  always_ff @(posedge clk) begin
    if (st_start)
      block_id <= {st_set + 2'd1, st_al[7:1]};
    if (st_valid) begin
      in_tone <= st_tone;
      in_y_i  <= st_y[15:0];
      in_y_q  <= st_y[31:16];
      in_h_i  <= st_h[17:0];
      in_h_q  <= st_h[35:18];
    end
  end

  // DIFFERENCES
  // The subband flags are decoded here from the tone. A subband's P entry is
  // read with its last tone, and its R entry with the tone after it, because
  // the d2 that comes with tone t is centred on tone t-1.
  logic signed [17:0] h1_i, h1_q;           // h'[t-1]
  logic signed [17:0] h2_i, h2_q;           // h'[t-2]
  logic               df_valid;
  logic               df_first;
  logic               df_second;
  logic               df_last;
  logic               df_read;              // report entry read at this tone
  logic               df_band_start;        // tone % 16 == 0, P restarts, R entry read
  logic               df_r_start;           // tone % 16 == 1, R restarts
  logic [3:0]         df_band;              // subband of the entry read
  logic signed [15:0] df_y_i, df_y_q;
  logic signed [19:0] d1_full_i, d1_full_q;
  logic signed [19:0] d2_full_i, d2_full_q;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      df_valid <= 1'b0;
    else
      df_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      h1_i          <= in_h_i;
      h1_q          <= in_h_q;
      h2_i          <= h1_i;
      h2_q          <= h1_q;
      df_first      <= in_tone == 8'd0;
      df_second     <= in_tone == 8'd1;
      df_last       <= in_tone == 8'd255;
      df_read       <= in_tone[3:0] == 4'd15 || (in_tone[3:0] == 4'd0 && in_tone[7:4] != 4'd0);
      df_band_start <= in_tone[3:0] == 4'd0;
      df_r_start    <= in_tone[3:0] == 4'd1;
      df_band       <= in_tone[7:4] - 4'(in_tone[3:0] == 4'd0);
      df_y_i        <= in_y_i;
      df_y_q        <= in_y_q;
      d1_full_i     <= 20'(in_h_i) - 20'(h1_i);
      d1_full_q     <= 20'(in_h_q) - 20'(h1_q);
      d2_full_i     <= 20'(in_h_i) + 20'(h2_i) - (20'(h1_i) <<< 1);
      d2_full_q     <= 20'(in_h_q) + 20'(h2_q) - (20'(h1_q) <<< 1);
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
  logic               sd_read;
  logic               sd_band_start;
  logic               sd_r_start;
  logic [3:0]         sd_band;
  logic signed [17:0] y_i, y_q;
  logic signed [17:0] d1_i, d1_q;
  logic signed [17:0] d2_i, d2_q;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      sd_valid <= 1'b0;
    else
      sd_valid <= df_valid;
  end

  // The first tone has no d1 and the first two have no d2, so those operands
  // are zeroed and the products add nothing.
  always_ff @(posedge clk) begin
    if (df_valid) begin
      sd_first      <= df_first;
      sd_last       <= df_last;
      sd_read       <= df_read;
      sd_band_start <= df_band_start;
      sd_r_start    <= df_r_start;
      sd_band       <= df_band;
      y_i           <= 18'(df_y_i);
      y_q           <= 18'(df_y_q);
      d1_i          <= df_first ? 18'sd0 : sat18(d1_full_i);
      d1_q          <= df_first ? 18'sd0 : sat18(d1_full_q);
      d2_i          <= (df_first || df_second) ? 18'sd0 : sat18(d2_full_i);
      d2_q          <= (df_first || df_second) ? 18'sd0 : sat18(d2_full_q);
    end
  end

  // SQUARES
  logic               sq_valid;
  logic               sq_first;
  logic               sq_last;
  logic               sq_band_start;
  logic               sq_r_start;
  logic signed [35:0] sq_y_i, sq_y_q;
  logic signed [35:0] sq_d1_i, sq_d1_q;
  logic signed [35:0] sq_d2_i, sq_d2_q;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      sq_valid <= 1'b0;
    else
      sq_valid <= sd_valid;
  end

  always_ff @(posedge clk) begin
    sq_first      <= sd_first;
    sq_last       <= sd_last;
    sq_band_start <= sd_band_start;
    sq_r_start    <= sd_r_start;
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
  logic        ts_band_start;
  logic        ts_r_start;
  logic [31:0] ts_p;
  logic [35:0] ts_e1;
  logic [35:0] ts_e2;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      ts_valid <= 1'b0;
    else
      ts_valid <= sq_valid;
  end

  always_ff @(posedge clk) begin
    ts_first      <= sq_first;
    ts_last       <= sq_last;
    ts_band_start <= sq_band_start;
    ts_r_start    <= sq_r_start;
    ts_p          <= 32'(sq_y_i + sq_y_q);
    ts_e1         <= 36'(sq_d1_i + sq_d1_q);
    ts_e2         <= 36'(sq_d2_i + sq_d2_q);
  end

  // BLOCK SUMS
  logic [39:0] acc_p;
  logic [43:0] acc_e1;
  logic [43:0] acc_e2;

  // One bit per block register, which synthesis folds into one flop, keep or
  // not, so a single net enables all 172 of them (known issues).
  (* keep *) logic [3:0] acc_done;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      acc_done <= '0;
    else
      acc_done <= {4{ts_valid && ts_last}};
  end

  always_ff @(posedge clk) begin
    if (ts_valid) begin
      acc_p  <= (ts_first ? 40'd0 : acc_p) + 40'(ts_p);
      acc_e1 <= (ts_first ? 44'd0 : acc_e1) + 44'(ts_e1);
      acc_e2 <= (ts_first ? 44'd0 : acc_e2) + 44'(ts_e2);
    end
  end

  // SUBBAND SUMS
  // R restarts at tone 16b+1. At tone 0 of the next block it adds a zero d2,
  // so the R sum of subband 15 holds one cycle longer than the P sum, which
  // lets the two entries share one adder.
  logic [35:0] band_p;
  logic [39:0] band_r;

  always_ff @(posedge clk) begin
    if (ts_valid) begin
      band_p <= (ts_band_start ? 36'd0 : band_p) + 36'(ts_p);
      band_r <= (ts_r_start ? 40'd0 : band_r) + 40'(ts_e2);
    end
  end

  // NOISE ESTIMATE
  logic        n3_valid;
  logic [39:0] blk_p;
  logic [43:0] blk_e1;
  logic [43:0] blk_e2;
  logic [43:0] blk_n3;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      n3_valid <= 1'b0;
    else
      n3_valid <= acc_done[0];
  end

  always_ff @(posedge clk) begin
    if (acc_done[0])
      blk_p <= acc_p;
    if (acc_done[1])
      blk_e1 <= acc_e1;
    if (acc_done[2])
      blk_e2 <= acc_e2;
    if (acc_done[3])
      blk_n3 <= (acc_e2 >> 2) + (acc_e2 >> 4) + (acc_e2 >> 6);
  end

  // DELAY-SPREAD MEASURE
  logic        ds_valid;
  logic [44:0] e1_minus_n3;
  logic [43:0] blk_d;

  assign e1_minus_n3 = {1'b0, blk_e1} - {1'b0, blk_n3};

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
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

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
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

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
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

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      sel_valid <= 1'b0;
    else
      sel_valid <= mt_valid;
  end

  // sel_p, sel_e1 and sel_e2 load in every cycle and are valid in the cycle
  // of sel_valid only, when they hold the sums of the cycle of mt_valid. An
  // enable would fan mt_valid out to 128 flops that sit towards the host
  // port. sel_set is read again when the record is written, so it holds.
  always_ff @(posedge clk) begin
    if (mt_valid)
      sel_set <= set_sum;
    sel_p  <= blk_p;
    sel_e1 <= blk_e1;
    sel_e2 <= blk_e2;
  end

  // BLOCK NAMES
  // The name is taken again when tone 0 reaches the saturation stage. It then
  // holds until the next block's tone 0 gets there, which is after the last
  // entry read of this block, although the next st_start may come earlier.
  logic [8:0] band_id;
  logic [6:0] record_row;
  logic       band_last;                    // R entry of subband 15 is read

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      band_last <= 1'b0;
    else
      band_last <= sd_valid && sd_last;
  end

  always_ff @(posedge clk) begin
    if (sd_valid && sd_first)
      band_id <= block_id;
    if (sd_valid && sd_last)
      record_row <= band_id[6:0];
  end

  // READ PORT
  // Entry reads have a fixed place in the tone pipeline and never wait. They
  // come at most two cycles in a row, so a host read waits at most two cycles.
  // Report reads take the cycles left over. Every read returns its word in the
  // third cycle after its grant.
  logic       entry_read;
  logic [8:0] entry_row;
  logic       host_wait;
  logic       host_read;
  logic [6:0] host_row;
  logic       report_free;                  // no entry or host read in this cycle
  logic [8:0] read_row1, read_row2, read_row3;
  logic [2:0] read_entry;                   // bit n: the read granted n+1 cycles ago
  logic [2:0] read_host;
  logic [2:0] read_report;
  logic [35:0] ram_q;

  assign entry_read = (sd_valid && sd_read) || band_last;
  assign entry_row  = {band_id[8:7], band_id[1:0], band_last ? 4'd15 : sd_band,
                       band_last || sd_band_start};
  assign host_read  = host_wait && !entry_read;

  // The acknowledge is decided a cycle ahead, so rp_ack is rp_req through one
  // gate and the report writer's request and acknowledge can cross the die in
  // one cycle.
  assign rp_ack = rp_req && report_free;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      report_free <= 1'b0;
      host_wait   <= 1'b0;
      read_entry  <= '0;
      read_host   <= '0;
      read_report <= '0;
    end else begin
      report_free <= !(df_valid && df_read) && !(sd_valid && sd_last) && !st_rd_req
                     && !(host_wait && entry_read);
      host_wait   <= st_rd_req || (host_wait && entry_read);
      read_entry  <= {read_entry[1:0], entry_read};
      read_host   <= {read_host[1:0], host_read};
      read_report <= {read_report[1:0], rp_ack};
    end
  end

  // The AL comes from the host port across the die, so it is registered here
  // before the flag select. The register is kept, because synthesis would
  // otherwise share one copy between the lanes.
  (* keep *) always_ff @(posedge clk)
    if (st_rd_req)
      host_row <= st_rd_al[7:1];

  always_ff @(posedge clk) begin
    if (entry_read)
      read_row1 <= entry_row;
    else if (host_wait)
      read_row1 <= {2'b00, host_row};
    else
      read_row1 <= {rp_set + 2'd1, rp_index};
    read_row2 <= read_row1;
    read_row3 <= read_row2;
  end

  // MEMORY
  // Rows 0 to 127 hold the record of AL 2*row + lane, and row
  // 128*(set+1) + 32*j + 2*b + k the report entry of local layer j, subband b
  // and quantity k of a set.
  logic        write_on;
  logic [8:0]  write_row;
  logic [35:0] write_data;

  ebr_512x36 #(
    .OUTPUT_REGISTER (1'b1)
  ) u_ebr (
    .write_clk     (clk),
    .write_en      (write_on),
    .write_cs      (3'b000),
    .write_address (write_row),
    .write_enable  (4'hF),
    .write_data    (write_data),
    .read_clk      (clk),
    .read_en       (1'b1),
    .read_cs       (3'b000),
    .read_address  (read_row1),
    .read_data     (ram_q)
  );

  // WRITE PORT
  // Entry writes never wait, the block's record goes next and clearing takes
  // the cycles left over. A record write waits one cycle when the host reads
  // its row on the same edge, because the block RAM leaves that collision
  // undefined.
  logic [35:0] entry_sum;
  logic        record_wait;
  logic        record_go;
  logic        record_written;
  logic        clear_go;
  logic        count_up;
  logic [1:0]  clear_seth;
  logic [6:0]  clear_ptr;

  assign entry_sum = ram_q + (read_row3[0] ? 36'(band_r[39:12]) : 36'(band_p[35:5]));
  assign record_go = record_wait && !read_entry[2] && !(host_read && host_row == record_row);
  assign clear_go  = clear_busy && !read_entry[2] && !record_wait
                     && !(count_up && clear_ptr[4:0] == 5'd0);

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      write_on       <= 1'b0;
      record_written <= 1'b0;
      record_wait    <= 1'b0;
    end else begin
      write_on       <= read_entry[2] || record_go || clear_go;
      record_written <= record_go;
      record_wait    <= mt_valid || (record_wait && !record_go);
    end
  end

  always_ff @(posedge clk) begin
    if (read_entry[2]) begin
      write_row  <= read_row3;
      write_data <= entry_sum;
    end else if (record_wait) begin
      write_row  <= {2'b00, record_row};
      write_data <= {9'd0, sel_set, 2'b00, ds_metric, snr_metric};
    end else begin
      write_row  <= {clear_seth, clear_ptr};
      write_data <= 36'd0;
    end
  end

  // MEASURED FLAGS
  // A core reset must clear them at once, so they sit in registers. Each is
  // set on the edge that writes its record.
  logic [127:0] measured;
  logic         host_flag;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)
      measured <= '0;
    else if (record_written)
      measured[write_row[6:0]] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (read_host[0])
      host_flag <= measured[host_row];
    if (read_host[2])
      st_rd_data <= {4'h0, host_flag, 4'h0, ram_q[26:0]};
  end

  // ANTENNA COUNTS
  // One LUT RAM word per set and layer, indexed like the top four bits of the
  // report rows. A block is counted when its first entry read is two cycles
  // old, and a report read takes its count in the same cycle.
  logic [5:0] count_mem [0:15];
  logic [3:0] count_index;
  logic [5:0] count_now;
  logic       count_write;
  logic [3:0] count_write_index;

  assign count_index       = read_row2[8:5];
  assign count_now         = count_mem[count_index];
  assign count_up          = read_entry[1] && read_row2[4:0] == 5'd0;
  assign count_write       = count_up || (clear_go && clear_ptr[4:0] == 5'd0);
  assign count_write_index = count_up ? count_index : {clear_seth, clear_ptr[6:5]};

  always_ff @(posedge clk) begin
    if (count_write)
      count_mem[count_write_index] <= count_up ? count_now + 6'd1 : 6'd0;
    if (read_report[1])
      rp_count <= count_now;
  end

  // REPORT READ
  assign rp_valid = read_report[2];
  assign rp_data  = ram_q;

  // CLEARING
  // The set to clear is chosen at row 0 and held for its 128 rows, so a free
  // that arrives during a sweep never cuts it short.
  logic [2:0] clear_wait;                   // sets still to be cleared
  logic [1:0] clear_held;
  logic [2:0] clear_done;
  logic [2:0] free_mask;

  assign clear_busy = clear_wait != 3'b000;
  assign clear_seth = clear_ptr != 7'd0 ? clear_held
                    : clear_wait[0] ? 2'd1 : clear_wait[1] ? 2'd2 : 2'd3;
  assign clear_done = (clear_go && clear_ptr == 7'd127) ? 3'b001 << (clear_seth - 2'd1) : 3'b000;
  assign free_mask  = free_valid ? 3'(4'b0001 << free_set) : 3'b000;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      clear_wait <= 3'b111;
      clear_held <= 2'd1;
      clear_ptr  <= '0;
    end else begin
      clear_wait <= (clear_wait & ~clear_done) | free_mask;
      if (clear_go) begin
        clear_held <= clear_seth;
        clear_ptr  <= clear_ptr + 7'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // SIMULATION CHECKS
  logic entry_written;
  logic last_write_due;
  logic reset_sweep;
  logic port_open;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      entry_written  <= 1'b0;
      last_write_due <= 1'b0;
      reset_sweep    <= 1'b1;
      port_open      <= 1'b0;
    end else begin
      entry_written <= read_entry[2];
      port_open     <= 1'b1;
      if (band_last)
        last_write_due <= 1'b1;
      else if (entry_written && write_row[4:0] == 5'b11111)
        last_write_due <= 1'b0;
      if (!clear_busy)
        reset_sweep <= 1'b0;
    end
  end

  // checks from the second cycle after a reset
  always @(posedge clk)
    if (port_open) begin
      if (report_free != (!entry_read && !host_wait))
        $error("stats_select: report grant decided wrongly a cycle ahead");
      if (sel_valid && last_write_due)
        $error("stats_select: sel_valid before the last subband write of its block");
      if (st_start && (clear_wait & 3'(4'b0001 << st_set)) != 3'b000 && !reset_sweep)
        $error("stats_select: block of set %0d starts while the set is cleared", st_set);
      if (st_start && st_set == 2'd3)
        $error("stats_select: block names set 3");
      if (free_valid && (free_set == 2'd3 || (clear_wait & free_mask) != 3'b000))
        $error("stats_select: set %0d freed while it waits to be cleared", free_set);
      if (rp_req && rp_set == 2'd3)
        $error("stats_select: report read of set 3");
    end
`endif

endmodule
