# scan insertion by odb: flop swap after the floorplan, stitching after global placement

proc scan_net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

# The first stage of a synchronizer must feed its second stage and nothing
# else, and a set/reset flop has no scan twin, so neither joins a chain.
proc scan_exclusion {inst} {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master]} {
        return "asynchronous clear, no scan twin in the kit"
    }
    if {[regexp {u_sync\w*\.stage_q\[0\]} $name]} {
        return "first stage of a synchronizer"
    }
    if {![string match DFFHQN* $master]} {
        return "not a flop of the design"
    }
    return ""
}

proc swap_scan_flops {report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set excluded {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFFHQN|DFFASRHQN)x(\d)_ASAP7_75t_(\w+)$} $master -> kind size flavour]} continue
        set reason [scan_exclusion $inst]
        if {$reason ne ""} {
            lappend excluded [list [$inst getName] $master $reason]
            continue
        }
        set name [$inst getName]
        set nets [lmap pin {CLK D QN} { scan_net_of $inst $pin }]
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
        foreach pin {CLK D QN} net $nets {
            if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
        }
        [$twin findITerm SE] connect $scan_enable
        incr swapped
    }
    global_connect
    set out [open $report w]
    foreach row $excluded {
        puts $out [join $row "\t"]
    }
    close $out
    puts "scan: $swapped flops swapped to scan flops, [llength $excluded] left out (see $report)"
}

# branch of a scan flop, by the mux or regional gate at the root of its clock;
# gates that synthesis inferred on register enables are passed through
proc scan_branch {inst} {
    set net [scan_net_of $inst CLK]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver_inst [$iterm getInst]
        set driver [string map {\\ {}} [$driver_inst getName]]
        if {[regexp {u_clocks\.u_mux_(core|cfg)\.} $driver -> branch]} { return $branch }
        if {[regexp {u_clocks\.u_cg_(\w+)\.} $driver -> branch]} { return $branch }
        if {[string match ICG* [[$driver_inst getMaster] getName]]} {
            return [scan_branch $driver_inst]
        }
        return "other:$driver"
    }
    return "other:undriven"
}

# Synthesis ties the test enable of every gate it infers low. Each one is
# joined to scan_en here, so that scan shift clocks every flop.
proc join_gate_test_enables {} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set joined 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SE]
        if {[$test_enable getNet] eq $scan_enable} continue
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr joined
    }
    set left [llength [lmap inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SE] getNet] eq $scan_enable} continue
        set inst
    }]]
    if {$left != 0} {
        error "scan: $left clock gates keep a test enable apart from scan_en"
    }
    puts "scan: $joined inferred clock gates joined to scan_en"
}

# flops in a serpentine over bands of the die, so that each chain stays local
proc scan_serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

proc scan_port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc stitch_scan_chains {count report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set band [expr {10.0 * [$block getDbUnitsPerMicron]}]

    # flops by clock branch
    set branches {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        dict lappend branches [scan_branch $inst] $inst
    }
    foreach branch [dict keys $branches] {
        if {[string match other:* $branch]} {
            error "scan: flops clocked from $branch"
        }
    }

    # The cfg_clk flops take one chain of their own. The core_clk branches
    # share the others by flop count, at least one chain each.
    set core_branches [lsearch -all -inline -not -exact [dict keys $branches] cfg]
    set core_flops 0
    foreach branch $core_branches {
        incr core_flops [llength [dict get $branches $branch]]
    }
    set free [expr {$count - 1}]
    set shares {}
    foreach branch $core_branches {
        set share [expr {max(1, int(round(double($free) * [llength [dict get $branches $branch]] / $core_flops)))}]
        dict set shares $branch $share
    }
    while {[tcl::mathop::+ {*}[dict values $shares]] != $free} {
        set over [expr {[tcl::mathop::+ {*}[dict values $shares]] > $free}]
        set best ""
        foreach branch $core_branches {
            set flops [llength [dict get $branches $branch]]
            set share [dict get $shares $branch]
            if {$over && $share == 1} continue
            set load [expr {double($flops) / ($over ? $share - 1 : $share)}]
            if {$best eq "" || ($over ? $load < $best_load : $load > $best_load)} {
                set best $branch
                set best_load $load
            }
        }
        if {$best eq ""} {
            error "scan: $count chains cannot give each clock branch one"
        }
        dict incr shares $best [expr {$over ? -1 : 1}]
    }
    dict set shares cfg 1
    puts "scan: chains by branch $shares"

    # stitch
    set and_gate [$db findMaster AND2x2_ASAP7_75t_L]
    set test_mode [scan_port_net $block test_mode]
    set out [open $report w]
    set chain 0
    foreach branch [concat cfg $core_branches] {
        set ordered [scan_serpentine [dict get $branches $branch] $band]
        set pieces [dict get $shares $branch]
        set length [expr {int(ceil(double([llength $ordered]) / $pieces))}]
        for {set piece 0} {$piece < $pieces} {incr piece} {
            set flops [lrange $ordered [expr {$piece * $length}] [expr {($piece + 1) * $length - 1}]]
            set previous [scan_port_net $block "scan_in\[$chain\]"]
            foreach inst $flops {
                [$inst findITerm SI] connect $previous
                set previous [scan_net_of $inst QN]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
                    [$inst findITerm QN] connect $previous
                }
            }

            # scan_out is 0 in functional mode, so the chain end passes an AND with test_mode
            set port_net [scan_port_net $block "scan_out\[$chain\]"]
            foreach iterm [$port_net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set tie [$iterm getInst]
                $iterm disconnect
                if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
            }
            set gate [odb::dbInst_create $block $and_gate "scan_out_gate_$chain"]
            [$gate findITerm A] connect $previous
            [$gate findITerm B] connect $test_mode
            [$gate findITerm Y] connect $port_net
            lassign [[lindex $flops end] getLocation] x y
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            puts $out [join [list $chain $branch [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]] "\t"]
            incr chain
        }
    }
    close $out
    global_connect
    puts "scan: $chain chains stitched (see $report)"
}

