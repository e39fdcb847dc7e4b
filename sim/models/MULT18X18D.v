// Behavioural model of the ECP5 18 x 18 multiplier with its optional registers.
`timescale 1ns / 1ps
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */

module MULT18X18D (A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1,
                  A0, B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2,
                  B1, B0, C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3,
                  C2, C1, C0, SIGNEDA, SIGNEDB, SOURCEA, SOURCEB, CLK3, CLK2, CLK1, CLK0, CE3,
                  CE2, CE1, CE0, RST3, RST2, RST1, RST0, SRIA17, SRIA16, SRIA15, SRIA14,
                  SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4,
                  SRIA3, SRIA2, SRIA1, SRIA0, SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12,
                  SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2,
                  SRIB1, SRIB0, SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10,
                  SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0, SROB17,
                  SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7,
                  SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0, ROA17, ROA16, ROA15, ROA14,
                  ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2,
                  ROA1, ROA0, ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
                  ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0, ROC17, ROC16, ROC15,
                  ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3,
                  ROC2, ROC1, ROC0, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
                  P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8,
                  P7, P6, P5, P4, P3, P2, P1, P0, SIGNEDP
);
    parameter REG_INPUTA_CLK = "NONE";
    parameter REG_INPUTA_CE = "CE0";
    parameter REG_INPUTA_RST = "RST0";
    parameter REG_INPUTB_CLK = "NONE";
    parameter REG_INPUTB_CE = "CE0";
    parameter REG_INPUTB_RST = "RST0";
    parameter REG_INPUTC_CLK = "NONE";
    parameter REG_INPUTC_CE = "CE0";
    parameter REG_INPUTC_RST = "RST0";
    parameter REG_PIPELINE_CLK = "NONE";
    parameter REG_PIPELINE_CE = "CE0";
    parameter REG_PIPELINE_RST = "RST0";
    parameter REG_OUTPUT_CLK = "NONE";
    parameter REG_OUTPUT_CE = "CE0";
    parameter REG_OUTPUT_RST = "RST0";
    parameter CLK0_DIV = "ENABLED";
    parameter CLK1_DIV = "ENABLED";
    parameter CLK2_DIV = "ENABLED";
    parameter CLK3_DIV = "ENABLED";
    parameter HIGHSPEED_CLK = "NONE";
    parameter GSR = "ENABLED";
    parameter CAS_MATCH_REG = "FALSE";
    parameter SOURCEB_MODE = "B_SHIFT";
    parameter MULT_BYPASS = "DISABLED";
    parameter RESETMODE = "SYNC";
    input A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0, B17, B16,
          B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0, C17, C16, C15, C14,
          C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0, SIGNEDA, SIGNEDB, SOURCEA,
          SOURCEB, CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0, SRIA17,
          SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6,
          SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0, SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12,
          SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0;
    output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7,
           SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0, SROB17, SROB16, SROB15, SROB14, SROB13,
           SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1,
           SROB0, ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6,
           ROA5, ROA4, ROA3, ROA2, ROA1, ROA0, ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11,
           ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0, ROC17, ROC16, ROC15,
           ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1,
           ROC0, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20,
           P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1,
           P0, SIGNEDP;

    // CLOCK, ENABLE AND RESET SELECTION
    function pick(input [63:0] name, input v0, input v1, input v2, input v3);
        pick = (name[7:0] == "0") ? v0 : (name[7:0] == "1") ? v1 :
               (name[7:0] == "2") ? v2 : v3;
    endfunction

    wire clock_a = pick(REG_INPUTA_CLK, CLK0, CLK1, CLK2, CLK3);
    wire clock_b = pick(REG_INPUTB_CLK, CLK0, CLK1, CLK2, CLK3);
    wire clock_c = pick(REG_INPUTC_CLK, CLK0, CLK1, CLK2, CLK3);
    wire clock_p = pick(REG_PIPELINE_CLK, CLK0, CLK1, CLK2, CLK3);
    wire clock_o = pick(REG_OUTPUT_CLK, CLK0, CLK1, CLK2, CLK3);
    wire enable_a = pick(REG_INPUTA_CE, CE0, CE1, CE2, CE3);
    wire enable_b = pick(REG_INPUTB_CE, CE0, CE1, CE2, CE3);
    wire enable_c = pick(REG_INPUTC_CE, CE0, CE1, CE2, CE3);
    wire enable_p = pick(REG_PIPELINE_CE, CE0, CE1, CE2, CE3);
    wire enable_o = pick(REG_OUTPUT_CE, CE0, CE1, CE2, CE3);
    wire reset_a = pick(REG_INPUTA_RST, RST0, RST1, RST2, RST3);
    wire reset_b = pick(REG_INPUTB_RST, RST0, RST1, RST2, RST3);
    wire reset_c = pick(REG_INPUTC_RST, RST0, RST1, RST2, RST3);
    wire reset_p = pick(REG_PIPELINE_RST, RST0, RST1, RST2, RST3);
    wire reset_o = pick(REG_OUTPUT_RST, RST0, RST1, RST2, RST3);
    wire async_mode = (RESETMODE == "ASYNC");
    wire async_reset_a = async_mode & reset_a;
    wire async_reset_b = async_mode & reset_b;
    wire async_reset_c = async_mode & reset_c;
    wire async_reset_p = async_mode & reset_p;
    wire async_reset_o = async_mode & reset_o;

    initial begin
        if (MULT_BYPASS != "DISABLED")
            $error("MULT18X18D model: the bypass mode is not modelled");
    end

    // INPUT STAGE
    // SIGNEDA and SIGNEDB travel with their operands through the input registers.
    wire [17:0] source_a = SOURCEA ? {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0} : {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] source_b = SOURCEB ? {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0} : {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire [17:0] source_c = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
    reg  [18:0] reg_a = 19'd0;
    reg  [18:0] reg_b = 19'd0;
    reg  [17:0] reg_c = 18'd0;

    always @(posedge clock_a or posedge async_reset_a) begin
        if (reset_a)
            reg_a <= 19'd0;
        else if (enable_a)
            reg_a <= {SIGNEDA, source_a};
    end

    always @(posedge clock_b or posedge async_reset_b) begin
        if (reset_b)
            reg_b <= 19'd0;
        else if (enable_b)
            reg_b <= {SIGNEDB, source_b};
    end

    always @(posedge clock_c or posedge async_reset_c) begin
        if (reset_c)
            reg_c <= 18'd0;
        else if (enable_c)
            reg_c <= source_c;
    end

    wire [18:0] operand_a = (REG_INPUTA_CLK == "NONE") ? {SIGNEDA, source_a} : reg_a;
    wire [18:0] operand_b = (REG_INPUTB_CLK == "NONE") ? {SIGNEDB, source_b} : reg_b;
    wire [17:0] operand_c = (REG_INPUTC_CLK == "NONE") ? source_c : reg_c;

    // PRODUCT
    wire signed [36:0] wide_a = {{19{operand_a[18] & operand_a[17]}}, operand_a[17:0]};
    wire signed [36:0] wide_b = {{19{operand_b[18] & operand_b[17]}}, operand_b[17:0]};
    wire signed [73:0] full_product = wide_a * wide_b;
    wire        [36:0] product = {operand_a[18] | operand_b[18], full_product[35:0]};

    // PIPELINE AND OUTPUT REGISTERS
    reg [36:0] reg_p = 37'd0;
    reg [36:0] reg_o = 37'd0;

    always @(posedge clock_p or posedge async_reset_p) begin
        if (reset_p)
            reg_p <= 37'd0;
        else if (enable_p)
            reg_p <= product;
    end

    wire [36:0] staged = (REG_PIPELINE_CLK == "NONE") ? product : reg_p;

    always @(posedge clock_o or posedge async_reset_o) begin
        if (reset_o)
            reg_o <= 37'd0;
        else if (enable_o)
            reg_o <= staged;
    end

    wire [36:0] result = (REG_OUTPUT_CLK == "NONE") ? staged : reg_o;

    // OUTPUTS
    assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;
    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = operand_a[17:0];
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = operand_b[17:0];
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = operand_c;
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = operand_a[17:0];
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = operand_b[17:0];

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
