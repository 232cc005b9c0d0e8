set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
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
# The trunk branches at a root buffer beside the scan mux into one line for
# each region and one for the ungated tree, each with repeaters at most
# trunk_repeater_distance apart (at least one), so that no line loads
# another and each arrives in the gates' window. A region named in
# trunk_tap_regions ends its line at its own tap, the point from which the
# farthest of its clock pins is nearest (the middle of their spread along x+y
# and x-y), or the point at trunk_tap_reach along the line where that is
# farther, so that the gate stays in its window; the others end at the trunk end, trunk_end_height north of the
# root in the channel between the SRAM rows, where most of the bank logic
# lies. Each regional gate stands at the end of its line. Regions named in
# trunk_split_regions get a buffer for each half of their clock pins, at
# trunk_split_height. runs/trunk-taps.rst gives what each choice measured.
# The tree builder is then run only below these cells, so that it cannot
# delay one gate against another.
# The clock muxes and regional gates take their SLVT twins, which keep the
# function and pins and cut about 15 ps from the trunk.
set db [ord::get_db]
foreach name {u_clocks.u_mux_core.u_cell u_clocks.u_mux_cfg.u_cell} {
    [$block findInst $name] swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
}
foreach branch {input bank0 bank1 output} {
    [$block findInst u_clocks.u_cg_$branch.u_cell] swapMaster [$db findMaster $regional_gate]
}
set um [expr {double($units)}]

# place of a clock pin: the pin's centre on a macro, else its cell's origin
proc sink_point {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return [pin_centre $iterm]
    }
    [$iterm getInst] getLocation
}

# the point whose greatest Manhattan distance to the given points is least
proc minimax_centre {points} {
    set us [lmap point $points { expr {[lindex $point 0] + [lindex $point 1]} }]
    set vs [lmap point $points { expr {[lindex $point 0] - [lindex $point 1]} }]
    set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
    set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
    list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}] [expr {([tcl::mathfunc::max {*}$us] - [tcl::mathfunc::min {*}$us]) / 2}]
}

set mux [$block findInst u_clocks.u_mux_core.u_cell]
set mux_net [[$mux findITerm Y] getNet]
lassign [$mux getLocation] mux_x mux_y
set gates {}
foreach branch {input bank0 bank1 output} {
    dict set gates $branch [$block findInst u_clocks.u_cg_$branch.u_cell]
}

# sinks of each line: a gate's clock pins, with its region's SRAMs, and the
# clock pins on the mux net that no gate stands in front of
set sinks {}
dict for {branch gate} $gates {
    set points {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $gate} { lappend points [sink_point $iterm] }
    }
    dict for {sram flops} $sram_flops {
        set flop_net [[[lindex $flops 0] findITerm CLK] getNet]
        if {$flop_net eq [[$gate findITerm GCLK] getNet]} { lappend points [pin_centre [$sram findITerm clk]] }
    }
    dict set sinks $branch $points
}
set ungated_iterms {}
set points {}
foreach iterm [$mux_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[$iterm getInst] in [dict values $gates]} continue
    lappend ungated_iterms $iterm
    lappend points [sink_point $iterm]
}
dict set sinks ungated $points
puts "cts: [llength $ungated_iterms] ungated clock pins on the trunk"

# root buffer
set root_buffer [odb::dbInst_create $block [$db findMaster $trunk_root_buffer] trunk_root]
set root_net [odb::dbNet_create $block trunk_root_net]
$root_net setSigType CLOCK
[$root_buffer findITerm A] connect $mux_net
[$root_buffer findITerm Y] connect $root_net
$root_buffer setLocation $mux_x [expr {$mux_y + round(0.54 * $um)}]
$root_buffer setPlacementStatus PLACED
set trunk_cells [list $root_buffer]
set trunk_nets [list $root_net]
set trunk_x $mux_x
set trunk_y [expr {$mux_y + round(0.54 * $um)}]

# A point along the line from the root north to the tap's height, then east
# or west to the tap, at a given length from the root.
proc line_point {tap_x tap_y length} {
    global trunk_x trunk_y
    set rise [expr {abs($tap_y - $trunk_y)}]
    if {$length <= $rise} {
        return [list $trunk_x [expr {$trunk_y + ($tap_y > $trunk_y ? $length : -$length)}]]
    }
    set run [expr {$length - $rise}]
    list [expr {$trunk_x + ($tap_x > $trunk_x ? $run : -$run)}] $tap_y
}

