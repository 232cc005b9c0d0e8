rtl/tdmap_pkg.sv
rtl/tdmap_addrgen.sv
rtl/tdmap_sram_bank.sv
rtl/tdmap_bank.sv
tb/macros/fakeram_256x128.v
tests/unit/bank_tb.sv
