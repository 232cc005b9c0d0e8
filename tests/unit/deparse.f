rtl/tdmap_pkg.sv
rtl/tdmap_deparse.sv
rtl/tdmap_output.sv
tests/unit/deparse_tb.sv
