// Constants and CRC functions of the pilot and output links.
package link_pkg;

    // Each unit uses only some of these.
    /* verilator lint_off UNUSEDPARAM */

    // FRAME SYMBOLS
    localparam logic [15:0] SYMBOL_IDLE = 16'h00FF;
    localparam logic [15:0] SYMBOL_SOB  = 16'h0FFF;
    localparam logic [15:0] SYMBOL_DATA = 16'h000F;

    // CRC-32
    localparam logic [31:0] CRC_INIT    = 32'hFFFF_FFFF;
    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

    // Reflected CRC-32, bit 0 of the data first.
    function automatic logic [31:0] crc_update_40(input logic [31:0] crc, input logic [39:0] data);
        logic [31:0] value;
        value = crc;
        for (int i = 0; i < 40; i++)
            value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
        return value;
    endfunction

    function automatic logic [31:0] crc_update_32(input logic [31:0] crc, input logic [31:0] data);
        logic [31:0] value;
        value = crc;
        for (int i = 0; i < 32; i++)
            value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
        return value;
    endfunction

    // Row i of the state matrix of a 40-bit step: the state bits that bit i depends on.
    function automatic logic [31:0] crc_state_row_40(input logic [4:0] i);
        logic [31:0] row;
        for (int j = 0; j < 32; j++) begin
            logic [31:0] column;
            column = crc_update_40(32'h1 << j, 40'd0);
            row[j] = column[i];
        end
        return row;
    endfunction

    // Row i of the data matrix of a 40-bit step: the data bits that bit i depends on.
    function automatic logic [39:0] crc_data_row_40(input logic [4:0] i);
        logic [39:0] row;
        for (int j = 0; j < 40; j++) begin
            logic [31:0] column;
            column = crc_update_40(32'h0, 40'h1 << j);
            row[j] = column[i];
        end
        return row;
    endfunction

    // Register value after a whole group has passed the CRC, when its last two words are the
    // zero padding that follows the CRC word.
    localparam logic [31:0] CRC_PADDED_RESIDUE = crc_update_32(crc_update_32(CRC_RESIDUE, 32'h0), 32'h0);

    /* verilator lint_on UNUSEDPARAM */

endpackage
