set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_stage recover_size
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints constraints/tdmap_shift.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Hold in scan shift
# The recovery keeps the shift margin from the table of the start, so this
# repair should find nothing to do. Where it finds a miss, the new buffers
# go in with the placement of every other cell held.
set worst_slow [sta::worst_slack -corner slow -min]
set worst_fast [sta::worst_slack -corner fast -min]
puts [format "recover_shift: worst shift hold slack %.1f ps slow, %.1f ps fast" $worst_slow $worst_fast]
if {$worst_slow < 0 || $worst_fast < 0} {
    set standing [lmap inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set inst
    }]
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
    global_route -start_incremental
    repair_timing -hold -hold_margin 0
    foreach inst $standing {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $standing {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $build/recover_shift/drc.rpt -droute_end_iter 64
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
report_stage recover_shift
save_stage recover_shift
