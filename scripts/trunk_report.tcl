set timing_corners {slow fast}
source flow/setup.tcl
set stage $::env(TRUNK_STAGE)
set parasitics [expr {[info exists ::env(TRUNK_PARASITICS)] ? $::env(TRUNK_PARASITICS) : "placement"}]
set out_file [expr {[info exists ::env(TRUNK_OUT)] ? $::env(TRUNK_OUT) : "$build/$stage/trunk.rpt"}]
open_stage $stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# parasitics: estimated, extracted, or sign-off's SPEF of each corner
switch -glob -- $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extract { extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules }
    spef:* {
        set spef_dir [string range $parasitics 5 end]
        foreach corner $timing_corners {
            read_spef -corner $corner $spef_dir/$corner.spef
        }
    }
    default { error "trunk: unknown parasitics $parasitics" }
}

# targets
set gate_earliest 100.0
set gate_latest 150.0
set insertion_limit 380.0
set skew_limit 60.0
set regions {input bank0 bank1 output ungated}
set region_of_clock {core_clk ungated core_clk_input input core_clk_bank0 bank0 core_clk_bank1 bank1 core_clk_output output}

# late rising arrival of a clock at a pin: {clock time}, or empty
proc rise_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return [list $clock $late]
        }
    }
    return {}
}

# leaves: register clock pins and SRAM clock pins on core_clk
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} continue
    lappend leaves $pin
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend leaves [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
    }
}

set lines {}
set misses {}
proc note {text} {
    global lines
    lappend lines $text
    puts $text
}

note "Clock trunk of $stage, parasitics $parasitics. Times are late rising arrivals"
note "in ps from the core_clk pin, with the 5% derate; skew is the spread of them."
note ""
foreach corner $timing_corners {
    # gate outputs
    foreach region {input bank0 bank1 output} {
        set arrival [rise_arrival [get_pins u_clocks.u_cg_$region.u_cell/GCLK] $corner]
        if {![llength $arrival]} {
            lappend misses "$corner: no arrival at gate $region"
            dict set gate $corner $region ""
            continue
        }
        dict set gate $corner $region [lindex $arrival 1]
    }

    # leaves by region
    set arrivals {}
    foreach pin $leaves {
        set arrival [rise_arrival $pin $corner]
        if {![llength $arrival]} continue
        lassign $arrival clock time
        if {![dict exists $region_of_clock $clock]} continue
        dict lappend arrivals [dict get $region_of_clock $clock] $time
    }

    note "corner $corner"
    note [format "  %-8s %8s %8s %8s %8s %7s" region gate earliest latest mean leaves]
    set all {}
    foreach region $regions {
        if {![dict exists $arrivals $region]} {
            lappend misses "$corner: no leaves in region $region"
            continue
        }
        set times [dict get $arrivals $region]
        lappend all {*}$times
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set gate_time [expr {$region eq "ungated" ? "-" : [dict get $gate $corner $region]}]
        set gate_text [expr {$gate_time in {- ""} ? "-" : [format %.1f $gate_time]}]
        note [format "  %-8s %8s %8.1f %8.1f %8.1f %7d" $region $gate_text $earliest $latest $mean [llength $times]]
        if {$corner eq "slow" && $gate_time ni {- ""} && ($gate_time < $gate_earliest || $gate_time > $gate_latest)} {
            lappend misses [format "%s: gate %s at %.1f ps, outside %.0f to %.0f" $corner $region $gate_time $gate_earliest $gate_latest]
        }
    }
    if {![llength $all]} continue
    set insertion [tcl::mathfunc::max {*}$all]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
    note [format "  insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f) over %d leaves" \
        $insertion $insertion_limit $skew $skew_limit [llength $all]]
    if {$corner eq "slow" && $insertion > $insertion_limit} {
        lappend misses [format "%s: insertion %.1f ps over %.0f" $corner $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend misses [format "%s: skew %.1f ps over %.0f" $corner $skew $skew_limit]
    }
    note ""
}

# gate window: the enable register's time to reach its gate before the clock
note "gate enables (clock gating checks, slow setup and fast hold)"
foreach region {input bank0 bank1 output} {
    set enable [get_pins u_clocks.u_cg_$region.u_cell/ENA]
    set paths [find_timing_paths -to $enable -path_delay max -corner slow]
    set hold_paths [find_timing_paths -to $enable -path_delay min -corner fast]
    if {![llength $paths] || ![llength $hold_paths]} {
        lappend misses "no gating check at $region"
        continue
    }
    set setup [get_property [lindex $paths 0] slack]
    set hold [get_property [lindex $hold_paths 0] slack]
    note [format "  %-8s setup slack %7.1f ps, hold slack %7.1f ps" $region $setup $hold]
    if {$setup < 0 || $hold < 0} {
        lappend misses [format "enable of %s: setup %.1f ps, hold %.1f ps" $region $setup $hold]
    }
}
note ""

if {[llength $misses]} {
    note "TRUNK FAIL"
    foreach miss $misses { note "  $miss" }
} else {
    note "TRUNK PASS"
}
set out [open $out_file w]
puts $out [join $lines \n]
close $out
exit [expr {[llength $misses] ? 1 : 0}]
