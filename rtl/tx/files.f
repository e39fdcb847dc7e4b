rtl/tx/tx_link.sv
