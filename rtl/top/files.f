rtl/top/clock_reset.sv
rtl/top/chbuf_top.sv
