// Behavioural model of the ECP5 block RAM in its true dual port form.
`timescale 1ns / 1ps
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */

module DP16KD (DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
               DIA5, DIA4, DIA3, DIA2, DIA1, DIA0, ADA13, ADA12, ADA11, ADA10, ADA9, ADA8,
               ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0, CEA, OCEA, CLKA, WEA, RSTA,
               CSA2, CSA1, CSA0, DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
               DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0, DIB17, DIB16, DIB15,
               DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3,
               DIB2, DIB1, DIB0, ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
               ADB4, ADB3, ADB2, ADB1, ADB0, CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
               DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6,
               DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter DIA17MUX = "DIA17";
    parameter DIA16MUX = "DIA16";
    parameter DIA15MUX = "DIA15";
    parameter DIA14MUX = "DIA14";
    parameter DIA13MUX = "DIA13";
    parameter DIA12MUX = "DIA12";
    parameter DIA11MUX = "DIA11";
    parameter DIA10MUX = "DIA10";
    parameter DIA9MUX = "DIA9";
    parameter DIA8MUX = "DIA8";
    parameter DIA7MUX = "DIA7";
    parameter DIA6MUX = "DIA6";
    parameter DIA5MUX = "DIA5";
    parameter DIA4MUX = "DIA4";
    parameter DIA3MUX = "DIA3";
    parameter DIA2MUX = "DIA2";
    parameter DIA1MUX = "DIA1";
    parameter DIA0MUX = "DIA0";
    parameter ADA13MUX = "ADA13";
    parameter ADA12MUX = "ADA12";
    parameter ADA11MUX = "ADA11";
    parameter ADA10MUX = "ADA10";
    parameter ADA9MUX = "ADA9";
    parameter ADA8MUX = "ADA8";
    parameter ADA7MUX = "ADA7";
    parameter ADA6MUX = "ADA6";
    parameter ADA5MUX = "ADA5";
    parameter ADA4MUX = "ADA4";
    parameter ADA3MUX = "ADA3";
    parameter ADA2MUX = "ADA2";
    parameter ADA1MUX = "ADA1";
    parameter ADA0MUX = "ADA0";
    parameter CEAMUX = "CEA";
    parameter OCEAMUX = "OCEA";
    parameter CLKAMUX = "CLKA";
    parameter WEAMUX = "WEA";
    parameter RSTAMUX = "RSTA";
    parameter CSA2MUX = "CSA2";
    parameter CSA1MUX = "CSA1";
    parameter CSA0MUX = "CSA0";
    parameter DOA17MUX = "DOA17";
    parameter DOA16MUX = "DOA16";
    parameter DOA15MUX = "DOA15";
    parameter DOA14MUX = "DOA14";
    parameter DOA13MUX = "DOA13";
    parameter DOA12MUX = "DOA12";
    parameter DOA11MUX = "DOA11";
    parameter DOA10MUX = "DOA10";
    parameter DOA9MUX = "DOA9";
    parameter DOA8MUX = "DOA8";
    parameter DOA7MUX = "DOA7";
    parameter DOA6MUX = "DOA6";
    parameter DOA5MUX = "DOA5";
    parameter DOA4MUX = "DOA4";
    parameter DOA3MUX = "DOA3";
    parameter DOA2MUX = "DOA2";
    parameter DOA1MUX = "DOA1";
    parameter DOA0MUX = "DOA0";
    parameter DIB17MUX = "DIB17";
    parameter DIB16MUX = "DIB16";
    parameter DIB15MUX = "DIB15";
    parameter DIB14MUX = "DIB14";
    parameter DIB13MUX = "DIB13";
    parameter DIB12MUX = "DIB12";
    parameter DIB11MUX = "DIB11";
    parameter DIB10MUX = "DIB10";
    parameter DIB9MUX = "DIB9";
    parameter DIB8MUX = "DIB8";
    parameter DIB7MUX = "DIB7";
    parameter DIB6MUX = "DIB6";
    parameter DIB5MUX = "DIB5";
    parameter DIB4MUX = "DIB4";
    parameter DIB3MUX = "DIB3";
    parameter DIB2MUX = "DIB2";
    parameter DIB1MUX = "DIB1";
    parameter DIB0MUX = "DIB0";
    parameter ADB13MUX = "ADB13";
    parameter ADB12MUX = "ADB12";
    parameter ADB11MUX = "ADB11";
    parameter ADB10MUX = "ADB10";
    parameter ADB9MUX = "ADB9";
    parameter ADB8MUX = "ADB8";
    parameter ADB7MUX = "ADB7";
    parameter ADB6MUX = "ADB6";
    parameter ADB5MUX = "ADB5";
    parameter ADB4MUX = "ADB4";
    parameter ADB3MUX = "ADB3";
    parameter ADB2MUX = "ADB2";
    parameter ADB1MUX = "ADB1";
    parameter ADB0MUX = "ADB0";
    parameter CEBMUX = "CEB";
    parameter OCEBMUX = "OCEB";
    parameter CLKBMUX = "CLKB";
    parameter WEBMUX = "WEB";
    parameter RSTBMUX = "RSTB";
    parameter CSB2MUX = "CSB2";
    parameter CSB1MUX = "CSB1";
    parameter CSB0MUX = "CSB0";
    parameter DOB17MUX = "DOB17";
    parameter DOB16MUX = "DOB16";
    parameter DOB15MUX = "DOB15";
    parameter DOB14MUX = "DOB14";
    parameter DOB13MUX = "DOB13";
    parameter DOB12MUX = "DOB12";
    parameter DOB11MUX = "DOB11";
    parameter DOB10MUX = "DOB10";
    parameter DOB9MUX = "DOB9";
    parameter DOB8MUX = "DOB8";
    parameter DOB7MUX = "DOB7";
    parameter DOB6MUX = "DOB6";
    parameter DOB5MUX = "DOB5";
    parameter DOB4MUX = "DOB4";
    parameter DOB3MUX = "DOB3";
    parameter DOB2MUX = "DOB2";
    parameter DOB1MUX = "DOB1";
    parameter DOB0MUX = "DOB0";
    parameter WID = 0;
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter INITVAL_00 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_01 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_02 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_03 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_04 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_05 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_06 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_07 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_08 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_09 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_0A = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_0B = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_0C = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_0D = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_0E = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_0F = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_10 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_11 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_12 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_13 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_14 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_15 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_16 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_17 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_18 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_19 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_1A = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_1B = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_1C = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_1D = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_1E = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_1F = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_20 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_21 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_22 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_23 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_24 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_25 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_26 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_27 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_28 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_29 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_2A = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_2B = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_2C = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_2D = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_2E = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_2F = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_30 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_31 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_32 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_33 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_34 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_35 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_36 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_37 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_38 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_39 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_3A = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_3B = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_3C = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_3D = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_3E = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_3F = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
          DIA4, DIA3, DIA2, DIA1, DIA0, ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
          ADA4, ADA3, ADA2, ADA1, ADA0, CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0, DIB17, DIB16,
          DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2,
          DIB1, DIB0, ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2,
          ADB1, ADB0, CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0;
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
           DOA4, DOA3, DOA2, DOA1, DOA0, DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10,
           DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0;

    // STORAGE
    // The array is kept as 2,048 nine-bit units. A port of width 9 owns one unit per address,
    // width 18 two units and width 36 four units, with the lowest unit in the lowest bits.
    reg [8:0]  memory [0:2047];
    reg [17:0] latch_a = 18'd0;
    reg [17:0] latch_b = 18'd0;
    reg [17:0] out_a = 18'd0;
    reg [17:0] out_b = 18'd0;
    integer    index;

    task load_init(input integer k, input [319:0] value);
        integer j;
        begin
            for (j = 0; j < 16; j = j + 1) begin
                memory[32 * k + 2 * j]     = value[20 * j +: 9];
                memory[32 * k + 2 * j + 1] = value[20 * j + 9 +: 9];
            end
        end
    endtask

    initial begin
        if (!(DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36))
            $error("DP16KD model: port A width %0d is not modelled", DATA_WIDTH_A);
        if (!(DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36))
            $error("DP16KD model: port B width %0d is not modelled", DATA_WIDTH_B);
        if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
            $error("DP16KD model: clock inversion is not modelled");
        for (index = 0; index < 2048; index = index + 1)
            memory[index] = 9'd0;
        load_init(0, INITVAL_00);
        load_init(1, INITVAL_01);
        load_init(2, INITVAL_02);
        load_init(3, INITVAL_03);
        load_init(4, INITVAL_04);
        load_init(5, INITVAL_05);
        load_init(6, INITVAL_06);
        load_init(7, INITVAL_07);
        load_init(8, INITVAL_08);
        load_init(9, INITVAL_09);
        load_init(10, INITVAL_0A);
        load_init(11, INITVAL_0B);
        load_init(12, INITVAL_0C);
        load_init(13, INITVAL_0D);
        load_init(14, INITVAL_0E);
        load_init(15, INITVAL_0F);
        load_init(16, INITVAL_10);
        load_init(17, INITVAL_11);
        load_init(18, INITVAL_12);
        load_init(19, INITVAL_13);
        load_init(20, INITVAL_14);
        load_init(21, INITVAL_15);
        load_init(22, INITVAL_16);
        load_init(23, INITVAL_17);
        load_init(24, INITVAL_18);
        load_init(25, INITVAL_19);
        load_init(26, INITVAL_1A);
        load_init(27, INITVAL_1B);
        load_init(28, INITVAL_1C);
        load_init(29, INITVAL_1D);
        load_init(30, INITVAL_1E);
        load_init(31, INITVAL_1F);
        load_init(32, INITVAL_20);
        load_init(33, INITVAL_21);
        load_init(34, INITVAL_22);
        load_init(35, INITVAL_23);
        load_init(36, INITVAL_24);
        load_init(37, INITVAL_25);
        load_init(38, INITVAL_26);
        load_init(39, INITVAL_27);
        load_init(40, INITVAL_28);
        load_init(41, INITVAL_29);
        load_init(42, INITVAL_2A);
        load_init(43, INITVAL_2B);
        load_init(44, INITVAL_2C);
        load_init(45, INITVAL_2D);
        load_init(46, INITVAL_2E);
        load_init(47, INITVAL_2F);
        load_init(48, INITVAL_30);
        load_init(49, INITVAL_31);
        load_init(50, INITVAL_32);
        load_init(51, INITVAL_33);
        load_init(52, INITVAL_34);
        load_init(53, INITVAL_35);
        load_init(54, INITVAL_36);
        load_init(55, INITVAL_37);
        load_init(56, INITVAL_38);
        load_init(57, INITVAL_39);
        load_init(58, INITVAL_3A);
        load_init(59, INITVAL_3B);
        load_init(60, INITVAL_3C);
        load_init(61, INITVAL_3D);
        load_init(62, INITVAL_3E);
        load_init(63, INITVAL_3F);
    end

    // PORT DECODE
    // At width 18 the address pins AD1 and AD0 are the write enables of the upper and lower
    // nine bits, and at width 36 AD3 to AD0 enable the four nine-bit groups. They must be
    // tied high for full-word writes, as Yosys does.
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [2:0]  decode_a  = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    wire [2:0]  decode_b  = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};
    wire        enable_a  = CEA && ({CSA2, CSA1, CSA0} == decode_a);
    wire        enable_b  = CEB && ({CSB2, CSB1, CSB0} == decode_b);
    wire        reset_a   = (RESETMODE == "ASYNC") && RSTA;
    wire        reset_b   = (RESETMODE == "ASYNC") && RSTB;

    function integer first_unit(input integer width, input [13:0] address);
        first_unit = (width == 36) ? 4 * address[13:5] :
                     (width == 18) ? 2 * address[13:4] : address[13:3];
    endfunction

    function [35:0] read_word(input integer width, input integer unit);
        begin
            read_word = 36'd0;
            read_word[8:0] = memory[unit];
            if (width >= 18)
                read_word[17:9] = memory[unit + 1];
            if (width == 36) begin
                read_word[26:18] = memory[unit + 2];
                read_word[35:27] = memory[unit + 3];
            end
        end
    endfunction

    // In the 36-bit form port A is the write side with data bits 35:18 on DIB, and port B is
    // the read side with bits 17:0 on DOA and bits 35:18 on DOB.
    wire [35:0] wide_data = {data_b, data_a};
    reg  [35:0] wide_read = 36'd0;
    reg  [35:0] wide_out = 36'd0;

    // PORT A
    always @(posedge CLKA or posedge reset_a) begin : port_a
        integer   unit;
        reg [35:0] old;
        if (RSTA) begin
            latch_a <= 18'd0;
            out_a <= 18'd0;
        end else begin
            unit = first_unit(DATA_WIDTH_A, address_a);
            old = read_word(DATA_WIDTH_A, unit);
            if (enable_a && WEA && DATA_WIDTH_A == 36) begin
                if (address_a[0]) memory[unit]     <= wide_data[8:0];
                if (address_a[1]) memory[unit + 1] <= wide_data[17:9];
                if (address_a[2]) memory[unit + 2] <= wide_data[26:18];
                if (address_a[3]) memory[unit + 3] <= wide_data[35:27];
            end else if (enable_a && WEA && DATA_WIDTH_A == 18) begin
                if (address_a[0]) memory[unit]     <= data_a[8:0];
                if (address_a[1]) memory[unit + 1] <= data_a[17:9];
                if (WRITEMODE_A == "WRITETHROUGH")
                    latch_a <= data_a;
                else if (WRITEMODE_A == "READBEFOREWRITE")
                    latch_a <= old[17:0];
            end else if (enable_a && WEA) begin
                memory[unit] <= data_a[8:0];
                if (WRITEMODE_A == "WRITETHROUGH")
                    latch_a <= {9'd0, data_a[8:0]};
                else if (WRITEMODE_A == "READBEFOREWRITE")
                    latch_a <= {9'd0, old[8:0]};
            end else if (enable_a && DATA_WIDTH_A != 36) begin
                latch_a <= old[17:0];
            end
            if (OCEA)
                out_a <= latch_a;
        end
    end

    // PORT B
    // A read on one port of a word that the other port writes on the same edge returns the
    // old word. Lattice leaves that collision undefined, so no design may rely on it.
    always @(posedge CLKB or posedge reset_b) begin : port_b
        integer   unit;
        reg [35:0] old;
        if (RSTB) begin
            latch_b <= 18'd0;
            out_b <= 18'd0;
            wide_read <= 36'd0;
            wide_out <= 36'd0;
        end else begin
            unit = first_unit(DATA_WIDTH_B, address_b);
            old = read_word(DATA_WIDTH_B, unit);
            if (DATA_WIDTH_B == 36) begin
                if (enable_b)
                    wide_read <= old;
                if (OCEB)
                    wide_out <= wide_read;
            end else begin
                if (enable_b && WEB && DATA_WIDTH_B == 18) begin
                    if (address_b[0]) memory[unit]     <= data_b[8:0];
                    if (address_b[1]) memory[unit + 1] <= data_b[17:9];
                    if (WRITEMODE_B == "WRITETHROUGH")
                        latch_b <= data_b;
                    else if (WRITEMODE_B == "READBEFOREWRITE")
                        latch_b <= old[17:0];
                end else if (enable_b && WEB) begin
                    memory[unit] <= data_b[8:0];
                    if (WRITEMODE_B == "WRITETHROUGH")
                        latch_b <= {9'd0, data_b[8:0]};
                    else if (WRITEMODE_B == "READBEFOREWRITE")
                        latch_b <= {9'd0, old[8:0]};
                end else if (enable_b) begin
                    latch_b <= old[17:0];
                end
                if (OCEB)
                    out_b <= latch_b;
            end
        end
    end

    // OUTPUTS
    wire [35:0] wide_result = (REGMODE_B == "OUTREG") ? wide_out : wide_read;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = (DATA_WIDTH_B == 36) ? wide_result[17:0] :
                   (REGMODE_A == "OUTREG") ? out_a : latch_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = (DATA_WIDTH_B == 36) ? wide_result[35:18] :
                   (REGMODE_B == "OUTREG") ? out_b : latch_b;

endmodule
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
