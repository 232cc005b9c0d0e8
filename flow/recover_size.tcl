set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] recover_procs.tcl]
open_stage recover
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $build/recover_size

# Downsizing
# After the threshold swaps and the hold buffer recovery, data cells step down
# to the next smaller drive of their own function and flavour where setup at
# the slow corner keeps the guard band of the threshold swaps. A step changes
# the cell's own delay and the load on the cells that drive it, so both the
# setup and the hold slack through the cell and through its drivers are
# judged. Setup there must keep the guard band before and after the step:
# the nets of a resized cell are routed again, and a new route on a path
# under the guard took 4.7 ps off the worst path in a trial. Hold may not
# fall under its guard, or, where it started under it, not fall at all. A smaller buffer is not always slower: BUFx2 into a light
# load is faster than BUFx4, so hold is guarded too. The clock network, the
# synchronizer stages, the cells that the flow marked dont_touch and the
# cells on a port net, whose delays the port budgets count, keep their size.
# Scan shift is judged in the shift stage that follows.
set size_thresholds {150 80 40 25}
set setup_guard 25.0
set hold_guard 16.0

set clock_cells [clock_network_cells $block {core_clk cfg_clk scan_clk}]
set data_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[dict exists $clock_cells [$inst getName]]} continue
    if {[$master isSequential] && [string match *.u_sync.* [$inst getName]]} continue
    if {[$inst isDoNotTouch]} continue
    set on_port 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [llength [[$iterm getNet] getBTerms]]} {
            set on_port 1
        }
    }
    if {$on_port} continue
    lappend data_cells $inst
}

