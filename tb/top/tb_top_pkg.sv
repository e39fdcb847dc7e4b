// Link constants, CRC and random numbers of the top-level testbench.
package tb_top_pkg;

  // FRAME SYMBOLS
  localparam logic [15:0] SYMBOL_IDLE = 16'h00FF;
  localparam logic [15:0] SYMBOL_SOB  = 16'h0FFF;
  localparam logic [15:0] SYMBOL_DATA = 16'h000F;

  // BLOCK SIZES
  localparam int PILOT_WORDS  = 260;
  localparam int PILOT_GROUPS = 52;
  localparam int OUTPUT_WORDS  = 515;
  localparam int OUTPUT_GROUPS = 103;
  localparam int REPORT_WORDS  = 260;   // header bit 0 set
  localparam int REPORT_GROUPS = 52;

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // CRC-32
  // Reflected, so the low byte of a word goes in first and bit 0 of each byte
  // leads. The caller starts from 0xFFFFFFFF and checks the register itself.
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] value = crc;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      value = (value >> 1) ^ ((value[0] ^ word[bit_index]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  function automatic bit is_symbol(input logic [15:0] symbol);
    return symbol == SYMBOL_IDLE || symbol == SYMBOL_SOB || symbol == SYMBOL_DATA;
  endfunction

  // GROUP PACKING
  // Group bit n is bit n % 32 of word n / 32. Lane L carries group bits
  // 40b + 4L + k at bit time 4b + k of the group.
  function automatic logic [10:0] group_bits(input logic [159:0] group, input logic [15:0] symbol,
                                             input int bit_time);
    logic [10:0] pins;
    int beat = bit_time / 4;
    int k = bit_time % 4;
    for (int lane = 0; lane < 10; lane++)
      pins[lane] = group[40 * beat + 4 * lane + k];
    pins[10] = symbol[bit_time];
    return pins;
  endfunction

  // RANDOM NUMBERS
  // A private xorshift keeps a run repeatable for a given seed in any simulator.
  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Uniform in [-1, 1).
  function automatic real uniform(inout logic [31:0] state);
    logic [31:0] value = xorshift(state);
    return (real'(value) / 2147483648.0) - 1.0;
  endfunction

endpackage
