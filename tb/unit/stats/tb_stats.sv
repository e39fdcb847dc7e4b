`timescale 1ns / 1ps

module tb_stats;
  import chbuf_defaults_pkg::*;

  // BOUNDS
  localparam int SELECT_BOUND = 40;    // sel_valid after the cycle of tone 255
  localparam int SWEEP_BOUND = 416;    // reset sweep, three pilot blocks at the raw rate
  localparam int CLEAR_GAP = 770;      // free to the next binding, one AL readout and one block update
  localparam int CLEAR_RISE = 4;       // clear_busy after free_valid
  localparam int RECORD_SLACK = 8;     // a record write may trail sel_valid by this much
  localparam longint unsigned ENTRY_LIMIT = 64'd1 << 36;

  int    lane = 1;                     // parity of the ALs that the unit sees
  int    seed = 1;
  int    host_cycles = 3;              // st_rd_data holds the record in this cycle after the strobe
  int    report_limit = 40;
  int    random_soundings = 14;
  string plant = "";                   // fault planted into what the checks see

  // CLOCK AND DUT
  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               st_start = 1'b0;
  logic [7:0]         st_al = '0;
  logic [1:0]         st_set = '0;
  logic               st_valid = 1'b0;
  logic [7:0]         st_tone = '0;
  logic [31:0]        st_y = '0;
  logic [35:0]        st_h = '0;
  logic signed [10:0] t_snr = T_SNR_RESET;
  logic signed [10:0] t_ds0 = T_DS0_RESET;
  logic signed [10:0] t_ds1 = T_DS1_RESET;
  logic signed [10:0] t_ds2 = T_DS2_RESET;
  logic               sel_valid;
  logic [2:0]         sel_set;
  logic [39:0]        sel_p;
  logic [43:0]        sel_e1;
  logic [43:0]        sel_e2;
  logic               free_valid = 1'b0;
  logic [1:0]         free_set = '0;
  logic               clear_busy;
  logic               st_rd_req = 1'b0;
  logic [7:0]         st_rd_al = '0;
  logic [35:0]        st_rd_data;
  logic               rp_req = 1'b0;
  logic [1:0]         rp_set = '0;
  logic [6:0]         rp_index = '0;
  logic               rp_ack;
  logic               rp_valid;
  logic [35:0]        rp_data;
  logic [5:0]         rp_count;

  always #5.0 clk = ~clk;

  stats_select dut (
    .clk, .rst,
    .st_start, .st_al, .st_set, .st_valid, .st_tone, .st_y, .st_h,
    .t_snr, .t_ds0, .t_ds1, .t_ds2,
    .sel_valid, .sel_set, .sel_p, .sel_e1, .sel_e2,
    .free_valid, .free_set, .clear_busy,
    .st_rd_req, .st_rd_al, .st_rd_data,
    .rp_req, .rp_set, .rp_index, .rp_ack, .rp_valid, .rp_data, .rp_count
  );

  // MISSES AND RANDOM NUMBERS
  longint cycle = 0;
  int     misses = 0;

  function automatic void miss(input string text);
    misses++;
    if (misses <= report_limit)
      $display("ERROR cycle %0d: %s", cycle, text);
    else if (misses == report_limit + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(input string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  logic [31:0] random_state = 32'h1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return pick(0, 99) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // REFERENCE
  // ---------------------------------------------------------------------------

  function automatic longint sat18(input longint x);
    if (x > 131071)
      return 131071;
    if (x < -131072)
      return -131072;
    return x;
  endfunction

  // L(x) of the specification, 16 times the exponent plus four fraction bits.
  function automatic int log_code(input longint unsigned x);
    int exponent = 63;
    longint unsigned fraction;
    if (x == 0)
      return 0;
    while (((x >> exponent) & 1) == 0)
      exponent--;
    if (exponent >= 4)
      fraction = (x >> (exponent - 4)) & 15;
    else
      fraction = (x << (4 - exponent)) & 15;
    return 16 * exponent + int'(fraction);
  endfunction

  class result_t;
    int              al;
    int              set;
    int              layer;            // local layer j
    longint unsigned p;
    longint unsigned e1;
    longint unsigned e2;
    int              selected;
    int              snr_metric;
    int              ds_metric;
    longint unsigned p_sub[16];
    longint unsigned r_sub[16];
    longint          last_tone;        // cycle that carried tone 255
  endclass

  // Set life
  typedef enum int {SET_CLEAN, SET_OPEN, SET_CLOSED, SET_CLEARING, SET_SWEEP} set_state_t;

  set_state_t      set_state[3];
  int              set_generation[3];
  longint          set_freed[3];
  longint unsigned entry[3][4][16][2];
  int              count[3][4];

  // Records, with the cycle from which each version holds
  class version_t;
    longint      from;
    logic [35:0] value;
  endclass

  version_t history[128][$];

  function automatic void add_version(input int row, input logic [35:0] value);
    version_t version = new();
    version.from = cycle;
    version.value = value;
    history[row].push_back(version);
    while (history[row].size() > 6)
      void'(history[row].pop_front());
  endfunction

  function automatic logic [35:0] record_mask(input logic [35:0] value);
    logic [35:0] mask = '1;
    // Without a measured block only the flag and the zero fields are defined.
    if (!value[31]) begin
      mask = '0;
      mask[35:27] = '1;
      mask[23:22] = '1;
    end
    return mask;
  endfunction

  // Captured block
  bit                 capturing = 1'b0;
  int                 capture_al;
  int                 capture_set;
  int                 capture_tone;
  logic signed [15:0] cap_yi[256];
  logic signed [15:0] cap_yq[256];
  logic signed [17:0] cap_hi[256];
  logic signed [17:0] cap_hq[256];
  result_t            pending[$];
  int                 saturated_d2 = 0;

  function automatic result_t measure();
    result_t         result = new();
    longint unsigned q;
    longint unsigned n3;
    longint unsigned d;
    int              wide_metric;
    int              ds_bin;

    result.al = capture_al;
    result.set = capture_set;
    result.layer = (capture_al % 8) >> 1;
    result.last_tone = cycle;
    result.p = 0;
    result.e1 = 0;
    result.e2 = 0;
    for (int b = 0; b < 16; b++) begin
      result.p_sub[b] = 0;
      result.r_sub[b] = 0;
    end

    for (int t = 0; t < 256; t++) begin
      longint power = longint'(cap_yi[t]) * longint'(cap_yi[t]) + longint'(cap_yq[t]) * longint'(cap_yq[t]);
      result.p += longint'(power);
      result.p_sub[t / 16] += longint'(power);
    end
    for (int t = 1; t < 256; t++) begin
      longint d1_i = sat18(longint'(cap_hi[t]) - longint'(cap_hi[t - 1]));
      longint d1_q = sat18(longint'(cap_hq[t]) - longint'(cap_hq[t - 1]));
      result.e1 += longint'(d1_i * d1_i + d1_q * d1_q);
    end
    for (int t = 1; t < 255; t++) begin
      longint raw_i = longint'(cap_hi[t + 1]) - 2 * longint'(cap_hi[t]) + longint'(cap_hi[t - 1]);
      longint raw_q = longint'(cap_hq[t + 1]) - 2 * longint'(cap_hq[t]) + longint'(cap_hq[t - 1]);
      longint d2_i = sat18(raw_i);
      longint d2_q = sat18(raw_q);
      if (d2_i != raw_i || d2_q != raw_q)
        saturated_d2++;
      result.e2 += longint'(d2_i * d2_i + d2_q * d2_q);
      result.r_sub[t / 16] += longint'(d2_i * d2_i + d2_q * d2_q);
    end

    q = 16 * result.p;
    n3 = (result.e2 >> 2) + (result.e2 >> 4) + (result.e2 >> 6);
    d = result.e1 > n3 ? result.e1 - n3 : 0;
    result.snr_metric = log_code(q) - log_code(result.e2);
    result.ds_metric = log_code(d) - log_code(q);
    wide_metric = log_code(result.e1) - log_code(q);
    ds_bin = int'(result.ds_metric >= int'(t_ds1)) + int'(result.ds_metric >= int'(t_ds0))
           + int'(result.ds_metric >= int'(t_ds1) && wide_metric >= int'(t_ds2));
    result.selected = 4 * int'(result.snr_metric >= int'(t_snr)) + ds_bin;
    return result;
  endfunction

  function automatic logic [35:0] record_of(input result_t result);
    logic [10:0] snr = 11'(result.snr_metric);
    logic [10:0] ds = 11'(result.ds_metric);
    return {4'h0, 1'b1, 4'h0, 3'(result.selected), 2'b00, ds, snr};
  endfunction

  // ---------------------------------------------------------------------------
  // PORT TRAFFIC AND CHECKS
  // ---------------------------------------------------------------------------

  class request_t;
    int     set;
    int     index;                     // {j, b, k}
    longint not_before;
    bit     probe;                     // read that follows a sel_valid
    int     owner;
  endclass

  class read_t;
    int              set;
    int              index;
    longint unsigned value;
    int              count;
    bit              checked;
    int              generation;
    longint          acked;
    bit              probe;
    int              clearing;         // taken while its set is cleared: 0 after a free, 1 in a sweep, else -1
    bit              before_known;
    longint unsigned value_before;
    int              count_before;
  endclass

  class strobe_t;
    int     al;
    longint at;
  endclass

  request_t requests[$];
  read_t    reads[$];
  strobe_t  strobes[$];
  int       owner_outstanding[int];

  // Counters of what the run covered
  int       blocks_checked = 0;
  int       reads_checked = 0;
  int       probes_checked = 0;
  int       host_checked = 0;
  int       host_measured = 0;
  int       host_near_subband = 0;
  int       host_near_record = 0;
  int       frees = 0;
  int       frees_under_adds = 0;
  int       most_bound = 0;
  int       resets = 0;
  int       reset_kinds[string];
  int       sweeps = 0;
  int       worst_sweep = 0;
  int       worst_clear = 0;
  int       worst_select = 0;
  int       write_margin = 1000;
  int       read_latency = -1;
  longint unsigned largest_p = 0;
  longint unsigned largest_r = 0;
  int       largest_count = 0;
  int       selected_seen[8];
  longint   last_subband_tone = -100;

  int       first_block_after_sweep = 0;
  longint   sweep_end = -1;
  bit       in_reset = 1'b1;
  bit       sweeping = 1'b0;
  longint   sweep_start = 0;
  bit       clear_seen = 1'b0;
  int       clearing_set = -1;
  bit       probe_due = 1'b0;
  result_t  probe_block;
  longint   next_strobe = 20;
  int       strobe_target = -1;

  // Last write of each block RAM row, from tb_stats_watch
  int       watched_rams = 0;
  longint   row_written[512];
  int       last_write_row = -1;
  longint   last_write_cycle = -1;

  // Entries and counts of each set before its clear, for reads during it
  longint unsigned entry_before[3][4][16][2];
  int              count_before[3][4];
  bit              before_known[3];
  int              cleared_reads[2];
  int              cleared_old[2];
  int              cleared_zero[2];
  int              cleared_edge[2];
  bit              hold_reports = 1'b0;

  function automatic void keep_before(input int set, input bit known);
    before_known[set] = known;
    for (int j = 0; j < 4; j++) begin
      count_before[set][j] = count[set][j];
      for (int b = 0; b < 16; b++)
        for (int k = 0; k < 2; k++)
          entry_before[set][j][b][k] = entry[set][j][b][k];
    end
  endfunction

  function automatic void reset_reference();
    // A set that is being cleared keeps what it held before its clear, and
    // the rows of a set with a block cut short are not known.
    for (int set = 0; set < 3; set++)
      if (set_state[set] != SET_CLEARING && set_state[set] != SET_SWEEP)
        keep_before(set, set_state[set] != SET_OPEN);
    pending.delete();
    reads.delete();
    requests.delete();
    strobes.delete();
    owner_outstanding.delete();
    capturing = 1'b0;
    probe_due = 1'b0;
    clearing_set = -1;
    for (int set = 0; set < 3; set++) begin
      set_state[set] = SET_SWEEP;
      set_generation[set]++;
      set_freed[set] = -1000000;
      for (int j = 0; j < 4; j++) begin
        count[set][j] = 0;
        for (int b = 0; b < 16; b++)
          for (int k = 0; k < 2; k++)
            entry[set][j][b][k] = 0;
      end
    end
    for (int row = 0; row < 128; row++) begin
      logic [35:0] value = '0;
      if (history[row].size() != 0)
        value = history[row][history[row].size() - 1].value;
      value[31] = 1'b0;
      add_version(row, value);
    end
  endfunction

  function automatic void commit_block(input result_t result);
    for (int b = 0; b < 16; b++) begin
      entry[result.set][result.layer][b][0] += result.p_sub[b] >> 5;
      entry[result.set][result.layer][b][1] += result.r_sub[b] >> 12;
      if (entry[result.set][result.layer][b][0] >= ENTRY_LIMIT ||
          entry[result.set][result.layer][b][1] >= ENTRY_LIMIT)
        miss($sformatf("reference entry of set %0d layer %0d subband %0d passed 36 bits", result.set,
                       result.layer, b));
    end
    count[result.set][result.layer]++;
    if (count[result.set][result.layer] > 32)
      miss($sformatf("stimulus put %0d blocks of local layer %0d into set %0d", count[result.set][result.layer],
                     result.layer, result.set));
    add_version(result.al >> 1, record_of(result));
  endfunction

  localparam string QUANTITY[2] = '{"P", "R"};

  function automatic void check_select(input result_t result);
    int latency = int'(cycle - result.last_tone);
    string name = $sformatf("block of AL %0d in set %0d", result.al, result.set);
    if (latency > worst_select)
      worst_select = latency;
    if (latency > SELECT_BOUND)
      miss($sformatf("%s: sel_valid %0d cycles after tone 255, bound %0d", name, latency, SELECT_BOUND));
    if (sel_set !== 3'(result.selected))
      miss($sformatf("%s: sel_set %0d, expected %0d", name, sel_set, result.selected));
    if (sel_p !== 40'(result.p))
      miss($sformatf("%s: sel_p %0d, expected %0d", name, sel_p, result.p));
    if (sel_e1 !== 44'(result.e1))
      miss($sformatf("%s: sel_e1 %0d, expected %0d", name, sel_e1, result.e1));
    if (sel_e2 !== 44'(result.e2))
      miss($sformatf("%s: sel_e2 %0d, expected %0d", name, sel_e2, result.e2));
    if (set_state[result.set] != SET_OPEN)
      miss($sformatf("%s: stimulus error, its set is in state %s", name, set_state[result.set].name()));
    selected_seen[result.selected]++;

    // The last subband rows of the block must have been written by now.
    for (int k = 0; k < 2; k++) begin
      int     row = 128 + 128 * result.set + 32 * result.layer + 30 + k;
      longint written = row_written[row];
      if (plant == "stale_write")
        written -= 300;
      if (written < result.last_tone)
        miss($sformatf("%s: sel_valid before the write of row %0d (subband 15, %s)", name, row, QUANTITY[k]));
      else if (cycle - written < write_margin)
        write_margin = int'(cycle - written);
    end
  endfunction

  function automatic void check_read(input read_t read);
    int    j = read.index >> 5;
    int    b = (read.index >> 1) & 15;
    int    k = read.index & 1;
    int    latency = int'(cycle - read.acked);
    string name = $sformatf("report read of set %0d layer %0d subband %0d %s", read.set, 2 * j + lane, b,
                            QUANTITY[k]);
    if (read.probe)
      name = {name, " just after sel_valid"};
    if (read_latency < 0)
      read_latency = latency;
    else if (latency != read_latency)
      miss($sformatf("%s: rp_valid %0d cycles after rp_ack, earlier reads took %0d", name, latency,
                     read_latency));
    if (read.clearing >= 0) begin
      check_cleared(read, name);
      return;
    end
    if (!read.checked || read.generation != set_generation[read.set])
      return;
    if (rp_data !== 36'(read.value) || rp_count !== 6'(read.count))
      miss($sformatf("%s: entry %0d count %0d, expected %0d count %0d", name, rp_data, rp_count, read.value,
                     read.count));
    reads_checked++;
    if (read.probe)
      probes_checked++;
    if (k == 0 && read.value > largest_p && rp_data === 36'(read.value))
      largest_p = read.value;
    if (k == 1 && read.value > largest_r && rp_data === 36'(read.value))
      largest_r = read.value;
    if (read.count > largest_count && rp_count === 6'(read.count))
      largest_count = read.count;
  endfunction

  // A read taken while its set is cleared returns, row by row, the entry
  // and count from before the clear or zero. An entry read on the edge on
  // which the clear writes its row is not compared, because the block RAM
  // leaves that collision undefined.
  function automatic void check_cleared(input read_t read, input string name);
    int row = 128 + 128 * read.set + read.index;
    cleared_reads[read.clearing]++;
    if (!read.before_known)
      return;
    if (rp_count !== 6'(read.count_before) && rp_count !== 6'd0)
      miss($sformatf("%s while the set is cleared: count %0d, expected %0d or 0", name, rp_count,
                     read.count_before));
    if (row_written[row] == read.acked + 1) begin
      cleared_edge[read.clearing]++;
      return;
    end
    if (rp_data !== 36'(read.value_before) && rp_data !== 36'd0)
      miss($sformatf("%s while the set is cleared: entry %0d, expected %0d or 0", name, rp_data, read.value_before));
    else if (read.value_before != 0 && rp_data === 36'(read.value_before))
      cleared_old[read.clearing]++;
    else if (read.value_before != 0)
      cleared_zero[read.clearing]++;
  endfunction

  function automatic void check_host(input strobe_t strobe);
    int          row = strobe.al >> 1;
    longint      first = strobe.at - RECORD_SLACK;
    longint      last = strobe.at + host_cycles;
    bit          matched = 1'b0;
    bit          near_record = 1'b0;
    logic [35:0] latest = '0;
    if (strobe.al % 2 != lane)
      return;
    // Any version that held during the window may be returned.
    for (int index = 0; index < history[row].size(); index++) begin
      longint ends = (index + 1 < history[row].size()) ? history[row][index + 1].from : last + 1;
      logic [35:0] value = history[row][index].value;
      if (ends <= first || history[row][index].from > last)
        continue;
      latest = value;
      if (((st_rd_data ^ value) & record_mask(value)) == '0)
        matched = 1'b1;
      if (index != 0 && history[row][index].from >= strobe.at - 4 && history[row][index].from <= last)
        near_record = 1'b1;
    end
    if (!matched)
      miss($sformatf("host read of AL %0d: st_rd_data %09x %0d cycles after the strobe, expected %09x", strobe.al,
                     st_rd_data, host_cycles, latest));
    host_checked++;
    if (latest[31])
      host_measured++;
    if (near_record)
      host_near_record++;
  endfunction

  always @(posedge clk) begin
    automatic int bound = 0;
    cycle++;

    // Reset
    if (rst) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_reference();
      end
      sweeping = 1'b0;
      rp_req <= 1'b0;
      st_rd_req <= 1'b0;
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        sweeping = 1'b1;
        sweep_start = cycle;
        if (clear_busy !== 1'b1)
          miss("clear_busy low in the first cycle after the reset");
      end

      // Block input
      if (st_start && st_valid)
        miss("stimulus error, st_start with st_valid");
      if (st_start) begin
        if (capturing)
          miss("stimulus error, st_start inside a block");
        if (sweep_end >= 0) begin
          if (cycle - sweep_end > first_block_after_sweep)
            first_block_after_sweep = int'(cycle - sweep_end);
          sweep_end = -1;
        end
        capturing = 1'b1;
        capture_al = int'(st_al);
        capture_set = int'(st_set);
        capture_tone = 0;
      end else if (st_valid) begin
        if (!capturing || int'(st_tone) != capture_tone)
          miss($sformatf("stimulus error, tone %0d out of order", st_tone));
        cap_yi[st_tone] = st_y[15:0];
        cap_yq[st_tone] = st_y[31:16];
        cap_hi[st_tone] = st_h[17:0];
        cap_hq[st_tone] = st_h[35:18];
        capture_tone++;
        if (st_tone % 16 == 0)
          last_subband_tone = cycle;
        if (st_tone == 8'd255) begin
          pending.push_back(measure());
          capturing = 1'b0;
          // Aim some host reads at the record that this block is about to write.
          if (chance(40)) begin
            next_strobe = cycle + pick(6, 18);
            strobe_target = capture_al;
          end
        end
      end

      // Block results
      if (sel_valid) begin
        if (pending.size() == 0) begin
          miss("sel_valid with no block outstanding");
        end else begin
          automatic result_t result = pending.pop_front();
          check_select(result);
          commit_block(result);
          blocks_checked++;
          if (requests.size() == 0 && !rp_req && chance(35)) begin
            probe_due = 1'b1;
            probe_block = result;
          end
        end
      end

      // Report reads
      if (rp_ack && !rp_req)
        miss("rp_ack without rp_req");
      if (rp_req && rp_ack) begin
        automatic request_t request = requests.pop_front();
        automatic read_t read = new();
        automatic int j = request.index >> 5;
        read.set = request.set;
        read.index = request.index;
        read.value = entry[request.set][j][(request.index >> 1) & 15][request.index & 1];
        read.count = count[request.set][j];
        read.checked = request.probe || set_state[request.set] == SET_CLOSED ||
                       set_state[request.set] == SET_CLEAN;
        read.generation = set_generation[request.set];
        read.acked = cycle;
        read.probe = request.probe;
        read.clearing = set_state[request.set] == SET_CLEARING ? 0 : set_state[request.set] == SET_SWEEP ? 1 : -1;
        read.before_known = before_known[request.set];
        read.value_before = entry_before[request.set][j][(request.index >> 1) & 15][request.index & 1];
        read.count_before = count_before[request.set][j];
        reads.push_back(read);
        if (owner_outstanding.exists(request.owner))
          owner_outstanding[request.owner]--;
      end
      if (rp_valid) begin
        if (reads.size() == 0)
          miss("rp_valid with no read outstanding");
        else
          check_read(reads.pop_front());
      end

      // Host reads
      if (st_rd_req) begin
        automatic strobe_t strobe = new();
        strobe.al = int'(st_rd_al);
        strobe.at = cycle;
        strobes.push_back(strobe);
        if (cycle - last_subband_tone <= 4)
          host_near_subband++;
      end
      if (strobes.size() != 0 && cycle == strobes[0].at + host_cycles)
        check_host(strobes.pop_front());

      // Frees and clears
      if (free_valid) begin
        automatic int set = int'(free_set);
        if (set_state[set] != SET_CLOSED || clearing_set >= 0)
          miss($sformatf("stimulus error, free of set %0d in state %s", set, set_state[set].name()));
        keep_before(set, 1'b1);
        set_state[set] = SET_CLEARING;
        set_generation[set]++;
        set_freed[set] = cycle;
        for (int j = 0; j < 4; j++) begin
          count[set][j] = 0;
          for (int b = 0; b < 16; b++)
            for (int k = 0; k < 2; k++)
              entry[set][j][b][k] = 0;
        end
        clearing_set = set;
        clear_seen = 1'b0;
        frees++;
        if (capturing && capture_set != set)
          frees_under_adds++;
      end else if (clearing_set >= 0) begin
        automatic int length = int'(cycle - set_freed[clearing_set]);
        if (clear_busy)
          clear_seen = 1'b1;
        if (clear_seen && !clear_busy) begin
          if (length > worst_clear)
            worst_clear = length;
          set_state[clearing_set] = SET_CLEAN;
          set_generation[clearing_set]++;
          clearing_set = -1;
        end else if (!clear_seen && length > CLEAR_RISE) begin
          miss($sformatf("clear_busy not high within %0d cycles of the free of set %0d", CLEAR_RISE, clearing_set));
          clear_seen = 1'b1;
        end else if (length > CLEAR_GAP) begin
          miss($sformatf("clear of set %0d still running %0d cycles after its free", clearing_set, length));
          set_state[clearing_set] = SET_CLEAN;
          set_generation[clearing_set]++;
          clearing_set = -1;
        end
      end

      // Reset sweep
      if (sweeping) begin
        automatic int length = int'(cycle - sweep_start);
        if (!clear_busy || length > SWEEP_BOUND) begin
          if (clear_busy)
            miss($sformatf("reset sweep still running after %0d cycles, bound %0d", length, SWEEP_BOUND));
          sweeping = 1'b0;
          sweeps++;
          sweep_end = cycle;
          if (length > worst_sweep)
            worst_sweep = length;
          for (int set = 0; set < 3; set++) begin
            set_state[set] = SET_CLEAN;
            set_generation[set]++;
          end
        end
      end else if (clear_busy && clearing_set < 0 && !free_valid) begin
        miss("clear_busy high with no free and no reset");
      end

      // Sets bound at once
      foreach (set_state[set])
        if (set_state[set] == SET_OPEN || set_state[set] == SET_CLOSED)
          bound++;
      if (bound > most_bound)
        most_bound = bound;

      // Next report request. A probe follows a block result in the next cycle.
      if (probe_due) begin
        automatic request_t probe = new();
        probe.set = probe_block.set;
        probe.index = 32 * probe_block.layer + 30 + int'(chance(70));
        probe.not_before = 0;
        probe.probe = 1'b1;
        probe.owner = -1;
        requests.push_front(probe);
        probe_due = 1'b0;
      end
      if (requests.size() != 0 && requests[0].not_before <= cycle) begin
        rp_req <= 1'b1;
        rp_set <= 2'(requests[0].set);
        rp_index <= 7'(requests[0].index);
      end else begin
        rp_req <= 1'b0;
        rp_set <= 2'(pick(0, 3));
        rp_index <= 7'(pick(0, 127));
      end

      // Next host strobe. The host holds st_rd_al until its next read.
      st_rd_req <= 1'b0;
      if (cycle >= next_strobe && (strobes.size() == 0 || cycle > strobes[strobes.size() - 1].at + host_cycles)) begin
        st_rd_req <= 1'b1;
        st_rd_al <= 8'(strobe_target >= 0 ? strobe_target : (chance(85) ? 2 * pick(0, 127) + lane : pick(0, 255)));
        strobe_target = -1;
        next_strobe = cycle + host_cycles + pick(1, chance(50) ? 6 : 60);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // STIMULUS
  // ---------------------------------------------------------------------------

  int epoch = 0;                       // advances at every core reset

  // Stimulus changes 1 ns after the clock edge, so the design and the checks
  // sample it at the next edge whatever the order of the processes.
  task automatic step();
    @(posedge clk);
    #1.0;
  endtask
  int next_set = 0;
  int owner_serial = 0;

  typedef enum int {PATTERN_RANDOM, PATTERN_SMOOTH, PATTERN_FULL, PATTERN_ZERO, PATTERN_SMALL,
                    PATTERN_EXTREME} pattern_t;

  class sounding_t;
    int set;
    int epoch;
    int blocks;
    int id;
    bit directed;
  endclass

  sounding_t closed[$];
  int        sounding_serial = 0;
  int        first_random = -1;         // first random sounding after power-up or a reset
  bit        hold_next = 1'b1;

  // Reset plan: each kind is raised once, in this order, by the process that
  // sees its moment.
  string reset_plan[$] = '{"mid_block", "mid_report", "mid_clear", "mid_sweep", "mid_block"};
  int    soundings_since_reset = 0;
  string last_reset = "";               // kind of the last reset

  int    reports_done = 0;

  // The directed soundings after power-up are read out before any reset.
  function automatic bit reset_due(input string kind);
    if (reset_plan.size() == 0 || reset_plan[0] != kind)
      return 1'b0;
    return kind == "mid_sweep" || (soundings_since_reset >= 2 && reports_done >= 4);
  endfunction

  task automatic core_reset(input string kind);
    if (reset_plan.size() != 0)
      void'(reset_plan.pop_front());
    last_reset = kind;
    #2.0;
    rst = 1'b1;
    epoch++;
    resets++;
    if (!reset_kinds.exists(kind))
      reset_kinds[kind] = 0;
    reset_kinds[kind]++;
    soundings_since_reset = 0;
    hold_next = 1'b1;
    note($sformatf("core reset (%s)", kind));
    st_start = 1'b0;
    st_valid = 1'b0;
    free_valid = 1'b0;
    closed.delete();
    repeat (pick(1, 8)) step();
    rst = 1'b0;
  endtask

  // Pilots and states of one block
  int block_yi[256], block_yq[256], block_hi[256], block_hq[256];

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic void make_block(input pattern_t pattern);
    real amplitude = real'(pick(100, 30000));
    real step = real'(pick(1, 400)) / 10000.0;
    real phase = real'(pick(0, 6283)) / 1000.0;
    int  noise = pick(0, 400);
    for (int t = 0; t < 256; t++) begin
      case (pattern)
        PATTERN_SMOOTH: begin
          block_yi[t] = clamp(int'(amplitude * $cos(step * t + phase)) + pick(-noise, noise), -32768, 32767);
          block_yq[t] = clamp(int'(amplitude * $sin(step * t + phase)) + pick(-noise, noise), -32768, 32767);
          block_hi[t] = clamp(4 * block_yi[t] + pick(-noise, noise), -131072, 131071);
          block_hq[t] = clamp(4 * block_yq[t] + pick(-noise, noise), -131072, 131071);
        end
        // The largest pilot power, and second differences that saturate at
        // both ends on every tone.
        PATTERN_FULL: begin
          block_yi[t] = -32768;
          block_yq[t] = -32768;
          block_hi[t] = (t % 2 == 0) ? 131071 : -131072;
          block_hq[t] = (t % 2 == 0) ? -131072 : 131071;
        end
        PATTERN_ZERO: begin
          block_yi[t] = 0;
          block_yq[t] = 0;
          block_hi[t] = 0;
          block_hq[t] = 0;
        end
        PATTERN_SMALL: begin
          block_yi[t] = pick(-3, 3);
          block_yq[t] = pick(-3, 3);
          block_hi[t] = pick(-40, 40);
          block_hq[t] = pick(-40, 40);
        end
        PATTERN_EXTREME: begin
          int choice_y[3] = '{-32768, 0, 32767};
          int choice_h[3] = '{-131072, 0, 131071};
          block_yi[t] = choice_y[pick(0, 2)];
          block_yq[t] = choice_y[pick(0, 2)];
          block_hi[t] = choice_h[pick(0, 2)];
          block_hq[t] = choice_h[pick(0, 2)];
        end
        default: begin
          block_yi[t] = pick(-32768, 32767);
          block_yq[t] = pick(-32768, 32767);
          block_hi[t] = pick(-131072, 131071);
          block_hq[t] = pick(-131072, 131071);
        end
      endcase
    end
  endfunction

  // One block in tone order with random gaps, as the update lane may leave
  // them. Returns 0 when a core reset cut it.
  task automatic drive_block(input int al, input int set, input pattern_t pattern, input int gap_percent,
                             output bit done);
    int my_epoch = epoch;
    int cut_tone = -1;
    done = 1'b0;
    make_block(pattern);
    if (reset_due("mid_block"))
      cut_tone = pick(1, 254);

    step();
    if (epoch != my_epoch)
      return;
    st_start = 1'b1;
    st_al = 8'(al);
    st_set = 2'(set);
    step();
    if (epoch != my_epoch)
      return;
    st_start = 1'b0;
    st_al = 8'(pick(0, 255));
    st_set = 2'(pick(0, 3));

    for (int t = 0; t < 256; t++) begin
      st_valid = 1'b1;
      st_tone = 8'(t);
      st_y = {16'(block_yq[t]), 16'(block_yi[t])};
      st_h = {18'(block_hq[t]), 18'(block_hi[t])};
      step();
      if (epoch != my_epoch)
        return;
      if (t == cut_tone) begin
        core_reset("mid_block");
        return;
      end
      if (t < 255 && chance(gap_percent)) begin
        st_valid = 1'b0;
        st_y = next_random();
        st_h = {4'(next_random()), next_random()};
        repeat (chance(80) ? 1 : pick(2, 30)) begin
          step();
          if (epoch != my_epoch)
            return;
        end
      end
    end
    st_valid = 1'b0;
    repeat (chance(60) ? 3 : pick(4, 40)) begin
      step();
      if (epoch != my_epoch)
        return;
    end
    done = 1'b1;
  endtask

  // A sounding binds the next set in rotation once it is free and cleared,
  // and at least CLEAR_GAP cycles after its free.
  task automatic run_sounding(input int als[$], input pattern_t pattern, input bit mixed, input bit random_thresholds,
                              input bit directed, output bit done);
    int        my_epoch = epoch;
    int        set = next_set;
    sounding_t sounding = new();
    bit        block_done;

    done = 1'b0;
    while (rst || set_state[set] != SET_CLEAN || cycle < set_freed[set] + CLEAR_GAP) begin
      step();
      if (epoch != my_epoch)
        return;
    end
    set_state[set] = SET_OPEN;
    set_generation[set]++;
    next_set = (set + 1) % 3;

    // The thresholds change only while no block is being measured.
    if (random_thresholds) begin
      t_snr = 11'(pick(-50, 250));
      t_ds0 = 11'(pick(-300, 50));
      t_ds1 = 11'(pick(-250, 100));
      t_ds2 = 11'(pick(-200, 150));
    end else begin
      t_snr = T_SNR_RESET;
      t_ds0 = T_DS0_RESET;
      t_ds1 = T_DS1_RESET;
      t_ds2 = T_DS2_RESET;
    end

    foreach (als[index]) begin
      pattern_t this_pattern = pattern;
      if (mixed)
        this_pattern = pattern_t'(pick(0, 5));
      drive_block(als[index], set, this_pattern, chance(30) ? 0 : pick(1, 25), block_done);
      if (!block_done)
        return;
    end

    // Closed once every block has returned its result
    while (pending.size() != 0 || capturing) begin
      step();
      if (epoch != my_epoch)
        return;
    end
    set_state[set] = SET_CLOSED;
    set_generation[set]++;
    sounding.set = set;
    sounding.epoch = my_epoch;
    sounding.blocks = als.size();
    sounding.id = sounding_serial++;
    sounding.directed = directed;
    if (!directed && hold_next) begin
      first_random = sounding.id;
      hold_next = 1'b0;
    end
    if (!hold_reports)
      closed.push_back(sounding);
    soundings_since_reset++;
    done = 1'b1;
  endtask

  // The ALs of the lane in order, each kept with the given chance.
  function automatic void lane_als(input int keep_percent, input int limit, output int als[$]);
    als.delete();
    for (int al = lane; al < 256; al += 2)
      if (chance(keep_percent) && als.size() < limit)
        als.push_back(al);
    if (als.size() == 0)
      als.push_back(2 * pick(0, 127) + lane);
  endfunction

  // REPORTS
  // Each closed sounding is read in payload order, a burst of 32 entries per
  // layer with the other lane's burst between, and then freed. Some reports
  // are dropped before or during their reads, as a transmit flush does.
  task automatic push_reads(input int set, input int owner, input int first, input int last);
    longint at = cycle + pick(0, 4);
    for (int index = first; index <= last; index++) begin
      request_t request = new();
      request.set = set;
      request.index = index;
      request.not_before = at;
      request.probe = 1'b0;
      request.owner = owner;
      requests.push_back(request);
      owner_outstanding[owner]++;
      at += chance(85) ? 1 : pick(2, 6);
      if (index % 32 == 31)
        at += pick(30, 40);
    end
  endtask

  task automatic wait_cycles(input int cycles, input int my_epoch, output bit cut);
    cut = 1'b0;
    repeat (cycles) begin
      step();
      if (epoch != my_epoch) begin
        cut = 1'b1;
        return;
      end
    end
  endtask

  task automatic free(input int set, input int my_epoch, output bit cut);
    cut = 1'b0;
    while (clearing_set >= 0 || sweeping) begin
      step();
      if (epoch != my_epoch) begin
        cut = 1'b1;
        return;
      end
    end
    free_valid = 1'b1;
    free_set = 2'(set);
    step();
    free_valid = 1'b0;
    free_set = 2'(pick(0, 3));
    if (epoch != my_epoch)
      cut = 1'b1;
  endtask

  task automatic report_agent();
    forever begin
      sounding_t sounding;
      int        my_epoch;
      int        owner;
      int        reads_wanted;
      int        delay;
      bit        cut;

      wait (closed.size() != 0);
      sounding = closed.pop_front();
      my_epoch = sounding.epoch;
      if (my_epoch != epoch)
        continue;
      owner = owner_serial++;
      owner_outstanding[owner] = 0;

      // Readout of the sounding before the report, from nothing to more than
      // two soundings of ingest. The report of the first random sounding of
      // each reset waits longest, so that three sets are bound at once.
      if (sounding.directed)
        delay = pick(0, 300);
      else if (sounding.id == first_random)
        delay = 90000;
      else
        delay = chance(40) ? pick(0, 300) : pick(2000, 70000);
      wait_cycles(delay, my_epoch, cut);
      if (cut)
        continue;

      // Most reports are read whole. A flush drops the others before their
      // first read or part way through.
      reads_wanted = (sounding.directed || chance(80)) ? 128 : pick(0, 127);
      if (reads_wanted != 0)
        push_reads(sounding.set, owner, 0, reads_wanted - 1);
      while (owner_outstanding[owner] != 0) begin
        step();
        if (epoch != my_epoch)
          break;
        if (owner_outstanding[owner] <= 64 && reads_wanted == 128 && reset_due("mid_report"))
          core_reset("mid_report");
      end
      if (epoch != my_epoch)
        continue;
      if (reads_wanted == 128) begin
        wait_cycles(pick(0, 200), my_epoch, cut);
        if (cut)
          continue;
      end
      free(sounding.set, my_epoch, cut);
      if (cut)
        continue;
      reports_done++;
      // The clearing of set 1 or 2 is cut while set 0 holds sums.
      if (reset_due("mid_clear") && sounding.set != 0 && set_state[0] != SET_CLEAN) begin
        wait_cycles(pick(1, 60), my_epoch, cut);
        if (!cut && clearing_set >= 0)
          core_reset("mid_clear");
      end
    end
  endtask

  // Sets that are free and cleared read zero, also after a reset sweep.
  // After a reset in a report or in the clearing of a set other than set 0,
  // set 0 is read too, before the first block of the epoch, so that a sweep
  // which a reset cut short and which does not start again at row 0 is seen.
  // After the other resets the first block follows the sweep at once, and
  // set 0 is not read.
  int    clean_epoch = -1;

  function automatic bit read_all_sets();
    return last_reset == "mid_clear" || last_reset == "mid_report";
  endfunction

  task automatic clean_reads();
    forever begin
      int my_epoch;
      int owner;
      wait (!rst && !sweeping && !in_reset && sweeps != 0);
      my_epoch = epoch;
      owner = owner_serial++;
      owner_outstanding[owner] = 0;
      for (int set = read_all_sets() ? 0 : 1; set < 3; set++)
        if (set_state[set] == SET_CLEAN)
          push_reads(set, owner, 0, 127);
      while (owner_outstanding[owner] != 0 && epoch == my_epoch)
        step();
      if (epoch == my_epoch)
        clean_epoch = my_epoch;
      wait (epoch != my_epoch);
    end
  endtask

  task automatic sweep_watch();
    forever begin
      int my_epoch;
      bit cut;
      wait (sweeping);
      my_epoch = epoch;
      if (reset_due("mid_sweep")) begin
        wait_cycles(pick(10, 300), my_epoch, cut);
        if (!cut && sweeping)
          core_reset("mid_sweep");
      end
      wait (!sweeping || epoch != my_epoch);
    end
  endtask

  // ---------------------------------------------------------------------------
  // READS WHILE A SET IS CLEARED
  // ---------------------------------------------------------------------------

  localparam string CLEAR_KIND[2] = '{"after a free", "in a reset sweep"};

  // A request queued in the cycle of a clearing write is taken two cycles
  // later and samples its row on the third edge after that write. It is aimed
  // at the row three on, which the clear writes on that edge when it runs
  // without a gap.
  task automatic aim_at_clear(input int owner);
    request_t request;
    int       row = last_write_row + 3;
    if (last_write_cycle != cycle || last_write_row < 128 || last_write_row % 128 >= 125 ||
        requests.size() != 0)
      return;
    request = new();
    request.set = row / 128 - 1;
    request.index = row % 128;
    request.not_before = 0;
    request.probe = 1'b0;
    request.owner = owner;
    requests.push_back(request);
    owner_outstanding[owner]++;
  endtask

  task automatic bind_and_close(output int set);
    int als[$];
    bit done;
    set = next_set;
    lane_als(100, 16, als);
    run_sounding(als, PATTERN_RANDOM, 1'b0, 1'b0, 1'b1, done);
    if (!done)
      miss("stimulus error, a directed sounding was cut");
  endtask

  // A transmit flush frees the set of a report that the writer is reading,
  // and the writer reads on to the end of the report while the set is
  // cleared. A second set is freed and read with reads aimed at its clear. A
  // core reset then cuts the next report, and reads go on through the sweep:
  // first aimed at the sweep's rows, then the set of the cut report from its
  // last row down, from when the sweep reaches it, so that the two cross.
  task automatic read_while_cleared();
    int owner = owner_serial++;
    int set;
    bit cut;

    hold_reports = 1'b1;
    owner_outstanding[owner] = 0;
    while (set_state[0] != SET_CLEAN || set_state[1] != SET_CLEAN || set_state[2] != SET_CLEAN ||
           clearing_set >= 0 || requests.size() != 0 || reads.size() != 0)
      step();
    sweep_end = -1;                     // the first block waits on purpose

    note("reads while a set is cleared after a free");
    bind_and_close(set);
    push_reads(set, owner, 0, 127);
    while (owner_outstanding[owner] > 104)
      step();
    free(set, epoch, cut);
    while (owner_outstanding[owner] != 0 || reads.size() != 0 || clearing_set >= 0)
      step();

    bind_and_close(set);
    free(set, epoch, cut);
    while (clearing_set >= 0) begin
      aim_at_clear(owner);
      step();
    end
    while (owner_outstanding[owner] != 0 || reads.size() != 0)
      step();

    note("reads while the sets are cleared after a core reset");
    bind_and_close(set);
    push_reads(set, owner, 0, 127);
    while (owner_outstanding[owner] > 64)
      step();
    core_reset("reads_cleared");
    owner = owner_serial++;
    owner_outstanding[owner] = 0;
    while (rst || in_reset)
      step();
    repeat (40) begin
      aim_at_clear(owner);
      step();
    end
    while (last_write_row < 128 * (set + 1))
      step();
    for (int index = 127; index >= 0; index--) begin
      request_t request = new();
      request.set = set;
      request.index = index;
      request.not_before = cycle + 127 - index;
      request.probe = 1'b0;
      request.owner = owner;
      requests.push_back(request);
      owner_outstanding[owner]++;
    end
    while (owner_outstanding[owner] != 0 || reads.size() != 0 || sweeping)
      step();
    push_reads(set, owner, 0, 127);
    repeat (10) step();
    while (requests.size() != 0 || reads.size() != 0)
      step();
    hold_reports = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------------------

  task automatic ingest();
    int als[$];
    bit done;
    int my_epoch;

    forever begin
      my_epoch = epoch;
      wait (!rst && !in_reset && !sweeping && sweeps != 0);
      if (epoch != my_epoch)
        continue;
      if (read_all_sets()) begin
        wait (clean_epoch == epoch || epoch != my_epoch);
        if (epoch != my_epoch)
          continue;
        sweep_end = -1;                 // the first block waited on purpose
      end
      next_set = 0;

      // Directed soundings after power-up
      if (resets == 0 && sounding_serial == 0) begin
        lane_als(15, 20, als);
        run_sounding(als, PATTERN_ZERO, 1'b0, 1'b0, 1'b1, done);
        if (!done) continue;
        lane_als(100, 128, als);
        run_sounding(als, PATTERN_FULL, 1'b0, 1'b0, 1'b1, done);
        if (!done) continue;
        lane_als(40, 128, als);
        run_sounding(als, PATTERN_EXTREME, 1'b0, 1'b1, 1'b1, done);
        if (!done) continue;
        lane_als(100, 128, als);
        run_sounding(als, PATTERN_SMOOTH, 1'b0, 1'b0, 1'b1, done);
        if (!done) continue;
      end

      // Random soundings until the plan of resets is used up
      while (sounding_serial < random_soundings || reset_plan.size() != 0) begin
        if (sounding_serial > 200) begin
          miss($sformatf("reset plan not used up, %0d left, next %s", reset_plan.size(), reset_plan[0]));
          reset_plan.delete();
        end
        lane_als(pick(1, 100), chance(20) ? pick(1, 4) : 128, als);
        run_sounding(als, PATTERN_RANDOM, 1'b1, chance(70), 1'b0, done);
        if (!done)
          break;
      end
      if (epoch == my_epoch)
        return;
    end
  endtask

  initial begin
    void'($value$plusargs("lane=%d", lane));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("host_cycles=%d", host_cycles));
    void'($value$plusargs("soundings=%d", random_soundings));
    void'($value$plusargs("report=%d", report_limit));
    void'($value$plusargs("plant=%s", plant));
    random_state = 32'h9E3779B9 ^ 32'(seed);
    for (int row = 0; row < 128; row++)
      add_version(row, '0);
    reset_reference();
    for (int row = 0; row < 512; row++)
      row_written[row] = -1;
    $display("RUN tb_stats lane %0d, seed %0d, host read in cycle %0d after the strobe", lane, seed, host_cycles);

    fork
      report_agent();
      clean_reads();
      sweep_watch();
    join_none

    repeat (5) step();
    if (watched_rams != 1)
      miss($sformatf("%0d block RAMs of type ebr_512x36 in the unit, the write port check needs exactly one",
                     watched_rams));
    rst = 1'b0;
    ingest();

    // Drain the reports of the last soundings
    while (closed.size() != 0 || requests.size() != 0 || reads.size() != 0 || clearing_set >= 0)
      step();
    repeat (100) step();
    read_while_cleared();
    repeat (100) step();
    end_run();
  end

  task automatic end_run();
    // What the run must have covered
    if (most_bound < 3)
      miss($sformatf("at most %0d sets were bound at once", most_bound));
    if (frees_under_adds == 0)
      miss("no set was freed while a block added into another");
    if (largest_p != 64'd1 << 35)
      miss($sformatf("largest P entry read back is %0d, not the full-scale 2**35", largest_p));
    if (largest_count != 32)
      miss($sformatf("largest count read back is %0d, not 32", largest_count));
    if (saturated_d2 == 0)
      miss("no second difference saturated");
    if (probes_checked == 0)
      miss("no report read followed a block result");
    if (host_near_subband == 0)
      miss("no host read met a subband end");
    if (host_near_record == 0)
      miss("no host read met the write of its record");
    if (first_block_after_sweep > 100)
      miss($sformatf("the first block after a reset sweep started %0d cycles after it", first_block_after_sweep));
    foreach (reset_kinds[kind])
      note($sformatf("%0d core resets %s", reset_kinds[kind], kind));
    if (reset_plan.size() != 0)
      miss($sformatf("%0d planned resets not made", reset_plan.size()));
    for (int kind = 0; kind < 2; kind++)
      if (cleared_old[kind] == 0 || cleared_zero[kind] == 0 || cleared_edge[kind] == 0)
        miss($sformatf("reads while a set is cleared %s: %0d returned the entry before the clear, %0d zero, %0d met the clearing write",
                       CLEAR_KIND[kind], cleared_old[kind], cleared_zero[kind], cleared_edge[kind]));

    $display("RESULT tb_stats: %0d blocks, %0d soundings, %0d resets, %0d sweeps (worst %0d cycles), %0d frees (%0d under adds, worst clear %0d cycles)",
             blocks_checked, sounding_serial, resets, sweeps, worst_sweep, frees, frees_under_adds, worst_clear);
    $display("RESULT tb_stats: %0d report reads checked (%0d after sel_valid), read latency %0d",
             reads_checked, probes_checked, read_latency);
    $display("RESULT tb_stats: %0d host reads checked, %0d measured, %0d at a subband end, %0d at the write of their record",
             host_checked, host_measured, host_near_subband, host_near_record);
    $display("RESULT tb_stats: first block at most %0d cycles after a reset sweep", first_block_after_sweep);
    $display("RESULT tb_stats: worst sel_valid %0d cycles after tone 255 and at least %0d after the block's last subband write",
             worst_select, write_margin);
    $display("RESULT tb_stats: %0d saturated second differences, up to %0d sets bound", saturated_d2, most_bound);
    for (int kind = 0; kind < 2; kind++)
      $display("RESULT tb_stats: %0d reads while a set is cleared %s, %0d returned the entry before the clear, %0d zero, %0d met the clearing write",
               cleared_reads[kind], CLEAR_KIND[kind], cleared_old[kind], cleared_zero[kind], cleared_edge[kind]);
    $display("RESULT tb_stats: largest P entry %0d, largest R entry %0d, largest count %0d", largest_p, largest_r,
             largest_count);
    $display("RESULT tb_stats: selected sets %0d %0d %0d %0d %0d %0d %0d %0d", selected_seen[0], selected_seen[1],
             selected_seen[2], selected_seen[3], selected_seen[4], selected_seen[5], selected_seen[6],
             selected_seen[7]);
    if (misses == 0)
      $display("PASS tb_stats");
    else
      $display("FAIL tb_stats: %0d errors", misses);
    $finish;
  endtask

  // Time-out
  initial begin
    #(40.0e6);
    miss("time-out after 40 ms");
    end_run();
  end

endmodule
