rtl/tdmap_pkg.sv
tests/unit/control_cells.sv
rtl/tdmap_sync.sv
rtl/tdmap_rst_sync.sv
rtl/tdmap_clock_gate.sv
rtl/tdmap_clock_mux.sv
rtl/tdmap_clocks.sv
rtl/tdmap_seq.sv
rtl/tdmap_cfg_bridge.sv
rtl/tdmap_regs.sv
tests/unit/control_tb.sv
