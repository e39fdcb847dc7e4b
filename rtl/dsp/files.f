rtl/dsp/stats_select.sv
rtl/dsp/cal_store.sv
rtl/dsp/interp_coeff_rom.sv
rtl/dsp/readout_dsp.sv
rtl/dsp/report_writer.sv
