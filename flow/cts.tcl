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
# A root buffer beside the scan mux drives the M7 trunk north to a second
# buffer at the trunk end, which feeds the four regional gates and the root of
# the ungated tree. The tree builder is then run only below these cells, so
# that it cannot delay one gate against another.
# The clock muxes and regional gates take their SLVT twins, which keep the
# function and pins and cut about 15 ps from the trunk.
set db [ord::get_db]
foreach name {u_clocks.u_mux_core.u_cell u_clocks.u_mux_cfg.u_cell} {
    [$block findInst $name] swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
}
foreach branch {input bank0 bank1 output} {
    [$block findInst u_clocks.u_cg_$branch.u_cell] swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]
}

set mux [$block findInst u_clocks.u_mux_core.u_cell]
set mux_net [[$mux findITerm Y] getNet]
set gate_pins {}
set gate_x 0
set gate_y 0
foreach branch {input bank0 bank1 output} {
    set gate [$block findInst u_clocks.u_cg_$branch.u_cell]
    lappend gate_pins [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    incr gate_x $x
    incr gate_y $y
}
set gate_x [expr {$gate_x / 4}]
set gate_y [expr {$gate_y / 4}]
lassign [$mux getLocation] mux_x mux_y

set gate_names [lmap iterm $gate_pins { string cat [[$iterm getInst] getName] / CLK }]
set ungated_pins {}
foreach pin [get_pins -of_objects [get_nets [$mux_net getName]] -filter "direction == input"] {
    if {[get_full_name $pin] in $gate_names} continue
    lappend ungated_pins $pin
}
puts "cts: [llength $ungated_pins] ungated clock pins on the trunk"

set um [expr {double($units)}]
insert_buffer -net [$mux_net getName] -buffer_cell $clock_root_buffer \
    -location [list [expr {$mux_x / $um}] [expr {$mux_y / $um + 0.54}]] \
    -buffer_name trunk_root -net_name trunk_root
set root [[[[$block findInst u_clocks.u_mux_core.u_cell] findITerm Y] getNet] getITerms]
set root_buffer [lindex [lmap iterm $root {
    if {[$iterm isOutputSignal]} continue
    $iterm getInst
}] 0]
insert_buffer -net [[[$root_buffer findITerm Y] getNet] getName] -buffer_cell $clock_root_buffer \
    -location [list [expr {$gate_x / $um}] [expr {$gate_y / $um - 0.54}]] \
    -buffer_name trunk_end -net_name trunk_end
set trunk_wire [[$root_buffer findITerm Y] getNet]
set end_buffer [lindex [lmap iterm [$trunk_wire getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm getInst
}] 0]
set end_net [[$end_buffer findITerm Y] getNet]
set ungated_buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins $ungated_pins \
    -location [list [expr {$gate_x / $um + 3.0}] [expr {$gate_y / $um - 0.54}]] \
    -buffer_name ungated_root -net_name ungated_root]
set ungated_buffer [$block findInst [get_full_name $ungated_buffer]]
set ungated_net [[$ungated_buffer findITerm Y] getNet]
detailed_placement
foreach inst [list $root_buffer $end_buffer $ungated_buffer] {
    $inst setPlacementStatus FIRM
}
set_net_routing -layers $trunk_layers [list [$trunk_wire getName]]
puts "cts: trunk [[[$mux findITerm Y] getNet] getName] -> [$root_buffer getName] -> [$trunk_wire getName] -> [$end_buffer getName] -> [$end_net getName]"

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
    lappend tree_nets [[[[$block findInst u_clocks.u_cg_$branch.u_cell] findITerm GCLK] getNet] getName]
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
clock_tree_synthesis -clk_nets $gate_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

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
    set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clock_$sram_index]
    set net [odb::dbNet_create $block sram_clock_net_$sram_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation [expr {$pin_x < [lindex [$sram getLocation] 0] + 1000 ? $pin_x - 3000 : $pin_x + 1000}] $pin_y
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
# the smaller regions well before the bank regions. A chain of buffers at the
# root of each early tree brings its mean leaf level with the latest region.
# The cfg_clk tree is brought level too, because scan_clk runs both trees in
# shift; the two clocks are asynchronous in function, so this costs nothing
# there.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_pin_arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

set leaves {}
set index 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_name [lindex $clocks 0]]
    if {$clock eq "cfg_clk" || $clock eq "core_clk" || [incr index] % 20 == 0} {
        dict lappend leaves $clock $pin
    }
}
set roots [dict create cfg_clk $cfg_mux core_clk $ungated_buffer]
foreach branch {input bank0 bank1 output} {
    dict set roots core_clk_$branch [$block findInst u_clocks.u_cg_$branch.u_cell]
}
set means {}
dict for {clock pins} $leaves {
    dict set means $clock [mean_arrival $pins]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
dict for {clock pins} $leaves {
    set root [dict get $roots $clock]
    set output [expr {[string match ICG* [[$root getMaster] getName]] ? "GCLK" : "Y"}]
    lassign [$root getLocation] root_x root_y
    set shortfall [expr {$target - [dict get $means $clock]}]
    set step ""
    set count 0
    while {$shortfall > 0 && ($step eq "" || $shortfall > $step / 2)} {
        set before [mean_arrival $pins]
        insert_buffer -net [[[$root findITerm $output] getNet] getName] -buffer_cell $tree_delay_buffer \
            -location [list [expr {$root_x / $um}] [expr {$root_y / $um + 0.27 * ($count % 8)}]] \
            -buffer_name tree_delay -net_name tree_delay
        incr count
        set step [expr {[mean_arrival $pins] - $before}]
        set shortfall [expr {$shortfall - $step}]
    }
    puts [format "cts: %s mean leaf %.1f ps, %d delay buffers, %.1f ps from %.1f" \
        $clock [dict get $means $clock] $count $shortfall $target]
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
