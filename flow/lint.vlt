`verilator_config

// PRIMITIVE MODELS
// The vendor cell models keep the port names and the unused inputs of the
// Yosys ECP5 black boxes.
lint_off -file "*/sim/models/*"
lint_off -file "sim/models/*"

// PLL
// The PLL's internal lock, reference and feedback outputs are not used.
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/clock_reset.sv" -match "*INTLOCK*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/clock_reset.sv" -match "*REFCLK*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/clock_reset.sv" -match "*CLKINTFB*"

// UNIT OUTPUTS WITHOUT A CONSUMER
// The synchronized rx and tx resets serve the unit testbenches, and P, E1, E2,
// ro_valid, cnt_sent and deadline_miss have no register in the interface map.
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/chbuf_top.sv" -match "*: 'rst_rx'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/chbuf_top.sv" -match "*: 'rst_tx'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/chbuf_top.sv" -match "*: 'sel_p'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/chbuf_top.sv" -match "*: 'sel_e1'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/chbuf_top.sv" -match "*: 'sel_e2'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/chbuf_top.sv" -match "*: 'ro_valid'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/chbuf_top.sv" -match "*: 'cnt_sent'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/chbuf_top.sv" -match "*: 'deadline_miss'"

// STATISTICS WORD
// stats_select pads its read word to 36 bits, and bits 35:32 are always zero.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/chbuf_top.sv" -match "*'st_rd_lane'[71:68,35:32]*"

// OUTPUT BUFFER OVERRUN
// ob_overrun is a sticky diagnostic with no register in the interface map yet.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/chbuf_top.sv" -match "*'ob_overrun'*"
