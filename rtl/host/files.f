rtl/host/host_regs_pkg.sv
rtl/host/host_handshake.sv
rtl/host/host_snapshot.sv
rtl/host/host_spi.sv
rtl/host/host_port.sv
