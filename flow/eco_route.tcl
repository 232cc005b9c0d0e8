set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_stage ${::eco}_edit
set ::clock_tree_built 1
set block [ord::get_db_block]
source $build/${::eco}_edit/changes.tcl
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# the new cells, and the standing ones that keep their places
set new_names [lmap register $eco_registers {string map {[ \\[ ] \\]} [lindex $register 0]}]
set new_cells {}
set standing {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${::eco}_* $name] || $name in $new_names} {
        lappend new_cells $inst
    } else {
        lappend standing $inst
    }
}

# routes of the touched nets
set touched {}
set file [open $build/${::eco}_edit/touched_nets.txt]
while {[gets $file name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "${::eco}_route: touched net $name is not in the layout"
    }
    lappend touched $net
}
close $file
global_route -start_incremental
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $build/${::eco}_route/drc_1.rpt -droute_end_iter 64
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage ${::eco}_route_1

# repair
# Every standing cell, and every net that the change did not touch, is
# dont_touch, so that repair changes only the new logic and the nets that it
# joined. The hold margin of the flow (hold_margin) is above the 3.2 ps by
# which the flow's extraction reads fast-corner hold better than sign-off's
# (runs/hold-spread.rst).
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $new_cells {
    unset_dont_touch [get_cells [$inst getName]]
}
foreach net $touched {
    if {[$net getSigType] eq "SIGNAL"} {
        unset_dont_touch [get_nets [$net getName]]
    }
}
if {[info exists ::env(LAYOUT_ECO_SETTINGS)]} {
    source $::env(LAYOUT_ECO_SETTINGS)
}
foreach inst $standing {
    set status($inst) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
for {set round 2} {$round <= 3} {incr round} {
    set setup_slow [sta::worst_slack -corner slow -max]
    set hold_slow [sta::worst_slack -corner slow -min]
    set hold_fast [sta::worst_slack -corner fast -min]
    if {$setup_slow >= $setup_margin && $hold_slow >= $hold_margin && $hold_fast >= $hold_margin} break
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/${::eco}_route/drc_$round.rpt -droute_end_iter 64
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    report_stage ${::eco}_route_$round
}
foreach inst $standing {
    $inst setPlacementStatus $status($inst)
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
detailed_route -check_only -output_drc $build/${::eco}_route/drc_check.rpt
report_stage ${::eco}_route
save_stage ${::eco}_route
