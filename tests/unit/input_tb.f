rtl/tdmap_pkg.sv
tb/macros/fakeram7_256x32.v
rtl/tdmap_sram_mask.sv
rtl/tdmap_input.sv
rtl/tdmap_select.sv
rtl/tdmap_weight.sv
tests/unit/input_tb.sv
