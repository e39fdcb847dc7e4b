// Pilot link receiver with 1:4 DDR input stage, frame alignment, CRC check and block FIFO.
module rx_link
    import link_pkg::*;
    import gray_pkg::*;
(
    // PINS
    input  logic        pl_clk,
    input  logic        pl_frame,
    input  logic [9:0]  pl_data,

    // RECEIVE CLOCK
    input  logic        rst_rx_async,
    output logic        rx_clk,
    output logic        rst_rx,

    // CORE SIDE
    input  logic        core_clk,
    input  logic        rst_core,
    output logic [3:0]  bf_count,
    output logic [2:0]  bf_head,
    input  logic [2:0]  bf_hdr_slot,
    output logic [31:0] bf_hdr_word,
    input  logic        bf_rd_en,
    input  logic [2:0]  bf_rd_slot,
    input  logic [6:0]  bf_rd_pair,
    output logic [63:0] bf_rd_data,
    input  logic        bf_release,
    output logic        bf_ready,
    output logic        bf_flush_pending,
    input  logic        bf_core_idle,
    output logic        link_up,
    output logic        link_aligned,       // link_up without the CRC state

    // COUNTERS, RX_CLK
    output logic [31:0] rx_cnt_good,
    output logic [31:0] rx_cnt_crc,
    output logic [31:0] rx_cnt_frame,
    output logic [31:0] rx_cnt_drop,
    output logic [31:0] rx_cnt_relock,
    output logic        rx_cnt_locked
);

    localparam int GROUPS = 52;

    // Relock sequence in core cycles
    localparam int WATCHDOG_CYCLES = 64;
    localparam int CLOCK_EDGES = 4;         // toggle edges that show the clock is back
    localparam int STEP_CYCLES = 16;        // each step of the stop, reset, release, start sequence
    localparam int RETRY_CYCLES = 2000;     // unaligned time after which the sequence repeats

    // ---------------------------------------------------------------------------------------
    // CLOCKS AND RESET
    // ---------------------------------------------------------------------------------------

    logic rx_eclk;
    logic eclk_stop;
    logic divider_reset;

    ECLKSYNCB edge_sync (.ECLKI(pl_clk), .STOP(eclk_stop), .ECLKO(rx_eclk));

    CLKDIVF #(.DIV("2.0")) divider (.CLKI(rx_eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(rx_clk));

    reset_sync rx_reset (.clk(rx_clk), .rst_async(rst_rx_async), .rst(rst_rx));

    // The counters take a kept copy of the reset, asserted with rst_rx and released a cycle
    // after it, so that their 160 flops are not loads of the synchronizer. No counter can
    // count in the first cycle after a reset.
    logic rst_count;

    (* keep *) always_ff @(posedge rx_clk or posedge rst_rx) begin
        if (rst_rx)
            rst_count <= 1'b1;
        else
            rst_count <= 1'b0;
    end

    // ---------------------------------------------------------------------------------------
    // INPUT STAGE
    // ---------------------------------------------------------------------------------------

    logic [10:0] pins;
    logic [3:0]  captured [11];

    assign pins = {pl_frame, pl_data};

    // Each data and frame lane passes the input delay in its edge-clock-centred setting,
    // which the data sheet's figures for a centred X2 receive assume. DEL_VALUE must stay
    // a "DELAY" string, because nextpnr lets a numeric value replace the delay of the mode
    // and the synthesis netlist always carries the parameter.
    for (genvar lane = 0; lane < 11; lane++) begin : g_lane
        logic delayed;

        DELAYG #(.DEL_MODE("ECLK_CENTERED"), .DEL_VALUE("DELAY0")) input_delay (
            .A(pins[lane]), .Z(delayed)
        );

        IDDRX2F gearbox (
            .D(delayed), .SCLK(rx_clk), .ECLK(rx_eclk), .RST(divider_reset), .ALIGNWD(1'b0),
            .Q3(captured[lane][3]), .Q2(captured[lane][2]), .Q1(captured[lane][1]), .Q0(captured[lane][0])
        );
    end

    // Two beats per lane, the older one in the low bits, so a nibble at bit offset k is
    // the 4 bits starting at k.
    logic [7:0] lane_window [11];

    always_ff @(posedge rx_clk) begin
        for (int lane = 0; lane < 11; lane++)
            lane_window[lane] <= {captured[lane], lane_window[lane][7:4]};
    end

    // ---------------------------------------------------------------------------------------
    // FRAME ALIGNMENT
    // ---------------------------------------------------------------------------------------

    typedef enum logic [1:0] {HUNT, CHECK, ALIGNED} align_t;

    align_t      align_state;
    logic [15:0] frame_window [4];      // per bit offset, last four nibbles, oldest low
    logic [15:0] window_next [4];
    logic [3:0]  window_valid;          // decoded symbols of frame_window, registered with it
    logic [3:0]  window_sob;
    logic [3:0]  window_data;
    logic [3:0]  window_lead;           // first 12 bits are ones, as only SOB starts
    logic [1:0]  offset;
    logic [1:0]  beat;                  // 3 on the last beat of a group
    logic [3:0]  phase;                 // one-hot copy of beat for the CRC and the FIFO write
    logic        phase_restart;
    logic [3:0]  good_groups;
    logic [2:0]  bad_groups;
    logic        realign;
    logic        ever_aligned;
    logic        group_end;
    logic        symbol_valid;
    logic [1:0]  first_offset;
    logic        relocked;              // an alignment after the first one, for the counter

    function automatic logic is_symbol(input logic [15:0] value);
        return value == SYMBOL_IDLE || value == SYMBOL_SOB || value == SYMBOL_DATA;
    endfunction

    // The symbol decode works on the next window and is registered beside it, which keeps
    // the 16-bit compares out of the offset choice and the alignment counters behind it.
    always_comb begin
        for (int k = 0; k < 4; k++)
            window_next[k] = {4'(lane_window[10] >> k), frame_window[k][15:4]};
    end

    always_ff @(posedge rx_clk or posedge rst_rx) begin
        if (rst_rx) begin
            for (int k = 0; k < 4; k++)
                frame_window[k] <= 16'h0000;
            window_valid <= 4'b0000;
            window_sob <= 4'b0000;
            window_data <= 4'b0000;
            window_lead <= 4'b0000;
        end else begin
            for (int k = 0; k < 4; k++) begin
                frame_window[k] <= window_next[k];
                window_valid[k] <= is_symbol(window_next[k]);
                window_sob[k] <= window_next[k] == SYMBOL_SOB;
                window_data[k] <= window_next[k] == SYMBOL_DATA;
                window_lead[k] <= window_next[k][15:4] == 12'hFFF;
            end
        end
    end

    always_comb begin
        first_offset = 2'd0;
        for (int k = 3; k >= 0; k--)
            if (window_valid[k])
                first_offset = 2'(k);
        group_end = beat == 2'd3;
        symbol_valid = window_valid[offset];
        phase_restart = !realign && align_state == HUNT && window_valid != 4'b0000;
    end

    // A window that straddles two symbols always starts inside a run and is never a symbol,
    // so the first valid window marks the group boundary.
    always_ff @(posedge rx_clk or posedge rst_rx) begin
        if (rst_rx) begin
            align_state <= HUNT;
            offset <= 2'd0;
            beat <= 2'd0;
            phase <= 4'b0001;
            good_groups <= 4'd0;
            bad_groups <= 3'd0;
            ever_aligned <= 1'b0;
            relocked <= 1'b0;
        end else begin
            relocked <= 1'b0;
            beat <= beat + 2'd1;
            phase <= {phase[2:0], phase[3]};
            if (realign) begin
                align_state <= HUNT;
            end else begin
                case (align_state)
                    HUNT: begin
                        if (window_valid != 4'b0000) begin
                            align_state <= CHECK;
                            offset <= first_offset;
                            beat <= 2'd0;
                            phase <= 4'b0001;
                            good_groups <= 4'd1;
                        end
                    end
                    CHECK: begin
                        if (group_end && !symbol_valid) begin
                            align_state <= HUNT;
                        end else if (group_end) begin
                            good_groups <= good_groups + 4'd1;
                            if (good_groups == 4'd7) begin
                                align_state <= ALIGNED;
                                bad_groups <= 3'd0;
                                ever_aligned <= 1'b1;
                                relocked <= ever_aligned;
                            end
                        end
                    end
                    ALIGNED: begin
                        if (group_end && symbol_valid) begin
                            bad_groups <= 3'd0;
                        end else if (group_end) begin
                            bad_groups <= bad_groups + 3'd1;
                            if (bad_groups == 3'd3)
                                align_state <= HUNT;
                        end
                    end
                    default: align_state <= HUNT;
                endcase
            end
        end
    end

    // ---------------------------------------------------------------------------------------
    // GROUP CAPTURE
    // ---------------------------------------------------------------------------------------

    logic [159:0] beat_history;         // last four beats, in step with frame_window
    logic [39:0]  beat_bits;
    logic [159:0] group_bits;           // the word of the beat at the bottom, shifted each beat
    logic         group_seen;           // a group was captured while aligned
    logic         group_good;           // and its symbol is valid
    logic         group_data;
    logic         start_block;          // a captured group is SOB
    logic [3:0]   start_steer;          // copies of start_block for the write steering

    always_comb begin
        for (int lane = 0; lane < 10; lane++)
            beat_bits[4 * lane +: 4] = 4'(lane_window[lane] >> offset);
    end

    always_ff @(posedge rx_clk)
        beat_history <= {beat_bits, beat_history[159:40]};

    // Each 40 bits of the captured group are steered by a kept copy of the beat phase, so
    // no flop drives all 160 of their multiplexers.
    for (genvar c = 0; c < 4; c++) begin : g_capture
        logic [3:0] ring;

        (* keep *) always_ff @(posedge rx_clk or posedge rst_rx) begin
            if (rst_rx)
                ring <= 4'b0001;
            else if (phase_restart)
                ring <= 4'b0001;
            else
                ring <= {ring[2:0], ring[3]};
        end

        always_ff @(posedge rx_clk) begin
            if (ring[3])
                group_bits[40 * c +: 40] <= beat_history[40 * c +: 40];
            else if (ring[0])
                group_bits[40 * c +: 40] <= 40'(group_bits >> (40 * c + 64));
            else
                group_bits[40 * c +: 40] <= 40'(group_bits >> (40 * c + 32));
        end
    end

    // A block start is decided here from the symbol and kept in a flop of its own, because
    // it steers the pilot count and the write port on the next beat.
    always_ff @(posedge rx_clk or posedge rst_rx) begin
        if (rst_rx) begin
            group_seen <= 1'b0;
            group_good <= 1'b0;
            group_data <= 1'b0;
            start_block <= 1'b0;
        end else begin
            group_seen <= group_end && align_state == ALIGNED && !realign;
            group_good <= symbol_valid;
            start_block <= group_end && align_state == ALIGNED && !realign && window_sob[offset];
            if (group_end) begin
                group_data <= window_data[offset];
            end
        end
    end

    // Block start copies
    for (genvar c = 0; c < 4; c++) begin : g_start_copy
        (* keep *) always_ff @(posedge rx_clk or posedge rst_rx) begin
            if (rst_rx)
                start_steer[c] <= 1'b0;
            else
                start_steer[c] <= group_end && align_state == ALIGNED && !realign && window_sob[offset];
        end
    end

    // ---------------------------------------------------------------------------------------
    // BLOCK PARSER AND CRC
    // ---------------------------------------------------------------------------------------

    function automatic logic [31:0] crc_state_row_80(input logic [4:0] i);
        logic [31:0] row;
        for (int j = 0; j < 32; j++) begin
            logic [31:0] column;
            column = crc_update_40(crc_update_40(32'h1 << j, 40'd0), 40'd0);
            row[j] = column[i];
        end
        return row;
    endfunction

    // A captured group is worked on in the four beats after it. The CRC also takes in the two
    // zero padding words, and a block is checked and committed on beat 0 of the next group.
    logic         in_block;
    logic         storing;            // in a block that has a slot
    logic [5:0]   block_group;
    logic         block_first;        // block_group is 0, GROUPS - 1 and GROUPS - 2
    logic         block_last;
    logic         block_penultimate;
    logic [2:0]   block_slot;
    logic [39:0]  crc_slice;          // group bits three beats ahead of the CRC state
    logic [31:0]  crc_of_data;        // data part of the next CRC step
    logic [31:0]  crc;                // state after the odd beats of a group
    logic [31:0]  crc_next;
    logic [31:0]  crc_of_even;        // data part of the even beat, carried over the odd beat
    logic [7:0]   crc_match;          // nibbles of the CRC after a group that equal the residue
    logic         sob_ahead;          // the group ending now starts like SOB
    logic         checking;           // a stored block has passed through the CRC
    logic         passed;
    logic         checked;            // checking and passed a beat later, for the counters
    logic         checked_good;
    logic         frame_error;        // counter events, a cycle late
    logic         dropped;
    logic [3:0]   commit_bin;
    logic [3:0]   commit_next;
    logic [3:0]   commit_gray;
    logic [3:0]   release_view;
    logic         slot_free;          // registered on beat 3 for the start decision on beat 0
    logic [3:0]   stored_blocks;      // committed and not released, as seen in rx_clk
    logic         checking_next;
    logic         rx_ready;
    logic         rx_clear;
    logic         cut_block;
    logic         accept_block;
    logic         active_now;

    assign passed = checking && crc_match == 8'hFF;
    // A block under check counts as stored, so a block starting beside a failing one may be
    // dropped one slot early. This keeps the CRC compare out of the start decision. The test
    // is made a beat early, which only sees a released slot a cycle later.
    assign checking_next = storing && phase[3] && block_last && !realign && !rx_clear;
    assign stored_blocks = commit_bin - release_view;

    // The limit is chosen without realign and rx_clear. Either one rules out a block start
    // on the next beat, so the value taken then is never used.
    always_ff @(posedge rx_clk or posedge rst_rx) begin
        if (rst_rx)
            slot_free <= 1'b0;
        else if (storing && phase[3] && block_last)
            slot_free <= stored_blocks < 4'd7;
        else
            slot_free <= stored_blocks < 4'd8;
    end
    // The state advances two beats at a time, on beats 1 and 3, which leaves a cycle for
    // its partial parities to be registered. Both halves of the loop are then single-cycle
    // paths of one and two LUT levels. A one-beat loop took four levels and missed 200 MHz.
    for (genvar i = 0; i < 32; i++) begin : g_crc
        localparam logic [31:0] ROW = crc_state_row_80(5'(i));
        localparam logic [31:0] EVEN_ROW = crc_state_row_40(5'(i));
        logic [7:0] partial;

        always_ff @(posedge rx_clk) begin
            for (int g = 0; g < 8; g++)
                partial[g] <= ^(crc[4 * g +: 4] & ROW[4 * g +: 4]);
            crc_of_even[i] <= ^(crc_of_data & EVEN_ROW);
        end

        assign crc_next[i] = (^partial) ^ crc_of_even[i] ^ crc_of_data[i];
    end
    assign cut_block = in_block && ((group_seen && !group_data) || realign || (phase[0] && !group_seen));

    // CRC data part, a beat ahead. Two beats before the state uses a slice, it is always
    // bits 79:40 of the beat history, and a cycle earlier bits 119:80. CRC_INIT is loaded
    // after a group that starts like SOB, through the flops' synchronous set, so the loop
    // holds no block start logic. The partial parities are registered because every slice
    // bit feeds about half of them.
    for (genvar i = 0; i < 32; i++) begin : g_crc_data
        localparam logic [39:0] ROW = crc_data_row_40(5'(i));
        logic [9:0] partial;

        always_ff @(posedge rx_clk) begin
            for (int g = 0; g < 10; g++)
                partial[g] <= ^(crc_slice[4 * g +: 4] & ROW[4 * g +: 4]);
            crc_of_data[i] <= ^partial;
        end
    end

    always_ff @(posedge rx_clk) begin
        crc_slice <= beat_history[119:80];
        if (phase[3] && sob_ahead)
            crc <= CRC_INIT;
        else if (phase[1] || phase[3])
            crc <= crc_next;
        if (phase[3])
            for (int g = 0; g < 8; g++)
                crc_match[g] <= crc_next[4 * g +: 4] == CRC_PADDED_RESIDUE[4 * g +: 4];
        if (phase[2])
            sob_ahead <= window_lead[offset];
    end

    always_ff @(posedge rx_clk or posedge rst_rx) begin
        if (rst_rx) begin
            in_block <= 1'b0;
            storing <= 1'b0;
            block_group <= 6'd0;
            block_first <= 1'b1;
            block_last <= 1'b0;
            block_penultimate <= 1'b0;
            checking <= 1'b0;
            checked <= 1'b0;
            checked_good <= 1'b0;
            frame_error <= 1'b0;
            dropped <= 1'b0;
        end else begin
            // The CRC compare reaches the 64 counter enables a beat after the commit.
            checked <= checking;
            checked_good <= passed;
            checking <= checking_next;
            frame_error <= cut_block || (group_seen && !group_good);
            dropped <= 1'b0;

            if (rx_clear || realign) begin
                in_block <= 1'b0;
                storing <= 1'b0;
            end else if (start_block) begin
                in_block <= 1'b1;
                storing <= accept_block;
                block_group <= 6'd0;
                block_first <= 1'b1;
                block_last <= 1'b0;
                block_penultimate <= 1'b0;
                dropped <= !accept_block;
            end else if (cut_block) begin
                in_block <= 1'b0;
                storing <= 1'b0;
            end else if (group_seen && in_block) begin
                block_group <= block_group + 6'd1;
                block_first <= 1'b0;
                block_last <= block_penultimate;
                block_penultimate <= block_group == 6'(GROUPS - 3);
            end else if (in_block && phase[3] && block_last) begin
                in_block <= 1'b0;
                storing <= 1'b0;
            end
        end
    end

    // COUNTERS
    // Every count is taken a cycle after its event, from a flop.
    always_ff @(posedge rx_clk or posedge rst_count) begin
        if (rst_count) begin
            rx_cnt_good <= 32'd0;
            rx_cnt_crc <= 32'd0;
            rx_cnt_frame <= 32'd0;
            rx_cnt_drop <= 32'd0;
            rx_cnt_relock <= 32'd0;
        end else begin
            if (checked_good)
                rx_cnt_good <= rx_cnt_good + 32'd1;
            else if (checked)
                rx_cnt_crc <= rx_cnt_crc + 32'd1;
            if (frame_error)
                rx_cnt_frame <= rx_cnt_frame + 32'd1;
            if (dropped)
                rx_cnt_drop <= rx_cnt_drop + 32'd1;
            if (relocked)
                rx_cnt_relock <= rx_cnt_relock + 32'd1;
        end
    end

    // The commit pointer has no reset. It moves at a commit or while the core side holds its
    // view frozen during a flush, so a reset on either side never changes it under a sampler.
    assign commit_next = commit_bin + 4'd1;

    always_ff @(posedge rx_clk) begin
        if (rx_clear) begin
            commit_bin <= 4'd0;
            commit_gray <= 4'd0;
        end else if (passed) begin
            commit_bin <= commit_next;
            commit_gray <= 4'(bin_to_gray({28'd0, commit_next}));
        end
    end

    // ---------------------------------------------------------------------------------------
    // FIFO WRITE PORT
    // ---------------------------------------------------------------------------------------

    // Pilot p of a slot lives in bank p[0] at row {slot[1:0], p[7:1]}, with slot bit 2
    // choosing the EBR by its chip select.
    logic [31:0] header_word [8];
    logic        write_en [2];
    logic [2:0]  write_slot [2];
    logic [6:0]  write_row [2];
    logic [31:0] write_data [2];

    // On beat 0 the block registers still describe the previous group. The words of a block
    // arrive 2, 1, 1 and 1 per beat without gaps, so the pilot index of the first word of a
    // beat is a running count, and no adder or comparator sits in the write path.
    logic [8:0] pilot_first;            // pilot index of the first word of this beat
    logic [8:0] pilot_second;           // and of the second, on beat 0
    logic       first_now;              // group 0, header in word 0
    logic       last_now;               // group 51, CRC and padding in words 2 to 4
    logic [8:0] pilot_index [2];        // word index - 1
    logic [1:0] word_valid;
    logic [1:0] is_pilot;
    logic [2:0] word_in_group [2];

    always_comb begin
        accept_block = rx_ready && slot_free;
        if (!phase[0]) begin
            active_now = storing;
            first_now = block_first;
            last_now = block_last;
        end else if (start_block) begin
            active_now = accept_block && !rx_clear;
            first_now = 1'b1;
            last_now = 1'b0;
        end else begin
            active_now = storing && group_seen && group_data && !rx_clear;
            first_now = 1'b0;
            last_now = block_penultimate;
        end
        word_in_group[0] = {phase[3], phase[2] | phase[1], phase[2]};
        word_in_group[1] = 3'd1;
        word_valid = {phase[0], 1'b1};
        if (phase[0] && start_block) begin
            pilot_index[0] = 9'h1FF;
            pilot_index[1] = 9'd0;
        end else begin
            pilot_index[0] = pilot_first;
            pilot_index[1] = pilot_second;
        end
        for (int k = 0; k < 2; k++) begin
            is_pilot[k] = word_valid[k] && !(first_now && word_in_group[k] == 3'd0)
                          && !(last_now && word_in_group[k] >= 3'd2);
        end
    end

    always_ff @(posedge rx_clk or posedge rst_rx) begin
        if (rst_rx) begin
            pilot_first <= 9'd0;
            pilot_second <= 9'd1;
        end else if (phase[0] && start_block) begin
            pilot_first <= 9'd1;
            pilot_second <= 9'd2;
        end else if (phase[0]) begin
            pilot_first <= pilot_first + 9'd2;
            pilot_second <= pilot_first + 9'd3;
        end else begin
            pilot_first <= pilot_first + 9'd1;
            pilot_second <= pilot_first + 9'd2;
        end
    end

    // The write stage runs one beat behind, so a block that starts on the beat of a commit
    // sees the new commit count when its slot is chosen.
    logic write_start;                  // first beat of a stored block, with its header
    logic [2:0] slot_now;

    always_ff @(posedge rx_clk or posedge rst_rx) begin
        if (rst_rx) begin
            write_en[0] <= 1'b0;
            write_en[1] <= 1'b0;
            write_start <= 1'b0;
            block_slot <= 3'd0;
        end else begin
            write_en[0] <= 1'b0;
            write_en[1] <= 1'b0;
            for (int k = 0; k < 2; k++)
                if (active_now && !realign && is_pilot[k])
                    write_en[pilot_index[k][0]] <= 1'b1;
            write_start <= active_now && !realign && phase[0] && first_now;
            if (write_start)
                block_slot <= commit_bin[2:0];
        end
    end

    assign slot_now = write_start ? commit_bin[2:0] : block_slot;
    assign write_slot[0] = slot_now;
    assign write_slot[1] = slot_now;

    // The bank of the first word of a beat takes it, and the other bank takes the second
    // word, which exists only on beat 0. On the other beats that bank is not written, so its
    // row and data need no hold. The header of a new block is word 0, in bank 1. The row
    // and the data of each bank are steered by their own copies of the block start, which
    // always falls on beat 0, so no flop drives all 78 of them.
    always_ff @(posedge rx_clk) begin
        for (int b = 0; b < 2; b++) begin
            if ((start_steer[2 * b] || pilot_first[0]) == 1'(b))
                write_row[b] <= start_steer[2 * b] ? 7'h7F : pilot_first[7:1];
            else
                write_row[b] <= start_steer[2 * b] ? 7'h00 : pilot_second[7:1];

            if ((start_steer[2 * b + 1] || pilot_first[0]) == 1'(b))
                write_data[b] <= group_bits[31:0];
            else
                write_data[b] <= group_bits[63:32];
        end

        if (write_start)
            header_word[slot_now] <= write_data[1];
    end

    // EBR port registers. The write stage is copied once more so that the slot choice and
    // the bank steering end in flops that can sit beside the EBR.
    logic       port_en [2];
    logic [2:0] port_slot [2];
    logic [6:0] port_row [2];
    logic [31:0] port_data [2];

    always_ff @(posedge rx_clk or posedge rst_rx) begin
        if (rst_rx) begin
            port_en[0] <= 1'b0;
            port_en[1] <= 1'b0;
        end else begin
            port_en[0] <= write_en[0];
            port_en[1] <= write_en[1];
        end
    end

    always_ff @(posedge rx_clk) begin
        for (int b = 0; b < 2; b++) begin
            port_slot[b] <= write_slot[b];
            port_row[b] <= write_row[b];
            port_data[b] <= write_data[b];
        end
    end

    logic        read_en;
    logic [2:0]  read_slot;
    logic [6:0]  read_pair;
    logic [143:0] read_data;            // EBR 2b + e at bits 36(2b + e) up

    for (genvar b = 0; b < 2; b++) begin : g_bank
        for (genvar e = 0; e < 2; e++) begin : g_ebr
            ebr_512x36 #(
                .WRITE_SELECT(3'(e)),
                .READ_SELECT(3'(e)),
                .OUTPUT_REGISTER(1'b0)
            ) ram (
                .write_clk(rx_clk),
                .write_en(port_en[b]),
                .write_cs({2'b00, port_slot[b][2]}),
                .write_address({port_slot[b][1:0], port_row[b]}),
                .write_enable(4'hF),
                .write_data({4'h0, port_data[b]}),
                .read_clk(core_clk),
                .read_en(read_en),
                .read_cs({2'b00, read_slot[2]}),
                .read_address({read_slot[1:0], read_pair}),
                .read_data(read_data[36 * (2 * b + e) +: 36])
            );
        end
    end

    // ---------------------------------------------------------------------------------------
    // CORE-SIDE RESET
    // ---------------------------------------------------------------------------------------

    // keep stops synthesis from merging this copy with those of other units.
    logic rst_core_local;

    (* keep *) always_ff @(posedge core_clk or posedge rst_core) begin
        if (rst_core) rst_core_local <= 1'b1;
        else          rst_core_local <= 1'b0;
    end

    // ---------------------------------------------------------------------------------------
    // FLUSH HANDSHAKE
    // ---------------------------------------------------------------------------------------

    logic core_flush;
    logic core_clear;
    logic rx_want;
    logic rx_ack;

    // The block FIFO interface has no flush pulse.
    /* verilator lint_off PINCONNECTEMPTY */
    flush_master core_side (
        .clk(core_clk), .rst(rst_core_local), .want_async(rx_want), .ack_async(rx_ack),
        .can_flush(bf_core_idle), .flush(core_flush), .start(), .clear(core_clear),
        .ready(bf_ready), .pending(bf_flush_pending), .running(), .running_near()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    flush_slave rx_side (
        .clk(rx_clk), .rst(rst_rx), .flush_async(core_flush), .can_ack(1'b1),
        .want(rx_want), .ack(rx_ack), .clear(rx_clear), .ready(rx_ready)
    );

    // ---------------------------------------------------------------------------------------
    // CORE SIDE, POINTERS AND READ PORT
    // ---------------------------------------------------------------------------------------

    logic [3:0] commit_gray_sync;
    logic [3:0] commit_view;
    logic [3:0] release_bin;
    logic [3:0] release_next;
    logic [3:0] release_gray;
    logic [3:0] release_gray_sync;
    logic [3:0] stored;

    sync_bits #(.WIDTH(4)) commit_sync (.clk(core_clk), .rst(rst_core_local), .d(commit_gray), .q(commit_gray_sync));
    sync_bits #(.WIDTH(4)) release_sync (.clk(rx_clk), .rst(rst_rx), .d(release_gray), .q(release_gray_sync));

    assign commit_view = 4'(gray_to_bin(32'(commit_gray_sync)));
    assign release_view = 4'(gray_to_bin(32'(release_gray_sync)));
    assign stored = commit_view - release_bin;
    assign bf_count = bf_ready ? stored : 4'd0;
    assign bf_head = release_bin[2:0];

    // Same rule as the commit pointer, in the other direction
    assign release_next = release_bin + 4'd1;

    always_ff @(posedge core_clk) begin
        if (core_clear) begin
            release_bin <= 4'd0;
            release_gray <= 4'd0;
        end else if (bf_release && bf_ready && stored != 4'd0) begin
            release_bin <= release_next;
            release_gray <= 4'(bin_to_gray({28'd0, release_next}));
        end
    end

    logic read_high;

    assign read_en = bf_rd_en && bf_ready;
    assign read_slot = bf_rd_slot;
    assign read_pair = bf_rd_pair;

    // The EBR select reaches only the read data, which has no reset either.
    always_ff @(posedge core_clk) begin
        if (read_en)
            read_high <= read_slot[2];
    end

    always_ff @(posedge core_clk) begin
        bf_rd_data <= {read_data[36 * {1'b1, read_high} +: 32], read_data[36 * {1'b0, read_high} +: 32]};
        bf_hdr_word <= header_word[bf_hdr_slot];
    end

    // ---------------------------------------------------------------------------------------
    // ACTIVITY, LOCK STATUS AND RELOCK
    // ---------------------------------------------------------------------------------------

    logic [2:0] activity_count;
    logic       activity;
    logic       crc_good;
    logic       aligned;

    always_ff @(posedge rx_clk or posedge rst_rx) begin
        if (rst_rx) begin
            activity_count <= 3'd0;
            activity <= 1'b0;
            crc_good <= 1'b1;
            aligned <= 1'b0;
        end else begin
            activity_count <= activity_count + 3'd1;
            if (activity_count == 3'd7)
                activity <= ~activity;
            aligned <= align_state == ALIGNED && !realign;
            if (align_state == CHECK)
                crc_good <= 1'b1;
            else if (checked)
                crc_good <= checked_good;
        end
    end

    assign rx_cnt_locked = aligned && crc_good;

    typedef enum logic [2:0] {WAIT_CLOCK, STOPPING, RESETTING, RELEASING, STARTING, RUNNING} relock_t;

    relock_t     relock_state;
    logic        activity_sync;
    logic        activity_last;
    logic        aligned_sync;
    logic        crc_good_sync;
    logic [6:0]  silence;
    logic [2:0]  edges;
    logic [4:0]  step_timer;
    logic [10:0] unaligned_timer;
    logic        realign_hold;
    logic        clock_edge;

    sync_bits #(.WIDTH(3)) status_sync (
        .clk(core_clk), .rst(rst_core_local), .d({activity, aligned, crc_good}),
        .q({activity_sync, aligned_sync, crc_good_sync})
    );

    assign clock_edge = activity_sync != activity_last;

    // The sequence runs when the clock returns after a loss, after a core reset, and again
    // whenever alignment fails for RETRY_CYCLES with the clock present. The receive side
    // is held unaligned from the loss until the restart, so link_up cannot rise on a stale
    // alignment.
    always_ff @(posedge core_clk or posedge rst_core_local) begin
        if (rst_core_local) begin
            relock_state <= WAIT_CLOCK;
            activity_last <= 1'b0;
            silence <= 7'd0;
            edges <= 3'd0;
            step_timer <= 5'd0;
            unaligned_timer <= 11'd0;
            realign_hold <= 1'b1;
            eclk_stop <= 1'b0;
            divider_reset <= 1'b0;
        end else begin
            activity_last <= activity_sync;
            if (clock_edge)
                silence <= 7'd0;
            else if (silence != 7'(WATCHDOG_CYCLES))
                silence <= silence + 7'd1;
            step_timer <= step_timer + 5'd1;

            case (relock_state)
                WAIT_CLOCK: begin
                    if (silence == 7'(WATCHDOG_CYCLES))
                        edges <= 3'd0;
                    else if (clock_edge)
                        edges <= edges + 3'd1;
                    realign_hold <= 1'b1;
                    if (edges == 3'(CLOCK_EDGES)) begin
                        relock_state <= STOPPING;
                        eclk_stop <= 1'b1;
                        step_timer <= 5'd0;
                    end
                end
                STOPPING: begin
                    if (step_timer == 5'(STEP_CYCLES - 1)) begin
                        relock_state <= RESETTING;
                        divider_reset <= 1'b1;
                        step_timer <= 5'd0;
                    end
                end
                RESETTING: begin
                    if (step_timer == 5'(STEP_CYCLES - 1)) begin
                        relock_state <= RELEASING;
                        divider_reset <= 1'b0;
                        step_timer <= 5'd0;
                    end
                end
                RELEASING: begin
                    if (step_timer == 5'(STEP_CYCLES - 1)) begin
                        relock_state <= STARTING;
                        eclk_stop <= 1'b0;
                        step_timer <= 5'd0;
                    end
                end
                STARTING: begin
                    if (step_timer == 5'(STEP_CYCLES - 1)) begin
                        relock_state <= RUNNING;
                        realign_hold <= 1'b0;
                        silence <= 7'd0;
                        unaligned_timer <= 11'd0;
                    end
                end
                RUNNING: begin
                    if (aligned_sync)
                        unaligned_timer <= 11'd0;
                    else
                        unaligned_timer <= unaligned_timer + 11'd1;
                    if (silence == 7'(WATCHDOG_CYCLES)) begin
                        relock_state <= WAIT_CLOCK;
                        realign_hold <= 1'b1;
                        edges <= 3'd0;
                    end else if (unaligned_timer == 11'(RETRY_CYCLES)) begin
                        relock_state <= STOPPING;
                        realign_hold <= 1'b1;
                        eclk_stop <= 1'b1;
                        step_timer <= 5'd0;
                    end
                end
                default: relock_state <= WAIT_CLOCK;
            endcase
        end
    end

    assign link_aligned = relock_state == RUNNING && aligned_sync;
    assign link_up = link_aligned && crc_good_sync;

    // Hold the aligner in the receive domain until the sequence has finished. The hold
    // lasts the whole STARTING step with the clock running, so the receive side always sees it.
    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) realign_crossing (
        .clk(rx_clk), .rst(rst_rx), .d(realign_hold), .q(realign)
    );

endmodule
