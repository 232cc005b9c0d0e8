rtl/tdmap_pkg.sv
rtl/tdmap_seq.sv
tests/unit/control_seq_tb.sv
