// One 512 x 36 block RAM with a write port and a read port on separate clocks.
module ebr_512x36 #(
    parameter logic [2:0] WRITE_SELECT = 3'd0,  // write_cs value that enables the write port
    parameter logic [2:0] READ_SELECT = 3'd0,   // read_cs value that enables the read port
    parameter bit         OUTPUT_REGISTER = 1'b0
) (
    input  logic        write_clk,
    input  logic        write_en,
    input  logic [2:0]  write_cs,
    input  logic [8:0]  write_address,
    input  logic [3:0]  write_enable,   // nine-bit groups
    input  logic [35:0] write_data,
    input  logic        read_clk,
    input  logic        read_en,
    input  logic [2:0]  read_cs,
    input  logic [8:0]  read_address,
    output logic [35:0] read_data       // one cycle after read_en, two with OUTPUT_REGISTER
);

    // The memory is inferred, not instantiated, so that Yosys lowers it to its own
    // 36-bit DP16KD form. A deselected read keeps the previous word.
    logic [35:0] memory [0:511];
    logic [35:0] read_word;

    always_ff @(posedge write_clk) begin
        if (write_en && write_cs == WRITE_SELECT)
            for (int group = 0; group < 4; group++)
                if (write_enable[group])
                    memory[write_address][9 * group +: 9] <= write_data[9 * group +: 9];
    end

    always_ff @(posedge read_clk) begin
        if (read_en && read_cs == READ_SELECT)
            read_word <= memory[read_address];
    end

    if (OUTPUT_REGISTER) begin : g_output_register
        always_ff @(posedge read_clk)
            read_data <= read_word;
    end else begin : g_no_output_register
        assign read_data = read_word;
    end

endmodule
