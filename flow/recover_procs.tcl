# hold buffers in the fanout cone of a cell, down to registers, macros and
# ports or a given depth of cells
proc hold_buffers_below {inst depth} {
    set found {}
    set seen [dict create]
    set level [list $inst]
    for {set step 0} {$step < $depth && [llength $level]} {incr step} {
        set next {}
        foreach cell $level {
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach iterm [[$output getNet] getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    set load [$iterm getInst]
                    set master [$load getMaster]
                    if {[$master isBlock] || [$master isSequential] || [dict exists $seen [$load getName]]} continue
                    dict set seen [$load getName] 1
                    if {[regexp {^hold\d+$} [$load getName]]} {
                        lappend found [$load getName]
                    }
                    lappend next $load
                }
            }
        }
        set level $next
    }
    return $found
}

proc hold_buffers {block} {
    lmap inst [$block getInsts] {
        if {![regexp {^hold\d+$} [$inst getName]]} continue
        set inst
    }
}

# worst hold slack through a pin at one corner in ps, and the endpoint of
# that path; 1e9 and no endpoint if untimed
proc hold_worst {pin corner} {
    set worst 1e9
    set endpoint ""
    foreach path [find_timing_paths -through [get_pins $pin] -path_delay min -corner $corner] {
        set slack [get_property $path slack]
        if {$slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    return [list $worst $endpoint]
}

proc hold_slack {pin corner} {
    lindex [hold_worst $pin $corner] 0
}

# earliest clocked arrival at a pin at one corner, in ps; empty if untimed
proc early_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set earliest {}
    foreach line [split $text \n] {
        if {![string match (* $line]} continue
        foreach {-> early} [regexp -all -inline {[rf] (-?[0-9][0-9.]*):} $line] {
            if {$earliest eq "" || $early < $earliest} {
                set earliest $early
            }
        }
    }
    return $earliest
}

# delay of a buffer from its input to its output at one corner; empty if untimed
proc buffer_delay {name corner} {
    set input [early_arrival $name/A $corner]
    set output [early_arrival $name/Y $corner]
    if {$input eq "" || $output eq ""} {
        return ""
    }
    return [expr {$output - $input}]
}

# clock network: every cell between a clock port and the leaves, clock gates
# and muxes included
proc clock_network_cells {block ports} {
    set cells [dict create]
    set nets {}
    foreach port $ports {
        lappend nets [[$block findBTerm $port] getNet]
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
            if {[dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $cells
}

# worst setup slack through a cell, at its outputs, and for a flop also at
# its data inputs, in ps
proc cell_setup_slack {inst} {
    set worst 1e9
    set flop [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {![$iterm isOutputSignal] && !$flop} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