# A line of repeaters from a net to a point, at least a given count of them,
# and otherwise one for each trunk_repeater_distance less one. Gives the
# net at the line's end, the count and the length.
proc build_line {name net end_x end_y least} {
    global block db um trunk_x trunk_y trunk_repeater trunk_repeater_distance trunk_cells trunk_nets
    set length [expr {abs($end_x - $trunk_x) + abs($end_y - $trunk_y)}]
    set repeaters [expr {max($least, int(ceil($length / ($trunk_repeater_distance * $um))) - 1)}]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set repeater [odb::dbInst_create $block [$db findMaster $trunk_repeater] trunk_${name}_$index]
        lassign [line_point $end_x $end_y [expr {$length * $index / ($repeaters + 1)}]] x y
        $repeater setLocation [expr {round($x)}] [expr {round($y)}]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $net
        set net [odb::dbNet_create $block trunk_${name}_net_$index]
        $net setSigType CLOCK
        [$repeater findITerm Y] connect $net
        lappend trunk_cells $repeater
        lappend trunk_nets $net
    }
    list $net $repeaters $length
}

# With trunk_shared_end, the lines that end at the trunk end share one, with
# a buffer at its end; otherwise each has a line of its own.
set end_x $trunk_x
set end_y [expr {$trunk_y + round($trunk_end_height * $um)}]
set shared [lmap branch {input bank0 bank1 output ungated} {
    if {$branch in $trunk_tap_regions} continue
    set branch
}]
if {$trunk_shared_end && [llength $shared]} {
    lassign [build_line end $root_net $end_x $end_y 0] end_net end_repeaters end_length
    set end_buffer [odb::dbInst_create $block [$db findMaster $trunk_repeater] trunk_end]
    $end_buffer setLocation $end_x [expr {$end_y - round(0.54 * $um)}]
    $end_buffer setPlacementStatus PLACED
    [$end_buffer findITerm A] connect $end_net
    set end_net [odb::dbNet_create $block trunk_end_net]
    $end_net setSigType CLOCK
    [$end_buffer findITerm Y] connect $end_net
    lappend trunk_cells $end_buffer
    lappend trunk_nets $end_net
}

set taps {}
foreach branch {input bank0 bank1 output ungated} {
    lassign [minimax_centre [dict get $sinks $branch]] tap_x tap_y radius
    if {$branch in $trunk_tap_regions} {
        set tap_x [expr {round($tap_x)}]
        set tap_y [expr {round($tap_y)}]
        set reach [expr {round($trunk_tap_reach * $um)}]
        if {abs($tap_x - $trunk_x) + abs($tap_y - $trunk_y) > $reach} {
            lassign [line_point $tap_x $tap_y $reach] tap_x tap_y
            set tap_x [expr {round($tap_x)}]
            set tap_y [expr {round($tap_y)}]
        }
        lassign [build_line $branch $root_net $tap_x $tap_y 1] net repeaters length
    } elseif {$trunk_shared_end} {
        set tap_x $end_x
        set tap_y $end_y
        set net $end_net
        set repeaters $end_repeaters
        set length $end_length
    } else {
        set tap_x $end_x
        set tap_y $end_y
        lassign [build_line $branch $root_net $tap_x $tap_y 1] net repeaters length
    }
    if {$branch eq "ungated"} {
        set ungated_buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] ungated_root]
        [$ungated_buffer findITerm A] connect $net
        set ungated_net [odb::dbNet_create $block ungated_root_net]
        $ungated_net setSigType CLOCK
        [$ungated_buffer findITerm Y] connect $ungated_net
        foreach iterm $ungated_iterms {
            $iterm disconnect
            $iterm connect $ungated_net
        }
        set tap_cell $ungated_buffer
        lappend trunk_cells $ungated_buffer
    } else {
        set tap_cell [dict get $gates $branch]
        set clock_pin [$tap_cell findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
        lappend trunk_cells $tap_cell
    }
    $tap_cell setPlacementStatus PLACED
    $tap_cell setLocation $tap_x $tap_y
    dict set taps $branch [list $tap_x $tap_y]
    puts [format "cts: tap %s at %.1f %.1f, %.1f um of line from the root, %d repeaters, farthest clock pin %.1f um from the tap" \
        $branch [expr {$tap_x / $um}] [expr {$tap_y / $um}] [expr {$length / $um}] $repeaters [expr {$radius / $um}]]
}

