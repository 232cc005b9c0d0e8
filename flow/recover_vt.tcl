set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] recover_procs.tcl]
open_stage trim
set ::clock_tree_built 1
# The constraints take their port references from the clock arrivals at
# read time, so the wires are extracted first.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
report_stage recover_start

# cells that stay
set clock_cells [clock_network_cells $block {core_clk cfg_clk scan_clk}]
set data_cells {}
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[dict exists $clock_cells [$inst getName]]} continue
    if {[$master isSequential]} {
        # synchronizer stages keep their fast flops for the resolution time
        if {[string match *.u_sync.* [$inst getName]]} continue
        incr flops
    }
    lappend data_cells $inst
}
puts "recover: [dict size $clock_cells] clock network cells stay, [llength $data_cells] data cells, $flops of them flops"

proc slower_twin {master} {
    global dont_use_cells
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
        return ""
    }
    set twin $stem[dict get {SL L L R} $flavour]

    # The flow keeps flops off the slower flavours to hold timing during
    # repair. Here a flop takes one only where its paths keep the guard.
    if {[string match *DFF* $twin] || [string match SDF* $twin]} {
        return [expr {[get_lib_cells -quiet */$twin] eq "" ? "" : $twin}]
    }
    foreach pattern $dont_use_cells {
        if {[string match $pattern $twin]} {
            return ""
        }
    }
    if {[get_lib_cells -quiet */$twin] eq ""} {
        return ""
    }
    return $twin
}

# Vt recovery
# Each round swaps every data cell with at least the round's setup slack to
# its next slower flavour, then takes back the swaps on paths that fell under
# the guard band, until none is under it. Cells under the guard in the
# release database are never swapped, so its worst paths keep their cells.
set vt_thresholds {300 200 120 80 50 25}
set setup_guard 25.0
set swaps [dict create]
foreach threshold $vt_thresholds {
    set batch {}
    foreach inst $data_cells {
        set twin [slower_twin [[$inst getMaster] getName]]
        if {$twin eq "" || [cell_setup_slack $inst] < $threshold} continue
        lappend batch [list $inst [[$inst getMaster] getName] $twin]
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
            if {[cell_setup_slack [lindex $entry 0]] < $setup_guard} {
                lappend under $entry
            } else {
                lappend kept $entry
            }
        }
        if {![llength $under]} break

        # every other swap under the guard goes back, so that a path keeps
        # about half of its swaps for the next check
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
        if {![dict exists $swaps [$inst getName]]} {
            dict set swaps [$inst getName] $master
        }
    }
    puts [format "recover: Vt round at %s ps, %d cells swapped, %d taken back, worst setup slack %.1f ps" \
        $threshold [llength $batch] $taken_back [sta::worst_slack -corner slow -max]]
}

# Swaps that leave a slew or load limit broken are taken back.
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
set limit_back 0
foreach line [split $limits \n] {
    set pin [lindex $line 0]
    if {![regexp {^(\S+)/[A-Z]+\d*$} $pin -> name] || ![dict exists $swaps $name]} continue
    replace_cell $name [dict get $swaps $name]
    dict unset swaps $name
    incr limit_back
}
puts "recover: [dict size $swaps] data cells on slower flavours, $limit_back taken back for slew or load"
set flavours [dict create]
foreach inst $data_cells {
    dict incr flavours [regsub {.*_ASAP7_75t_} [[$inst getMaster] getName] {}]
}
puts "recover: data cells by flavour $flavours"

report_stage recover_vt
save_stage recover_vt
