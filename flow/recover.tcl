set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] recover_procs.tcl]
open_stage recover_vt
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $build/recover

# hold buffer recovery
# A hold buffer goes where hold after it, less its own delay, keeps the
# margin at both corners in both modes. The shift slack comes from the table
# of the shift session and loses the delay of each buffer taken out ahead of
# it. A round takes out no two buffers of one chain.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
global_route -start_incremental
set hold_recovery_margin 16.0
set cone_depth 12
set shift_slack [dict create]
set shift_delay [dict create]
set table [open $build/recover/shift_hold.txt]
foreach line [split [string trim [read $table]] \n] {
    lassign $line name slow fast delay_slow delay_fast
    dict set shift_slack $name [list $slow $fast]
    dict set shift_delay $name [list $delay_slow $delay_fast]
}
close $table

set touched_loads {}
set refused [dict create]
set removed 0
set untimed 0
for {set round 1} {$round <= 8} {incr round} {
    set buffers [hold_buffers $block]
    set below [dict create]
    foreach inst $buffers {
        dict set below [$inst getName] [hold_buffers_below $inst $cone_depth]
    }

    set candidates {}
    set untimed 0
    foreach inst $buffers {
        set name [$inst getName]
        if {![dict exists $shift_slack $name]} {
            error "recover: $name has no shift hold slack"
        }
        if {[dict exists $refused $name]} continue

        # buffers at a port stay, since their nets cannot be joined
        if {[llength [[[$inst findITerm A] getNet] getBTerms]] || [llength [[[$inst findITerm Y] getNet] getBTerms]]} {
            continue
        }

        # the larger of the delays that either mode times
        set delays {}
        foreach corner {slow fast} shift [dict get $shift_delay $name] {
            set func [buffer_delay $name $corner]
            set known [lmap delay [list $func $shift] { if {$delay in {"" -}} continue; set delay }]
            lappend delays [expr {[llength $known] ? [tcl::mathfunc::max {*}$known] : ""}]
        }
        lassign $delays delay_slow delay_fast
        if {$delay_slow eq "" || $delay_fast eq ""} {
            incr untimed
            continue
        }
        lassign [dict get $shift_slack $name] shift_slow shift_fast
        set left [tcl::mathfunc::min \
            [expr {[hold_slack $name/Y slow] - $delay_slow}] [expr {[hold_slack $name/Y fast] - $delay_fast}] \
            [expr {$shift_slow - $delay_slow}] [expr {$shift_fast - $delay_fast}]]
        if {$left >= $hold_recovery_margin} {
            lappend candidates [list $name $left $delay_slow $delay_fast]
        }
    }

    # A buffer goes only if no buffer of the round lies in its fanout cone or
    # has it in its own, so that no path loses two in one round. Chains and
    # buffers with logic between them are alike.
    set blocked [dict create]
    set picked {}
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set name [lindex $candidate 0]
        if {[dict exists $blocked $name]} continue
        if {[llength [lmap other [dict get $below $name] { if {![dict exists $blocked $other]} continue; set other }]]} continue
        lappend picked $candidate
        dict set blocked $name 1
        foreach other [dict get $below $name] {
            dict set blocked $other 1
        }
    }
    if {![llength $picked]} break

    # The shift slack of a buffer whose worst path may run through one taken
    # out, above or below it, loses that buffer's delay.
    set above [dict create]
    dict for {name others} $below {
        foreach other $others {
            dict lappend above $other $name
        }
    }
    foreach candidate $picked {
        lassign $candidate name left delay_slow delay_fast
        set related [dict get $below $name]
        if {[dict exists $above $name]} {
            lappend related {*}[dict get $above $name]
        }
        foreach other [lsort -unique $related] {
            lassign [dict get $shift_slack $other] shift_slow shift_fast
            dict set shift_slack $other [list [expr {$shift_slow - $delay_slow}] [expr {$shift_fast - $delay_fast}]]
        }
        foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend touched_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    set names [lmap candidate $picked { lindex $candidate 0 }]
    remove_buffers [get_cells $names]

    # buffers that the removal refuses stay for good
    set gone 0
    foreach name $names {
        if {[$block findInst $name] eq "NULL"} {
            incr gone
        } else {
            dict set refused $name 1
        }
    }
    incr removed $gone
    puts [format "recover: hold round %d, %d of %d hold buffers taken out, worst hold slack %.1f ps slow, %.1f ps fast" \
        $round $gone [llength $buffers] [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
}
puts "recover: $removed hold buffers taken out, [llength [hold_buffers $block]] stay, [dict size $refused] of them refused by the removal and $untimed untimed"

# routing of the changed nets
# Swaps keep the pin shapes, so only the nets that lost a hold buffer are
# routed again, and no cell moves.
set rerouted 0
set nets [dict create]
foreach load $touched_loads {
    lassign $load name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin] getNet]
    dict set nets [$net getName] $net
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "recover: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/recover/drc.rpt -droute_end_iter 64
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts [format "recover: routed, worst hold slack %.1f ps slow, %.1f ps fast" \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]

# repair of ends that miss hold
# The margin of the recovery covers the estimate's error on the joined nets,
# so this repair is expected to find no miss. A repair to the full margin
# would pad every end near it, the ones the recovery left alone too.
set worst_slow [sta::worst_slack -corner slow -min]
set worst_fast [sta::worst_slack -corner fast -min]
if {$worst_slow < 0 || $worst_fast < 0} {
    set standing [lmap inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set inst
    }]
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
    detailed_route -output_drc $build/recover/drc_repair.rpt -droute_end_iter 64
}
detailed_route -check_only -output_drc $build/recover/drc_check.rpt
puts "recover: [llength [hold_buffers $block]] hold buffers"

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage recover
write_route_checks recover
save_stage recover
