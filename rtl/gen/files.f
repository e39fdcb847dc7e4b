rtl/gen/chbuf_defaults_pkg.sv
