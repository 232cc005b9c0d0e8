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

# late rising arrivals at a pin, by clock
proc rise_arrivals {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set arrivals {}
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
            dict set arrivals $clock $late
        }
    }
    return $arrivals
}

# The clock that a net should carry, from the block pin that it leads back to
# through buffers, inverters, clock gates and the functional input of the scan
# muxes. Behind a regional gate that is the gate's own clock (core_clk_bank0).
# Where the trace stops short of a pin it gives the reason.
proc traced_clock {net} {
    set suffix ""
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]$suffix
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            return "undriven net [$net getName]"
        }
        set name [$driver getName]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            if {[regexp {^u_clocks\.u_cg_(\w+)\.u_cell$} $name -> region]} {
                set suffix _$region
            }
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match u_clocks.u_mux_*.u_cell $name]} {
            set net [[$driver findITerm A1] getNet]
        } else {
            set inputs [lmap iterm [$driver getITerms] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }]
            if {[llength $inputs] != 1} {
                return "cell $name"
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    return "an unconnected pin"
}

# leaves: register clock pins, SRAM clock pins among them
# The SRAM clock pins are listed by all_registers as well, and the dict
# keeps each pin once.
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} continue
    dict set leaves [get_full_name $pin] $pin
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [get_pins [$inst getName]/clk]
        dict set leaves [get_full_name $pin] $pin
    }
}

set lines {}
set misses {}
proc note {text} {
    global lines
    lappend lines $text
    puts $text
}

# at most ten faults of a kind in the misses, then their count
proc add_misses {faults} {
    global misses
    lappend misses {*}[lrange $faults 0 9]
    if {[llength $faults] > 10} {
        lappend misses "and [expr {[llength $faults] - 10}] more like these"
    }
}

# core_clk leaves by the clock net that they lead back to
# A leaf that leads back to neither core_clk nor cfg_clk has lost its clock
# and is a miss, because the arrivals below would otherwise pass over it.
set leaf_clock {}
set net_clock {}
set expected {}
set sram_leaves 0
set cfg_leaves 0
set lost {}
dict for {name pin} $leaves {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {![dict exists $net_clock $net]} {
        dict set net_clock $net [traced_clock $net]
    }
    set clock [dict get $net_clock $net]
    if {$clock eq "cfg_clk"} {
        incr cfg_leaves
    } elseif {[dict exists $region_of_clock $clock]} {
        dict set leaf_clock $pin $clock
        dict incr expected [dict get $region_of_clock $clock]
        if {[[[$iterm getInst] getMaster] isBlock]} { incr sram_leaves }
    } else {
        lappend lost "leaf $name: the trace of its clock ends at $clock"
    }
}
add_misses $lost
set expected_total [expr {[dict size $leaf_clock] + [llength $lost]}]

note "Clock trunk of $stage, parasitics $parasitics. Times are late rising arrivals"
note "in ps from the core_clk pin, with the 5% derate; skew is the spread of them."
note "Leaves are the register and SRAM clock pins whose nets lead back to the"
note [format "core_clk pin (%d, %d of them SRAM), and any that lead to no clock pin (%d)." \
    [dict size $leaf_clock] $sram_leaves [llength $lost]]
note "The $cfg_leaves register clock pins that lead back to cfg_clk are not counted."
note ""
foreach corner $timing_corners {
    # gate outputs
    foreach region {input bank0 bank1 output} {
        set arrival [rise_arrivals [get_pins u_clocks.u_cg_$region.u_cell/GCLK] $corner]
        if {![dict exists $arrival core_clk_$region]} {
            lappend misses "$corner: no arrival at gate $region"
            dict set gate $corner $region ""
            continue
        }
        dict set gate $corner $region [dict get $arrival core_clk_$region]
    }

    # leaves by region
    set arrivals {}
    set faults {}
    dict for {pin clock} $leaf_clock {
        set arrival [rise_arrivals $pin $corner]
        if {![dict size $arrival]} {
            lappend faults "$corner: leaf [get_full_name $pin] has no rising arrival of $clock"
            continue
        }
        if {[dict keys $arrival] ne [list $clock]} {
            lappend faults "$corner: leaf [get_full_name $pin] has rising arrivals of [dict keys $arrival], traced to $clock"
            continue
        }
        dict lappend arrivals [dict get $region_of_clock $clock] [dict get $arrival $clock]
    }
    add_misses $faults

    note "corner $corner"
    note [format "  %-8s %8s %8s %8s %8s %7s %8s" region gate earliest latest mean leaves expected]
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
        set region_expected [expr {[dict exists $expected $region] ? [dict get $expected $region] : 0}]
        note [format "  %-8s %8s %8.1f %8.1f %8.1f %7d %8d" $region $gate_text $earliest $latest $mean \
            [llength $times] $region_expected]
        if {$corner eq "slow" && $gate_time ni {- ""} && ($gate_time < $gate_earliest || $gate_time > $gate_latest)} {
            lappend misses [format "%s: gate %s at %.1f ps, outside %.0f to %.0f" $corner $region $gate_time $gate_earliest $gate_latest]
        }
    }
    if {![llength $all]} continue
    set insertion [tcl::mathfunc::max {*}$all]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
    note [format "  insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f) over %d leaves of %d expected" \
        $insertion $insertion_limit $skew $skew_limit [llength $all] $expected_total]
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
