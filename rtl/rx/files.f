rtl/rx/rx_link.sv
