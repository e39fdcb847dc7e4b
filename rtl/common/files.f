rtl/common/link_pkg.sv
rtl/common/gray_pkg.sv
rtl/common/sync_bits.sv
rtl/common/reset_sync.sv
rtl/common/flush_master.sv
rtl/common/flush_slave.sv
rtl/common/ebr_512x36.sv
rtl/common/mult18.sv
