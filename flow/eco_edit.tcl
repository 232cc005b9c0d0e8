set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_stage $::eco_start
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
source $build/${::eco}_edit/changes.tcl

# the cells of the start layout keep their places
remove_fillers
set standing [$block getInsts]
set touched [dict create]

proc touch {net} {
    global touched
    if {$net ne "NULL" && $net ne ""} {
        dict set touched [$net getName] $net
    }
}

# The database keeps the brackets of a synthesized name escaped, as the
# netlist reader does; a new register named without them is written to the
# DEF as a bus bit, and sign-off's parasitics then miss its pins.
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_cell {name} {
    global block
    set inst [$block findInst [database_name $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    return $inst
}

proc cell_pin {name pin} {
    set inst [find_cell $name]
    if {$inst eq "NULL"} {
        error "${::eco}: no cell $name in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "${::eco}: cell $name ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

# An input port feeds the block through its own buffer: new loads join the
# buffer's output, so that the port's load stays as built.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "${::eco}: no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        set master [[$load getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            foreach iterm [[$load getInst] getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

proc tie_net {value} {
    global block db tie_nets
    if {![info exists tie_nets($value)]} {
        set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
        set inst [odb::dbInst_create $block $master ${::eco}_tie$value]
        set net [odb::dbNet_create $block ${::eco}_tie${value}_net]
        [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
        set tie_nets($value) $net
    }
    return $tie_nets($value)
}

proc reference_net {ref} {
    global block new_nets
    lassign $ref kind name pin
    switch $kind {
        net {
            if {![info exists new_nets($name)]} {
                set new_nets($name) [odb::dbNet_create $block $name]
            }
            return $new_nets($name)
        }
        pin -
        newpin {
            set net [[cell_pin $name $pin] getNet]
            if {$net eq "NULL"} {
                error "${::eco}: pin $name/$pin drives no net"
            }
            return [isolation_net $net]
        }
        port {
            return [isolation_net [port_net $name]]
        }
        const {
            return [tie_net $name]
        }
    }
    error "${::eco}: reference $ref"
}

proc isolation_net {net} {
    global block db isolated isolation_nets
    set name [$net getName]
    if {![dict exists $isolated $name]} {
        return $net
    }
    if {![info exists isolation_nets($name)]} {
        set index [array size isolation_nets]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${::eco}_iso$index]
        set output [odb::dbNet_create $block ${::eco}_iso${index}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        touch $net
        set isolation_nets($name) $output
        lappend ::isolation_buffers [list $buffer [[dict get $isolated $name] getInst]]
    }
    return $isolation_nets($name)
}

proc connect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc location {inst} {
    global units
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# setup slack at the standing drivers that the new logic reads
# A new load, with its wire, on a driver of a late path slows that path:
# 60 to 75 ps on the event registers' outputs and on input_on in the first
# trial (runs/eco-rev1.rst). Such a driver feeds the new logic through one
# buffer of its own beside it, so that its net gains one small pin.
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set isolation_slack 150
set isolated [dict create]
set isolation_buffers {}
set read_pins {}
foreach register $eco_registers {
    foreach {pin ref} [lindex $register 2] {
        lappend read_pins $ref
    }
}
foreach gate $eco_gates {
    foreach {pin ref} [lindex $gate 2] {
        lappend read_pins $ref
    }
}
foreach ref [lsort -unique $read_pins] {
    lassign $ref kind name pin
    if {$kind eq "pin"} {
        set net [[cell_pin $name $pin] getNet]
    } elseif {$kind eq "port"} {
        set net [port_net $name]
    } else {
        continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq {}} continue
    set sta_pin [get_pins [string map {[ \\[ ] \\]} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    set slack [get_property $sta_pin slack_max]
    if {$slack < $isolation_slack} {
        dict set isolated [$net getName] $driver
    }
}
puts "${::eco}: [dict size $isolated] standing drivers under $isolation_slack ps of setup slack feed the new logic through a buffer"

# new registers
# Each is the scan twin of the synthesized flop, named as in the changed
# netlist. Its output net is created here, since the new gates read it.
set new_registers {}
foreach register $eco_registers {
    lassign $register name master pins neighbours same_clock
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
        error "${::eco}: new register $name is a $master, which has no scan twin here"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] [database_name $name]]
    set net [odb::dbNet_create $block [lindex [dict get $pins QN] 1]]
    set new_nets([lindex [dict get $pins QN] 1]) $net
    [$inst findITerm QN] connect $net
    lappend new_registers [list $inst $pins $neighbours $same_clock]
}

# new gates, in the changed netlist's order from inputs to outputs
set new_gates {}
foreach gate $eco_gates {
    lassign $gate name master pins
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "${::eco}: no master $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin ref} $pins {
        connect_pin [$inst findITerm $pin] [reference_net $ref]
    }
    lappend new_gates $inst
}

# new registers' data inputs, and the registers whose input logic changed
foreach entry $new_registers {
    lassign $entry inst pins
    connect_pin [$inst findITerm D] [reference_net [dict get $pins D]]
    touch [[$inst findITerm QN] getNet]
}
foreach sink $eco_sinks {
    lassign $sink name pin ref
    connect_pin [cell_pin $name $pin] [reference_net $ref]
}
puts "${::eco}: [llength $new_registers] registers and [llength $new_gates] gates added, [llength $eco_sinks] register inputs moved to new logic"

# places
# Every new cell starts where the cells that it connects to stand, a new
# register beside its neighbour of the same name where there is one. Nets of
# more than 24 pins (resets, enables) do not pull.
set new_cells [concat [lmap entry $new_registers {lindex $entry 0}] $new_gates]
foreach inst [lmap name [list ${::eco}_tie0 ${::eco}_tie1] {$block findInst $name}] {
    if {$inst ne "NULL"} {
        lappend new_cells $inst
    }
}
foreach entry $new_registers {
    lassign $entry inst pins neighbours
    if {[llength $neighbours]} {
        set fixed([$inst getName]) [location [find_cell [lindex $neighbours 0]]]
    }
}
foreach entry $isolation_buffers {
    lassign $entry buffer driver
    lappend new_cells $buffer
    set fixed([$buffer getName]) [location $driver]
}
foreach inst $new_cells {
    set place([$inst getName]) {}
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_cells {
        set name [$inst getName]
        if {[info exists fixed($name)]} {
            set place($name) $fixed($name)
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                if {[info exists place($other_name)]} {
                    if {$place($other_name) eq {}} continue
                    lassign $place($other_name) x y
                } else {
                    lassign [location $other_inst] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            set place($name) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $new_cells {
    set name [$inst getName]
    if {$place($name) eq {}} {
        error "${::eco}: no place found for $name"
    }
    lassign $place($name) x y
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
}

# clocks and scan
# A new register joins the leaf net of the nearest register on its clock, and
# enters that register's chain just ahead of it.
proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc chain_of {iterm} {
    global block
    for {set step 0} {$step < 20000} {incr step} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
                return $chain
            }
        }
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq {}} {
            error "${::eco}: scan path through [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set iterm [$inst findITerm SI]
        } elseif {[string match DLL* $master]} {
            set iterm [$inst findITerm D]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            error "${::eco}: scan path meets [$inst getName] ($master)"
        }
    }
    error "${::eco}: scan path does not end"
}

set chain_growth [dict create]
set chain_first [dict create]
foreach entry $new_registers {
    lassign $entry inst pins neighbours same_clock
    set here [location $inst]
    set best {}
    set best_distance 1e9
    foreach name [concat $neighbours $same_clock] {
        set other [find_cell $name]
        if {$other eq "NULL" || ![string match SDFH* [[$other getMaster] getName]]} continue
        set d [distance $here [location $other]]
        if {$d < $best_distance} {
            set best $other
            set best_distance $d
        }
    }
    if {$best eq {}} {
        error "${::eco}: no scan register on the clock of [$inst getName]"
    }
    connect_pin [$inst findITerm CLK] [[$best findITerm CLK] getNet]
    connect_pin [$inst findITerm SE] [[$best findITerm SE] getNet]
    set next_si [$best findITerm SI]
    set chain [chain_of $next_si]
    if {[$next_si getNet] ne "NULL" && [llength [[$next_si getNet] getBTerms]]} {
        dict set chain_first $chain [$inst getName]
    }
    set previous [$next_si getNet]
    connect_pin [$inst findITerm SI] $previous
    connect_pin $next_si [[$inst findITerm QN] getNet]
    dict incr chain_growth $chain
    puts [format "${::eco}: %s on the clock net %s, in chain %d ahead of %s, %.1f um away" [$inst getName] \
        [[[$inst findITerm CLK] getNet] getName] $chain [$best getName] $best_distance]
}

# the chain table of the start, with the lengths that the new registers add
set table_in [open $build/$::eco_chains/scan_chains.txt]
file mkdir $build/${::eco}_edit
set table_out [open $build/${::eco}_edit/scan_chains.txt w]
while {[gets $table_in line] >= 0} {
    set fields [split $line "\t"]
    set chain [lindex $fields 0]
    if {[dict exists $chain_growth $chain]} {
        lset fields 2 [expr {[lindex $fields 2] + [dict get $chain_growth $chain]}]
    }
    if {[dict exists $chain_first $chain]} {
        lset fields 3 [string map {[ \\[ ] \\]} [dict get $chain_first $chain]]
    }
    puts $table_out [join $fields "\t"]
}
close $table_in
close $table_out

global_connect

# legal places for the new cells only
foreach inst $standing {
    set status($inst) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus $status($inst)
}
check_placement -verbose
foreach inst $new_cells {
    puts [format "${::eco}: placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] {*}[location $inst]]
}

# the touched nets, for repair and routing
set touched_file [open $build/${::eco}_edit/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $touched_file $name
}
close $touched_file
puts "${::eco}: [dict size $touched] nets touched"
save_stage ${::eco}_edit
