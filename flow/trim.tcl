set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $build/trim

# Trim of the tree delays on the routed wires
# The clock tree stage pads each early tree with delay buffers until its
# latest leaf meets the latest of all, on estimated wires. Extraction moves
# the trees apart again by up to about 25 ps, and not alike, so a padded tree
# can end later than the latest unpadded one. Here every padded core_clk
# tree whose extracted latest leaf is over that of the unpadded trees by more
# than trim_tolerance loses delay buffers, the touched nets are routed again,
# and hold is repaired at both corners. The cfg_clk tree follows the ungated
# tree, so that shift keeps the relation that the shift hold stage repaired.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set roots [dict create core_clk [$block findInst ungated_root]]
foreach branch {input bank0 bank1 output} {
    dict set roots core_clk_$branch [$block findInst u_clocks.u_cg_$branch.u_cell]
}

# the chain of delay buffers behind a tree's root, first to last
proc delay_chain {root} {
    set output [expr {[string match ICG* [[$root getMaster] getName]] ? "GCLK" : "Y"}]
    set net [[$root findITerm $output] getNet]
    set chain {}
    while {1} {
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $loads] != 1} break
        set next [[lindex $loads 0] getInst]
        if {![string match tree_delay* [$next getName]]} break
        lappend chain $next
        set net [[$next findITerm Y] getNet]
    }
    return $chain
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

# latest leaf of each core_clk tree, SRAM clock pins included
# Each leaf must have a rising arrival of exactly the clock that its net leads
# back to, or the trim stops, because a leaf that lost its clock would
# otherwise drop out of the latest leaves unseen. The cfg_clk registers are
# left out.
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict set leaves [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [get_pins [$inst getName]/clk]
        dict set leaves [get_full_name $pin] $pin
    }
}
set latest {}
set net_clock {}
set counts {}
set cfg_leaves 0
set faults {}
dict for {name pin} $leaves {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $net_clock $net]} {
        dict set net_clock $net [traced_clock $net]
    }
    set clock [dict get $net_clock $net]
    if {$clock eq "cfg_clk"} {
        incr cfg_leaves
        continue
    }
    if {![dict exists $roots $clock]} {
        lappend faults "$name: the trace of its clock ends at $clock"
        continue
    }
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    set arrivals {}
    foreach {-> arrival_clock late} [regexp -all -inline -line {^\((\S+) \^\) r -?[0-9.]+:(-?[0-9.]+)} $text] {
        dict set arrivals $arrival_clock $late
    }
    if {![dict size $arrivals]} {
        lappend faults "$name: no rising arrival of $clock"
        continue
    }
    if {[dict keys $arrivals] ne [list $clock]} {
        lappend faults "$name: rising arrivals of [dict keys $arrivals], traced to $clock"
        continue
    }
    dict incr counts $clock
    set late [dict get $arrivals $clock]
    if {![dict exists $latest $clock] || $late > [dict get $latest $clock]} {
        dict set latest $clock $late
    }
}
foreach fault [lrange $faults 0 9] {
    puts "trim: leaf $fault"
}
if {[llength $faults]} {
    error "trim: [llength $faults] core_clk leaves have lost their clock"
}
dict for {clock count} $counts {
    puts "trim: $count leaves on $clock"
}
puts "trim: [tcl::mathop::+ {*}[dict values $counts]] core_clk leaves, each on the clock that it leads back to, and $cfg_leaves cfg_clk leaves left out"
if {[dict size $latest] != [dict size $roots]} {
    error "trim: leaves found for [dict keys $latest] only"
}

# delay of one buffer of a chain, from its input to its output
proc stage_delay {inst} {
    expr {[clock_pin_arrival [get_pins [$inst getName]/Y]] - [clock_pin_arrival [get_pins [$inst getName]/A]]}
}

# the target: the latest leaf of the trees with no delay buffer
set chains {}
set unpadded {}
dict for {clock root} $roots {
    set chain [delay_chain $root]
    dict set chains $clock $chain
    if {![llength $chain]} {
        lappend unpadded [dict get $latest $clock]
    }
}
if {![llength $unpadded]} {
    error "trim: every core_clk tree is padded, so no tree sets the target"
}
set target [tcl::mathfunc::max {*}$unpadded]

# Buffers go from the front of each chain; the last one, which drives the
# tree's root wire, goes only once the others are gone. Each is counted at
# its own delay on the extracted wires.
set removals {}
dict for {clock chain} $chains {
    set late [dict get $latest $clock]
    set order [concat [lrange $chain 0 end-1] [lrange $chain end end]]
    set gone {}
    foreach buffer $order {
        if {$late <= $target + $trim_tolerance} break
        set late [expr {$late - [stage_delay $buffer]}]
        lappend gone $buffer
    }
    dict set removals $clock $gone
    puts [format "trim: %s latest leaf %.1f ps against %.1f, %d of %d delay buffers removed, about %.1f ps after" \
        $clock [dict get $latest $clock] $target [llength $gone] [llength $chain] $late]
}

# In shift both trees run on scan_clk, and the register bridge's
# synchronizers time the ungated tree against the cfg_clk tree, so the cfg_clk
# tree loses as many of its small delay buffers as the ungated tree did.
set cfg_chain [delay_chain [$block findInst u_clocks.u_mux_cfg.u_cell]]
set cfg_count [llength [lmap buffer [dict get $removals core_clk] {
    if {[[$buffer getMaster] getName] ne $tree_delay_buffer} continue
    set buffer
}]]
set cfg_small [lmap buffer $cfg_chain {
    if {[[$buffer getMaster] getName] ne $tree_delay_buffer} continue
    set buffer
}]
if {$cfg_count > [llength $cfg_small]} {
    error "trim: the cfg_clk tree has [llength $cfg_small] small delay buffers, and the ungated tree lost $cfg_count"
}
dict set removals cfg_clk [lrange $cfg_small 0 [expr {$cfg_count - 1}]]
puts "trim: cfg_clk loses $cfg_count of [llength $cfg_chain] delay buffers with the ungated tree"

global_route -start_incremental
set touched {}
dict for {clock gone} $removals {
    foreach buffer $gone {
        set in_net [[$buffer findITerm A] getNet]
        set out_net [[$buffer findITerm Y] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] eq $buffer} continue
            $iterm disconnect
            $iterm connect $in_net
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out_net
        lappend touched $in_net
    }
}
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# hold at both corners against the trimmed trees, on the extracted wires
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/trim/drc.rpt -droute_end_iter 64

detailed_route -check_only -output_drc $build/trim/drc_check.rpt

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage trim
write_route_checks trim
save_stage trim
