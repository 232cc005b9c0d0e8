set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_stage grt
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# detailed route
detailed_route -output_drc $build/route/drc.rpt -droute_end_iter 64
detailed_route -check_only -output_drc $build/route/drc_check.rpt

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage route

# figures that the flow's own check judges
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr unpowered }
    }
}
set misplaced_macros 0
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        incr misplaced_macros
    }
}
with_output_to_variable setup_check { check_setup -verbose }
set figures [open $build/route/checks.txt w]
puts $figures "unrouted_nets $unrouted"
puts $figures "unconnected_supply_pins $unpowered"
puts $figures "misplaced_macros $misplaced_macros"
puts $figures "wiring_faults [check_wiring]"
foreach corner $timing_corners {
    puts $figures "setup_slack_$corner [format %.1f [sta::worst_slack -corner $corner -max]]"
    puts $figures "hold_slack_$corner [format %.1f [sta::worst_slack -corner $corner -min]]"
}
close $figures
set out [open $build/route/check_setup.txt w]
puts $out $setup_check
close $out

save_stage route