# Regions whose leaves span the die's width get two more taps, one at the
# middle of each half of the region's clock pins, each with a buffer that the
# gate drives, so that each half's tree starts at the middle of its leaves.
set split_nets {}
foreach branch $trunk_split_regions {
    set gate [dict get $gates $branch]
    set gate_net [[$gate findITerm GCLK] getNet]
    lassign [dict get $taps $branch] tap_x tap_y
    set halves {}
    foreach iterm [$gate_net getITerms] {
        if {[$iterm getInst] eq $gate} continue
        lassign [sink_point $iterm] x y
        dict lappend halves [expr {$x < $tap_x ? "west" : "east"}] $iterm
    }
    dict for {half iterms} $halves {
        lassign [minimax_centre [lmap iterm $iterms { sink_point $iterm }]] x y radius
        if {$trunk_split_height ne ""} {
            set y [expr {$trunk_split_height * $um}]
        }
        set buffer [odb::dbInst_create $block [$db findMaster $trunk_repeater] trunk_${branch}_$half]
        set net [odb::dbNet_create $block trunk_${branch}_${half}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $gate_net
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        lappend trunk_cells $buffer
        lappend trunk_nets $gate_net
        dict set split_nets $branch $half $net
        puts [format "cts: tap %s %s at %.1f %.1f, %d clock pins, farthest %.1f um from the tap" \
            $branch $half [expr {$x / $um}] [expr {$y / $um}] [llength $iterms] [expr {$radius / $um}]]
    }
}
global_connect
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

# The trunk's lines get double width and spacing on the upper layers.
create_ndr -name trunk_rule -width $trunk_rule_layers -spacing $trunk_rule_layers
foreach net [lsort -unique $trunk_nets] {
    assign_ndr -ndr trunk_rule -net [$net getName]
}

# arrivals along the lines, estimated with the upper layers' wire values
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach inst $trunk_cells {
    set pin [get_pins [$inst getName]/[expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "Y"}]]
    lassign [$inst getLocation] x y
    puts [format "cts: trunk %s at %.1f %.1f (%.1f um from the root): %.1f ps" [get_full_name $pin] \
        [expr {$x / $um}] [expr {$y / $um}] [expr {(abs($x - $trunk_x) + abs($y - $trunk_y)) / $um}] [clock_pin_arrival $pin]]
}

# inferred gates
# Each gate that synthesis inferred moves to the centre of its flops and is
# sized by their spread. As ICGx1, gates whose flops lay far apart reached
# them with slews of 376 ps and ended the bank trees 150 ps late.
set sized {}
foreach inst [$block getInsts] {
    if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
    if {[string match u_clocks.* [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $um}]
    set size [expr {$spread < 8 ? 1 : ($spread < 16 ? 2 : ($spread < 30 ? 3 : 4))}]
    if {$size > 0} {
        $inst swapMaster [$db findMaster ICGx${size}_ASAP7_75t_SL]
    }
    dict incr sized ICGx$size
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
puts "cts: inferred gates by size $sized"
detailed_placement

# clock trees
# Trees are built by net below the trunk: the four gate outputs, the ungated
# root, the cfg_clk mux output and the output of every gate that synthesis
# inferred. The builder balances the branches behind those gates against the
# flops that hang straight on a region's tree.
set cfg_mux [$block findInst u_clocks.u_mux_cfg.u_cell]
set tree_nets [list [$ungated_net getName] [[[$cfg_mux findITerm Y] getNet] getName]]
foreach branch {input bank0 bank1 output} {
    if {[dict exists $split_nets $branch]} {
        dict for {half net} [dict get $split_nets $branch] { lappend tree_nets [$net getName] }
    } else {
        lappend tree_nets [[[[$block findInst u_clocks.u_cg_$branch.u_cell] findITerm GCLK] getNet] getName]
    }
}
set gate_nets {}
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} continue
    if {[string match u_clocks.* [$inst getName]]} continue
    lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
}

# The trees behind the inferred gates come first, so that the builder knows
# their delay when it hangs the gates on the regions' trees.
puts "cts: trees on [llength $gate_nets] inferred gate outputs, then on $tree_nets"
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew]
if {$clock_buffer_distance ne ""} {
    lappend tree_options -distance_between_buffers $clock_buffer_distance
}
clock_tree_synthesis -clk_nets $gate_nets {*}$tree_options {*}$gate_tree_options
clock_tree_synthesis -clk_nets $tree_nets {*}$tree_options
if {$clock_repair_wire ne ""} {
    repair_clock_nets {*}[expr {$clock_repair_wire eq "default" ? {} : [list -max_wire_length $clock_repair_wire]}]
}