# flops of one chain, from its scan_in port to the gate at its scan_out
# first net of a chain, behind the buffers at its scan_in port
proc scan_chain_head {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# Repair may have put buffers or inverters between a flop and the next SI
# pin, so each link is followed through them.
proc scan_next_flops {net} {
    set frontier [list $net]
    set seen [list $net]
    set found {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
                continue
            }
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || $output in $seen} continue
            lappend seen $output
            lappend frontier $output
        }
    }
    return $found
}

proc scan_chain_flops {block chain} {
    set net [scan_chain_head $block $chain]
    set flops {}
    while {1} {
        set next [scan_next_flops $net]
        if {[llength $next] > 1} {
            error "scan: chain $chain forks after [llength $flops] flops"
        }
        if {![llength $next]} break
        lappend flops [lindex $next 0]
        set net [scan_net_of [lindex $next 0] QN]
    }
    return $flops
}

# Once the tree stands, each chain is stitched again with the flops of one
# leaf net next to each other, so that a link between them sees no skew. The
# leaf nets follow a serpentine over their centres. Chains keep their flops,
# ports and branch.
proc restitch_scan_chains {old_report report} {
    set block [ord::get_db_block]
    set band [expr {10.0 * [$block getDbUnitsPerMicron]}]
    set in [open $old_report]
    set rows [split [string trim [read $in]] \n]
    close $in
    set out [open $report w]
    set links 0
    foreach row $rows {
        lassign [split $row \t] chain branch length
        set flops [scan_chain_flops $block $chain]
        if {[llength $flops] != $length} {
            error "scan: chain $chain holds [llength $flops] flops, not the $length that were stitched"
        }

        # flops by leaf net, placed at the net's centre
        set leaves {}
        foreach inst $flops {
            dict lappend leaves [[$inst findITerm CLK] getNet] $inst
        }
        set keyed {}
        dict for {net members} $leaves {
            set x 0
            set y 0
            foreach inst $members {
                lassign [$inst getLocation] inst_x inst_y
                incr x $inst_x
                incr y $inst_y
            }
            set x [expr {$x / [llength $members]}]
            set y [expr {$y / [llength $members]}]
            set row_index [expr {int($y / $band)}]
            lappend keyed [list $row_index [expr {$row_index % 2 ? -$x : $x}] $members]
        }
        set ordered {}
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered {*}[scan_serpentine [lindex $item 2] $band]
        }

        # stitch
        if {![llength $flops]} {
            error "scan: chain $chain has no flops behind scan_in\[$chain\]"
        }
        foreach inst $flops {
            [$inst findITerm SI] disconnect
        }
        set previous [scan_chain_head $block $chain]
        foreach inst $ordered {
            [$inst findITerm SI] connect $previous
            set previous [scan_net_of $inst QN]
        }
        set gate [$block findInst scan_out_gate_$chain]
        [$gate findITerm A] disconnect
        [$gate findITerm A] connect $previous
        lassign [[lindex $ordered end] getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr links [dict size $leaves]
        puts $out [join [list $chain $branch [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]] "\t"]
    }
    close $out
    puts "scan: [llength $rows] chains stitched again over $links leaf nets (see $report)"
}
