# usage: gatesyn tools/synth.tcl OUT_DIR SDC FILE...
# PLATFORM_DIR, SYNTH_THREADS and SYNTH_TOP come from tools.mk.
lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# libraries at the slow corner, LVT first so that it gives the time unit,
# the flops and the clock cells; the macros' Liberty comes last
set vt_libraries {}
foreach vt {LVT RVT SLVT} {
    lappend vt_libraries \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty {*}$vt_libraries
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# cells kept out of mapping
# Flops without a scan twin (DFFHQx4, DFFLQx4) are barred so that every
# register can later become an SDFH, and flops other than LVT would slow the
# clock-to-output. The RTL has no asynchronous set or reset.
# Scan flops are only instantiated, and ICGx1 in RVT is the one gate that
# clock gating may infer.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* SDF*
    ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
    DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# registers keep their names and count, and no register holds a complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) {*}$rtl_files
link_design

# the clock muxes and regional gates stay as instantiated
set_dont_touch [get_cells {u_clocks.u_mux_*.u_cell u_clocks.u_cg_*.u_cell}]

# The reset synchronizers stay as instantiated, two plain flops each with no
# bypass, so that their stages keep their names for the scan step and the
# crossing check.
set_dont_touch [get_cells {u_core_rst u_cfg_rst}]
read_sdc -read_dir /opt/signoff $sdc

# clock gates on register enables
# Their test enable is tied low here; the scan step joins it to scan_en.
# SYNTH_CLOCK_GATING=0 builds the design with plain enables. The equivalence
# check needs that netlist as a step between the RTL and the gated one, since
# a direct proof of the gated netlist does not decide.
if {[info exists ::env(SYNTH_CLOCK_GATING)] && !$::env(SYNTH_CLOCK_GATING)} {
    set_clock_gating -off
} else {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 32
}

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$::env(SYNTH_TOP).v