# SRAM clock pins onto the register tree
# Each SRAM gets a copy of the leaf buffer of its nearest flops, driven from
# that buffer's input net and placed at the clock pin. Hung on the leaf net
# itself, the pin and its long wire slowed the flops there by 60 ps.
set sram_index 0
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
    set leaf ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
        error "cts: the leaf net [$best getName] of [$sram getName] has no buffer as its driver"
    }
    set parent [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] sram_clock_$sram_index]
    set net [odb::dbNet_create $block sram_clock_net_$sram_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    if {$sram_clock_place eq "pin"} {
        $buffer setLocation [expr {$pin_x < [lindex [$sram getLocation] 0] + 1000 ? $pin_x - 3000 : $pin_x + 1000}] $pin_y
    } else {
        lassign [$leaf getLocation] x y
        $buffer setLocation $x [expr {$y + 270}]
    }
    $buffer setPlacementStatus PLACED
    incr sram_index
}
global_connect
detailed_placement
puts "cts: $sram_index SRAM clock buffers"

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree delays
# The trees are built apart and end at different times: the ungated tree and
# the regions near the pin well before the bank regions. A chain of buffers at
# the root of each early tree brings its latest leaf level with the latest
# leaf of all, so that the skew over all trees is the widest spread within one
# tree. Every leaf of a tree moves by the same step, which is measured on
# every twentieth leaf, and a buffer is added while the shortfall is over half
# of tree_delay_step. The first buffer, which then drives the tree's root
# wire, is a strong one, so that it does not slow that wire. The cfg_clk tree is brought level too, because
# scan_clk runs both trees in shift; the two clocks are asynchronous in
# function, so this costs nothing there.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_pin_arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

set leaves {}
set samples {}
set index 0
set clock_pins [all_registers -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend clock_pins [get_pins [$inst getName]/clk]
    }
}
foreach pin $clock_pins {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_name [lindex $clocks 0]]
    dict lappend leaves $clock $pin
    if {$clock eq "cfg_clk" || $clock eq "core_clk" || [incr index] % 20 == 0} {
        dict lappend samples $clock $pin
    }
}
set roots [dict create cfg_clk $cfg_mux core_clk $ungated_buffer]
foreach branch {input bank0 bank1 output} {
    dict set roots core_clk_$branch [$block findInst u_clocks.u_cg_$branch.u_cell]
}
set latest {}
dict for {clock pins} $leaves {
    set late 0.0
    foreach pin $pins {
        set late [expr {max($late, [clock_pin_arrival $pin])}]
    }
    dict set latest $clock $late
}
set target [tcl::mathfunc::max {*}[dict values $latest]]
dict for {clock pins} $samples {
    set root [dict get $roots $clock]
    set output [expr {[string match ICG* [[$root getMaster] getName]] ? "GCLK" : "Y"}]
    lassign [$root getLocation] root_x root_y
    set shortfall [expr {$target - [dict get $latest $clock]}]
    set count 0
    while {$shortfall > $tree_delay_step / 2} {
        set before [mean_arrival $pins]
        insert_buffer -net [[[$root findITerm $output] getNet] getName] \
            -buffer_cell [expr {$count ? $tree_delay_buffer : $tree_delay_last_buffer}] \
            -location [list [expr {$root_x / $um}] [expr {$root_y / $um + 0.27 * ($count % 8)}]] \
            -buffer_name tree_delay -net_name tree_delay
        incr count
        set step [expr {[mean_arrival $pins] - $before}]
        set shortfall [expr {$shortfall - $step}]
    }
    puts [format "cts: %s latest leaf %.1f ps, %d delay buffers, %.1f ps from %.1f" \
        $clock [dict get $latest $clock] $count $shortfall $target]
}
detailed_placement

# scan chains by leaf net
file mkdir $build/cts
restitch_scan_chains $build/place/scan_chains.txt $build/cts/scan_chains.txt

# timing against the built tree
# The SDC is read again so that the port budgets count from the tree's mean
# arrival, as sign-off reads them.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
save_stage cts_tree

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