# drives of each function and flavour in the libraries, from the cell names
# (BUFx4f and BUFx4 are one function). As in the threshold swaps, a flop may
# take a size that the flow keeps from repair.
set drives [dict create]
foreach cell [get_lib_cells */*_ASAP7_75t_*] {
    set name [get_name $cell]
    if {![regexp {^([A-Za-z0-9]+?)x(\d+)f?_ASAP7_75t_(L|R|SL)$} $name -> stem drive flavour]} continue
    set barred 0
    foreach pattern [expr {[string match *DFF* $name] || [string match SDF* $name] ? {*x1p*_ASAP7* *xp*_ASAP7*} : $dont_use_cells}] {
        if {[string match $pattern $name]} { set barred 1 }
    }
    if {$barred} continue
    dict set drives $stem,$flavour $drive $name
}

proc smaller_twin {master} {
    global drives
    if {![regexp {^([A-Za-z0-9]+?)x(\d+)f?_ASAP7_75t_(L|R|SL)$} $master -> stem drive flavour]} {
        return ""
    }
    if {![dict exists $drives $stem,$flavour]} {
        return ""
    }
    # A twin may be no wider than the cell, so that it keeps its origin
    # without overlapping a neighbour (XOR2x1 is wider than XOR2x2).
    set width [[[ord::get_db] findMaster $master] getWidth]
    set twin ""
    set best 0
    dict for {other name} [dict get $drives $stem,$flavour] {
        if {$other < $drive && $other > $best && [[[ord::get_db] findMaster $name] getWidth] <= $width} {
            set best $other
            set twin $name
        }
    }
    return $twin
}

# worst setup and hold slack in ps at the outputs of a cell and of the cells
# that drive its inputs, clock pins left out
proc neighbourhood_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                    lappend pins [[$driver getInst] getName]/[[$driver getMTerm] getName]
                }
            }
        }
    }
    return $pins
}

proc neighbourhood_slack {pins} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins $pins] {
        set max [get_property $pin slack_max]
        set min [get_property $pin slack_min]
        if {$max ne "" && $max ne "INF" && $max < $setup} { set setup $max }
        if {$min ne "" && $min ne "INF" && $min < $hold} { set hold $min }
    }
    return [list $setup $hold]
}

# a step holds if neither slack falls under its guard, or, under it, at all
proc step_holds {entry} {
    global setup_guard hold_guard
    lassign $entry inst master twin pins setup hold
    lassign [neighbourhood_slack $pins] setup_now hold_now
    expr {$setup_now >= min($setup_guard, $setup) - 0.05 && $hold_now >= min($hold_guard, $hold) - 0.05}
}

# Each round steps every data cell with at least the round's setup slack one
# drive down, then takes back every other step on paths that fell under the
# guard band, until none is under it.
set resized [dict create]
foreach threshold $size_thresholds {
    set batch {}
    foreach inst $data_cells {
        set twin [smaller_twin [[$inst getMaster] getName]]
        if {$twin eq "" || [cell_setup_slack $inst] < $threshold} continue
        set pins [neighbourhood_pins $inst]
        set slack [neighbourhood_slack $pins]
        # An untimed cell, such as a buffer of the scan_en or test_mode trees
        # that case analysis holds constant in both modes, has no slack to
        # judge a step by, and sign-off checks its slew all the same.
        if {[lindex $slack 0] < $setup_guard || [lindex $slack 0] >= 1e9 || [cell_setup_slack $inst] >= 1e9} continue
        lappend batch [list $inst [[$inst getMaster] getName] $twin $pins {*}$slack]
    }
    foreach entry $batch {
        lassign $entry inst master twin
        replace_cell [$inst getName] $twin
    }
    set taken_back 0
    while {[llength $batch]} {
        set under {}
        set kept {}
        foreach entry $batch {
            if {![step_holds $entry]} {
                lappend under $entry
            } else {
                lappend kept $entry
            }
        }
        if {![llength $under]} break
        set back [lmap {first second} $under { set first }]
        set stay [lmap {first second} $under { if {$second eq ""} continue; set second }]
        foreach entry $back {
            lassign $entry inst master twin
            replace_cell [$inst getName] $master
        }
        incr taken_back [llength $back]
        set batch [concat $kept $stay]
    }
    foreach entry $batch {
        lassign $entry inst master twin
        if {![dict exists $resized [$inst getName]]} {
            dict set resized [$inst getName] $master
        }
    }
    puts [format "recover_size: round at %s ps, %d cells one drive down, %d taken back, worst setup slack %.1f ps" \
        $threshold [llength $batch] $taken_back [sta::worst_slack -corner slow -max]]
}

# A step that leaves a slew or load limit broken on the cell's own nets goes
# back to the cell's first size, until no limit is broken by one. The slew
# limit is sign-off's 320 ps as well as the libraries' own. The pass returns
# the cells that it took back.
proc take_back_over_limits {label} {
    upvar #0 resized resized block block
    set taken {}
    for {set pass 1} {$pass <= 4} {incr pass} {
        with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
        set back 0
        foreach line [split $limits \n] {
            set pin [lindex $line 0]
            if {![regexp {^(\S+)/([A-Za-z0-9]+)$} $pin -> name pin_name]} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set suspects [list $name]
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    lappend suspects [[$other getInst] getName]
                }
            }
            foreach suspect $suspects {
                if {[dict exists $resized $suspect]} {
                    replace_cell $suspect [dict get $resized $suspect]
                    dict unset resized $suspect
                    lappend taken $suspect
                    incr back
                }
            }
        }
        puts "recover_size: $label limit pass $pass, $back cells back to their first size"
        if {!$back} break
    }
    return $taken
}

# the signal nets on a list of cells, with their wires destroyed
proc unroute_nets_of {names} {
    upvar #0 block block
    set nets [dict create]
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            dict set nets [$net getName] $net
        }
    }
    set count 0
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

set_max_transition 320 [current_design]
take_back_over_limits placed

puts [format "recover_size: worst setup slack %.1f ps slow, %.1f ps fast; worst hold slack %.1f ps slow, %.1f ps fast" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max] \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]

# routing of the changed nets
# A smaller cell keeps its origin and orientation, so nothing moves, but its
# pins lie elsewhere: every net on a resized cell is routed again.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
global_route -start_incremental
set rerouted [unroute_nets_of [dict keys $resized]]
puts "recover_size: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/recover_size/drc.rpt -droute_end_iter 64
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts [format "recover_size: routed, worst setup slack %.1f ps slow, worst hold slack %.1f ps slow, %.1f ps fast" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]

# The routed wires differ from those that the pass above judged: on the first
# downsized database one inverter's output read 346 ps routed (sign-off read
# 339 ps) after passing the limit before the reroute. So the pass runs again
# on the routed nets, with the limit 10 ps under sign-off's for the spread
# between the two extractions, and the nets of the cells that it takes back
# are routed once more.
set_max_transition 310 [current_design]
for {set round 1} {$round <= 3} {incr round} {
    set taken [take_back_over_limits "routed round $round"]
    if {![llength $taken]} break
    global_route -start_incremental
    set count [unroute_nets_of $taken]
    global_route -end_incremental
    detailed_route -output_drc $build/recover_size/drc_limits$round.rpt -droute_end_iter 64
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    puts "recover_size: routed round $round, $count nets of [llength $taken] cells routed again"
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
set over [llength [regexp -all -inline -line {^\S+/\S+\s} $limits]]
puts "recover_size: $over pins over a slew or load limit (slew 310 ps) after the reroute"
set_max_transition 320 [current_design]

set list [open $build/recover_size/resized.txt w]
set classes [dict create]
dict for {name master} $resized {
    set now [[[$block findInst $name] getMaster] getName]
    puts $list "$name $master $now"
    dict incr classes "[regsub {_ASAP7_75t_.*} $master {}]>[regsub {_ASAP7_75t_.*} $now {}]"
}
close $list
puts "recover_size: [dict size $resized] cells smaller, [llength $data_cells] data cells considered"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    puts "recover_size: $class $count"
}

# repair of ends that miss hold, as after the hold buffer recovery: none is
# expected, since the steps only slow the cells down
if {[sta::worst_slack -corner slow -min] < 0 || [sta::worst_slack -corner fast -min] < 0} {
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
    detailed_route -output_drc $build/recover_size/drc_repair.rpt -droute_end_iter 64
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
detailed_route -check_only -output_drc $build/recover_size/drc_check.rpt

report_stage recover_size
write_route_checks recover_size
save_stage recover_size
