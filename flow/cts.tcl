set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_stage place
read_constraints
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, clocked well before the
# flops. Each SRAM is taken off its regional clock here and hung on a leaf of
# that region's register tree once the tree stands, so it lands with the flops.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set sram_flops {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    lassign [pin_centre $clock_pin] pin_x pin_y
    set near {}
    foreach iterm [[$clock_pin getNet] getITerms] {
        set flop [$iterm getInst]
        if {![string match SDFH* [[$flop getMaster] getName]]} continue
        lassign [$flop getLocation] x y
        lappend near [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $flop]
    }
    if {![llength $near]} {
        error "cts: no flop shares the clock of [$inst getName]"
    }
    dict set sram_flops $inst [lmap item [lrange [lsort -integer -index 0 $near] 0 7] { lindex $item 1 }]
    $clock_pin disconnect
}
puts "cts: [dict size $sram_flops] SRAM clock pins taken off the tree"

# trunk
# The net from the scan mux to the first tree buffers runs north on M7 to the
# regional gates at the die centre.
set mux [$block findInst u_clocks.u_mux_core.u_cell]
set trunk_net [[$mux findITerm Y] getNet]

# clock trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# SRAM clock pins onto the register tree
dict for {sram flops} $sram_flops {
    set clock_pin [$sram findITerm clk]
    lassign [pin_centre $clock_pin] pin_x pin_y
    set best ""
    foreach flop $flops {
        set net [[$flop findITerm CLK] getNet]
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $clock_pin connect $best
}

set trunk_nets [lmap iterm [$trunk_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    [[$inst findITerm Y] getNet] getName
}]
set_net_routing -layers $trunk_layers [concat [$trunk_net getName] $trunk_nets]
puts "cts: trunk nets on $trunk_layers: [$trunk_net getName] $trunk_nets"

set ::clock_tree_built 1

# timing against the built tree
# The SDC is read again so that the port budgets count from the tree's mean
# arrival, as sign-off reads them.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_stage cts
save_stage cts
