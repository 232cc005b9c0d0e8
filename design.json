{
  "top": "tdmap",
  "files": [
    "rtl/tdmap_pkg.sv",
    "rtl/tdmap_sync.sv",
    "rtl/tdmap_rst_sync.sv",
    "rtl/tdmap_clock_gate.sv",
    "rtl/tdmap_clock_mux.sv",
    "rtl/tdmap_clocks.sv",
    "rtl/tdmap_sram_mask.sv",
    "rtl/tdmap_sram_bank.sv",
    "rtl/tdmap_input.sv",
    "rtl/tdmap_select.sv",
    "rtl/tdmap_weight.sv",
    "rtl/tdmap_addrgen.sv",
    "rtl/tdmap_bank.sv",
    "rtl/tdmap_deparse.sv",
    "rtl/tdmap_output.sv",
    "rtl/tdmap_seq.sv",
    "rtl/tdmap_cfg_bridge.sv",
    "rtl/tdmap_regs.sv",
    "rtl/tdmap.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.694, "target_ns": 0.694},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tdmap_tb",
    "files": ["tb/tdmap_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=stalls +seed=1", "+test=stalls +seed=2",
                 "+test=rusizes", "+test=cfgchange", "+test=framing", "+test=resets",
                 "+test=decstall", "+test=regs", "+test=protocol", "+test=poweron +seed=1",
                 "+test=poweron +seed=2"]
  },
  "spec": "doc/spec.rst",
  "model": "model/tdmap_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/tdmap_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_symbol", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
