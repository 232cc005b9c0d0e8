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
        lappend standing [list [$inst getName] [[$inst getMaster] getName]]
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Cells are found again by name, since repair may have removed some. A cell
# that repair resized is left free to move.
set locked {}
foreach entry $standing {
    lassign $entry name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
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
