# Delays along the clock trunk's lines: the clock path from the core_clk pin to
# each regional gate and to the ungated root, pin by pin, with wire and cell
# delays at the slow corner. TRUNK_STAGE names the stage; routed stages are
# extracted, earlier ones estimated.
set timing_corners {slow fast}
source flow/setup.tcl
set stage $::env(TRUNK_STAGE)
open_stage $stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$stage in {route final eco}} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
foreach target {u_clocks.u_cg_input.u_cell/ENA u_clocks.u_cg_bank0.u_cell/ENA u_clocks.u_cg_bank1.u_cell/ENA
    u_clocks.u_cg_output.u_cell/ENA} {
    puts "line to $target"
    report_checks -to $target -path_delay max -corner slow -format full_clock_expanded \
        -fields {input_pin slew cap} -digits 1
}
# places of the trunk's cells
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match trunk_* $name] && ![string match u_clocks.u_cg_* $name] && $name ne "ungated_root"} continue
    lassign [$inst getLocation] x y
    puts [format "trunk cell %s %s at %.1f %.1f" $name [[$inst getMaster] getName] [expr {$x / $um}] [expr {$y / $um}]]
}
