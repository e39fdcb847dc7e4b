// Gray code conversions for pointers that cross clock domains.
package gray_pkg;

    function automatic logic [31:0] bin_to_gray(input logic [31:0] value);
        return value ^ (value >> 1);
    endfunction

    // Upper bits that the caller does not use must be zero.
    function automatic logic [31:0] gray_to_bin(input logic [31:0] code);
        logic [31:0] value;
        value[31] = code[31];
        for (int i = 30; i >= 0; i--)
            value[i] = value[i + 1] ^ code[i];
        return value;
    endfunction

endpackage
