// Behavioural model of the ECP5 EHXPLLL phase-locked loop.
`timescale 1ns / 1ps
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */

module EHXPLLL (CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY,
                PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3, CLKOP, CLKOS, CLKOS2,
                CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB);
    parameter CLKI_DIV = 1;
    parameter CLKFB_DIV = 1;
    parameter CLKOP_DIV = 8;
    parameter CLKOS_DIV = 8;
    parameter CLKOS2_DIV = 8;
    parameter CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter CLKOP_CPHASE = 0;
    parameter CLKOS_CPHASE = 0;
    parameter CLKOS2_CPHASE = 0;
    parameter CLKOS3_CPHASE = 0;
    parameter CLKOP_FPHASE = 0;
    parameter CLKOS_FPHASE = 0;
    parameter CLKOS2_FPHASE = 0;
    parameter CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter PLL_LOCK_MODE = 0;
    parameter PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";
    input CLKI;
    input CLKFB;
    input PHASESEL1;
    input PHASESEL0;
    input PHASEDIR;
    input PHASESTEP;
    input PHASELOADREG;
    input STDBY;
    input PLLWAKESYNC;
    input RST;
    input ENCLKOP;
    input ENCLKOS;
    input ENCLKOS2;
    input ENCLKOS3;
    output CLKOP;
    output CLKOS;
    output CLKOS2;
    output CLKOS3;
    output LOCK;
    output INTLOCK;
    output REFCLK;
    output CLKINTFB;

`ifndef EHXPLLL_LOCK_NS
    // The silicon needs milliseconds to lock; a few microseconds keeps test runs short.
`define EHXPLLL_LOCK_NS 5000.0
`endif

    // DIVIDER ARITHMETIC
    localparam integer FEEDBACK_DIV = (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV  :
                                      (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                                      (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;
    localparam integer STEPS = 8;                                  // fine phase steps per VCO cycle
    localparam integer TICKS = CLKFB_DIV * FEEDBACK_DIV * STEPS;   // fine ticks per CLKI_DIV input cycles

    // Phase in eighths of a VCO cycle. CPHASE = DIV - 1 with FPHASE = 0 is zero phase.
    function integer phase_offset(input integer div, input integer cphase, input integer fphase);
        integer offset;
        begin
            offset = (cphase - (div - 1)) * STEPS + fphase;
            offset = offset % (div * STEPS);
            if (offset < 0)
                offset = offset + div * STEPS;
            phase_offset = offset;
        end
    endfunction

    localparam integer OFFSET_OP  = phase_offset(CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE);
    localparam integer OFFSET_OS  = phase_offset(CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE);
    localparam integer OFFSET_OS2 = phase_offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
    localparam integer OFFSET_OS3 = phase_offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);

    function automatic bit level(input longint tick, input integer div, input integer offset);
        longint position;
        begin
            position = (tick - offset) % (div * STEPS);
            if (position < 0)
                position = position + div * STEPS;
            level = (position < div * STEPS / 2);
        end
    endfunction

    // STATE
    reg       op_level = 1'b0;
    reg       os_level = 1'b0;
    reg       os2_level = 1'b0;
    reg       os3_level = 1'b0;
    reg       locked = 1'b0;
    reg       running = 1'b0;
    longint   tick_base = 0;
    realtime  anchor_time = 0.0;
    realtime  last_edge = 0.0;
    realtime  period = 0.0;
    realtime  first_stable = 0.0;
    integer   stable_count = 0;

    wire halted = RST | (STDBY_ENABLE == "ENABLED" && STDBY);

    // REFERENCE TRACKING AND OUTPUT EDGES
    // Every CLKI_DIV reference edges the VCO restarts its fine ticks from the reference edge, so
    // the outputs stay phase-locked to CLKI and take the period measured over the last interval.
    initial begin : vco
        integer  index;
        realtime step;
        realtime now_time;
        forever begin
            @(posedge CLKI);
            now_time = $realtime;
            if (halted) begin
                running = 1'b0;
                locked = 1'b0;
                stable_count = 0;
                anchor_time = now_time;
            end else begin
                if (anchor_time > 0.0) begin
                    if (period > 0.0 && (now_time - anchor_time) < 1.01 * period
                                     && (now_time - anchor_time) > 0.99 * period) begin
                        if (stable_count == 0)
                            first_stable = now_time;
                        stable_count = stable_count + 1;
                    end else begin
                        stable_count = 0;
                        locked = 1'b0;
                    end
                    period = now_time - anchor_time;
                end
                anchor_time = now_time;
                if (stable_count >= 2)
                    running = 1'b1;
                if (stable_count >= 2 && now_time - first_stable >= `EHXPLLL_LOCK_NS)
                    locked = 1'b1;
                if (running) begin
                    step = period / TICKS;
                    for (index = 0; index < TICKS && !halted; index = index + 1) begin
                        if (index > 0)
                            #(anchor_time + index * step - $realtime);
                        op_level  = level(tick_base + index, CLKOP_DIV,  OFFSET_OP);
                        os_level  = level(tick_base + index, CLKOS_DIV,  OFFSET_OS);
                        os2_level = level(tick_base + index, CLKOS2_DIV, OFFSET_OS2);
                        os3_level = level(tick_base + index, CLKOS3_DIV, OFFSET_OS3);
                    end
                    tick_base = tick_base + TICKS;
                end
                // Skip the remaining reference edges of a divided input interval.
                for (index = 1; index < CLKI_DIV; index = index + 1)
                    @(posedge CLKI);
            end
        end
    end

    // LOSS OF REFERENCE
    always @(posedge CLKI) last_edge = $realtime;

    initial begin : watchdog
        forever begin
            #50.0;
            if (running && $realtime - last_edge > 4.0 * period) begin
                running = 1'b0;
                locked = 1'b0;
                stable_count = 0;
                anchor_time = 0.0;
            end
        end
    end

    // OUTPUTS
    wire active = running & ~halted;

    assign CLKOP    = active & op_level  & (CLKOP_ENABLE  == "ENABLED");
    assign CLKOS    = active & os_level  & (CLKOS_ENABLE  == "ENABLED");
    assign CLKOS2   = active & os2_level & (CLKOS2_ENABLE == "ENABLED");
    assign CLKOS3   = active & os3_level & (CLKOS3_ENABLE == "ENABLED");
    assign LOCK     = locked & ~halted;
    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKOP;

endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on ZERODLY */
