rtl/core/core_pkg.sv
rtl/core/core_mem_half.sv
rtl/core/core_state_mem.sv
rtl/core/core_update_lane.sv
rtl/core/core_readout_reader.sv
rtl/core/core_out_seq.sv
rtl/core/core_engine.sv
