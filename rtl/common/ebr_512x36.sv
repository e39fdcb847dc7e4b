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

    // The block is a DP16KD in the 36-bit form that Yosys itself lowers a 512 x 36 memory to:
    // port A writes, with DIA carrying bits 17:0 and AD3 to AD0 enabling the nine-bit groups,
    // and port B reads, with DOA carrying bits 17:0. nextpnr lowers an instantiated PDPW16KD
    // with its read halves the other way round, so that primitive is not used. A deselected
    // read keeps the previous word. Bits 17:0 leave through the port A output register, so
    // REGMODE_A and OCEA follow port B as in nextpnr's own lowering of PDPW16KD. With
    // REGMODE_A at NOREG nextpnr times DOA as unregistered, 4.10 ns after the clock.
    localparam MODE = OUTPUT_REGISTER ? "OUTREG" : "NOREG";

    logic       write_on;
    logic       read_on;
    logic [3:0] write_bytes;

    assign write_on    = write_en && write_cs == WRITE_SELECT;
    assign read_on     = read_en && read_cs == READ_SELECT;
    assign write_bytes = write_on ? write_enable : 4'b0000;

    DP16KD #(
        .DATA_WIDTH_A(36),
        .DATA_WIDTH_B(36),
        .REGMODE_A(MODE),
        .REGMODE_B(MODE),
        .RESETMODE("SYNC"),
        .GSR("DISABLED")
    ) ram (
        .DIA17(write_data[17]), .DIA16(write_data[16]), .DIA15(write_data[15]), .DIA14(write_data[14]),
        .DIA13(write_data[13]), .DIA12(write_data[12]), .DIA11(write_data[11]), .DIA10(write_data[10]),
        .DIA9(write_data[9]), .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]),
        .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]), .DIA2(write_data[2]),
        .DIA1(write_data[1]), .DIA0(write_data[0]),
        .DIB17(write_data[35]), .DIB16(write_data[34]), .DIB15(write_data[33]), .DIB14(write_data[32]),
        .DIB13(write_data[31]), .DIB12(write_data[30]), .DIB11(write_data[29]), .DIB10(write_data[28]),
        .DIB9(write_data[27]), .DIB8(write_data[26]), .DIB7(write_data[25]), .DIB6(write_data[24]),
        .DIB5(write_data[23]), .DIB4(write_data[22]), .DIB3(write_data[21]), .DIB2(write_data[20]),
        .DIB1(write_data[19]), .DIB0(write_data[18]),
        .ADA13(write_address[8]), .ADA12(write_address[7]), .ADA11(write_address[6]),
        .ADA10(write_address[5]), .ADA9(write_address[4]), .ADA8(write_address[3]),
        .ADA7(write_address[2]), .ADA6(write_address[1]), .ADA5(write_address[0]), .ADA4(1'b0),
        .ADA3(write_bytes[3]), .ADA2(write_bytes[2]), .ADA1(write_bytes[1]), .ADA0(write_bytes[0]),
        .ADB13(read_address[8]), .ADB12(read_address[7]), .ADB11(read_address[6]),
        .ADB10(read_address[5]), .ADB9(read_address[4]), .ADB8(read_address[3]), .ADB7(read_address[2]),
        .ADB6(read_address[1]), .ADB5(read_address[0]), .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0),
        .ADB1(1'b0), .ADB0(1'b0),
        .CEA(1'b1), .OCEA(1'b1), .CLKA(write_clk), .WEA(1'b1), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .RSTA(1'b0),
        .CEB(read_on), .OCEB(1'b1), .CLKB(read_clk), .WEB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .RSTB(1'b0),
        .DOA17(read_data[17]), .DOA16(read_data[16]), .DOA15(read_data[15]), .DOA14(read_data[14]),
        .DOA13(read_data[13]), .DOA12(read_data[12]), .DOA11(read_data[11]), .DOA10(read_data[10]),
        .DOA9(read_data[9]), .DOA8(read_data[8]), .DOA7(read_data[7]), .DOA6(read_data[6]),
        .DOA5(read_data[5]), .DOA4(read_data[4]), .DOA3(read_data[3]), .DOA2(read_data[2]),
        .DOA1(read_data[1]), .DOA0(read_data[0]),
        .DOB17(read_data[35]), .DOB16(read_data[34]), .DOB15(read_data[33]), .DOB14(read_data[32]),
        .DOB13(read_data[31]), .DOB12(read_data[30]), .DOB11(read_data[29]), .DOB10(read_data[28]),
        .DOB9(read_data[27]), .DOB8(read_data[26]), .DOB7(read_data[25]), .DOB6(read_data[24]),
        .DOB5(read_data[23]), .DOB4(read_data[22]), .DOB3(read_data[21]), .DOB2(read_data[20]),
        .DOB1(read_data[19]), .DOB0(read_data[18])
    );

endmodule
