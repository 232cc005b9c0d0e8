set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_stage final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics: sign-off's own extraction of each corner where given
if {[info exists ::env(ECO_SPEF_DIR)]} {
    foreach corner $timing_corners {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
} else {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
report_stage eco_start

# repair
# Cells that stand keep their places, so that only new and resized cells move
# in legalization and the router has little to redo.
remove_fillers
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend standing $inst
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst $standing {
    if {[$inst isDbObject] == 0} continue
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
    if {[$inst isDbObject] == 0} continue
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# route, fill, check
detailed_route -output_drc $build/eco/drc.rpt -droute_end_iter 64
filler_placement $fill_cells
global_connect
check_placement -verbose
check_wiring

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco
save_stage eco
