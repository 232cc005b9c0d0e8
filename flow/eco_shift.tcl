set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_stage ${::eco}_route
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints constraints/tdmap_shift.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Hold in scan shift
# The new registers enter their chains beside a neighbour, and the routed
# changes move arrivals on the joined leaf nets, so every shift end under the
# flow's hold margin gets one BUFx2 hold buffer in front of its pin, beside
# the end's cell, as in the recovery's shift stage. Only the new buffers are
# legalized and their nets routed, and this repeats until no end is under the
# margin.
set shift_hold_buffer BUFx2_ASAP7_75t_R
set units [$block getDbUnitsPerMicron]
set added 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
for {set round 1} {$round <= 3} {incr round} {
    set worst_slow [sta::worst_slack -corner slow -min]
    set worst_fast [sta::worst_slack -corner fast -min]
    puts [format "${::eco}_shift: round %d, worst shift hold slack %.1f ps slow, %.1f ps fast" $round $worst_slow $worst_fast]
    set ends [dict create]
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $hold_margin] {
            set pin [get_property $path endpoint]
            dict set ends [get_full_name $pin] $pin
        }
    }
    if {![dict size $ends]} break
    set standing [lmap inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set inst
    }]
    global_route -start_incremental
    set new_nets {}
    dict for {name pin} $ends {
        if {![regexp {^(.+)/([A-Za-z0-9]+)$} $name -> cell_name pin_name]} {
            error "${::eco}_shift: shift hold end $name is not a cell pin"
        }
        set box [[$block findInst $cell_name] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set iterm [[$block findInst $cell_name] findITerm $pin_name]
        set old_net [$iterm getNet]
        insert_buffer -buffer_cell $shift_hold_buffer -load_pins [list $pin] -location [list $x $y] \
            -buffer_name hold -net_name hold_net
        lappend new_nets $old_net [$iterm getNet]
        incr added
        puts "${::eco}_shift: hold buffer before $name"
    }
    foreach inst $standing {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $standing {
        $inst setPlacementStatus PLACED
    }
    foreach net $new_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/${::eco}_shift/drc_$round.rpt -droute_end_iter 64
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
if {[sta::worst_slack -corner slow -min] < $hold_margin || [sta::worst_slack -corner fast -min] < $hold_margin} {
    error "${::eco}_shift: shift hold still under the margin of $hold_margin ps after three rounds"
}
puts "${::eco}_shift: $added hold buffers added"
report_stage ${::eco}_shift
save_stage ${::eco}_shift
