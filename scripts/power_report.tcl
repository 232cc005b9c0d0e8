set platform_dir $::env(PLATFORM_DIR)
set out $::env(CHECK_OUT)
set step $::env(CHECK_STEP)

# layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_256x32} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# libraries
# A pin's slack property is its worst over every scene and mode of the
# session, so each slack step times one corner in one mode. The macros have
# a typical view only, which is read at every corner.
set corners [dict get {power {TT SS} setup SS hold FF} $step]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
set lib_dir $platform_dir/lib/NLDM
foreach process $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $process] : {}}]
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
            read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}${flavour}_${process}_nldm_$date.lib.gz
        }
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
    }
    foreach master {fakeram_256x128 fakeram7_256x32} {
        read_liberty {*}$corner_option $lib_dir/$master.lib
    }
}

read_spef $::env(CHECK_SPEF)
puts "CHECK parasitics read"

# The SDC sets the port delays against the mean clock arrival at the
# registers, which it measures when it is read, and only once it is told that
# the tree is built. The parasitics therefore go in first.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc is_hold_buffer {inst} {
    regexp {^hold\d+$} [$inst getName]
}

proc write_rows {path header rows} {
    set file [open $path w]
    puts $file [join $header \t]
    foreach row $rows {
        puts $file [join $row \t]
    }
    close $file
}

# cells that drive a clock in the timer's view of this mode
set timed {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
            lappend timed [list [$inst getName]]
            break
        }
    }
}
write_rows $out/timed_clock_$::env(CHECK_LABEL).tsv name $timed

if {$step eq "power"} {
    read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_SAIF)
    puts "CHECK activity"
    report_activity_annotation

    # clock network
    # The network is traced from the clock ports through every combinational
    # cell (buffers, inverters and the AO22 clock muxes) and through the clock
    # pin of the gates, and ends on register and macro clock pins. A cell
    # belongs to it when it drives a net of the network, so the switching
    # power of the clock nets, which the power report gives to their drivers,
    # falls in this group. Both modes' clocks are traced, scan_clk included.
    set kinds {}
    proc master_kind {master} {
        global kinds
        set name [$master getName]
        if {![dict exists $kinds $name]} {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                set kind physical
            } elseif {[$master isBlock]} {
                set kind macro
            } else {
                set cell [lindex [get_lib_cells */$name] 0]
                if {[get_property $cell is_clock_gate]} {
                    set kind gate
                } elseif {[get_property $cell is_sequential]} {
                    set kind register
                } else {
                    set kind logic
                }
            }
            dict set kinds $name $kind
        }
        return [dict get $kinds $name]
    }

    set clock_cells {}
    set pending [lmap port {core_clk cfg_clk scan_clk} { [$block findBTerm $port] getNet }]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [master_kind [$inst getMaster]]
            if {$kind ni {gate logic}} continue
            if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} continue
            if {[dict exists $clock_cells [$inst getName]]} continue
            dict set clock_cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    puts "CHECK clock network [dict size $clock_cells] cells"

    # groups and area
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        set kind [master_kind $master]
        if {[dict exists $clock_cells $name]} {
            set group clock
        } elseif {$kind eq "physical"} {
            set group physical
        } elseif {$kind eq "macro"} {
            set group sram
        } elseif {$kind in {register gate}} {
            set group register
        } elseif {[is_hold_buffer $inst]} {
            set group hold
        } else {
            set group logic
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        lappend rows [list $name [$master getName] $group [format %.6f $area]]
    }
    write_rows $out/cells.tsv {name master group area_um2} $rows

    # power of every cell, typical corner for all of it and slow for leakage
    set cells [get_cells *]
    foreach corner {TT SS} {
        report_power -scene $corner -digits 6 -format json > $out/power_$corner.json
        report_power -scene $corner -digits 6 -format json -instances $cells > $out/power_cells_$corner.json
    }
    puts "CHECK power written"
}

if {$step eq "setup"} {
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} || [[$inst getMaster] isBlock]} continue
        set slack ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            set value [get_property [sta::db_to_sta_pin $iterm] slack_max]
            if {abs($value) < 1e20 && ($slack eq "" || $value < $slack)} {
                set slack $value
            }
        }
        lappend rows [list [$inst getName] $slack]
    }
    write_rows $out/setup_cells.tsv {name slack_ps} $rows
    puts "CHECK setup written, worst [sta::worst_slack -max] ps"
}

# Hold buffer chains end wherever a hold buffer drives anything but another
# hold buffer.
if {$step eq "hold"} {
    set rows {}
    foreach inst [$block getInsts] {
        if {![is_hold_buffer $inst]} continue
        set net [[$inst findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst || [is_hold_buffer $load]} continue
            set pin [sta::db_to_sta_pin $iterm]
            lappend rows [list "[$load getName]/[[$iterm getMTerm] getName]" [get_property $pin slack_min]]
        }
        foreach bterm [$net getBTerms] {
            lappend rows [list [$bterm getName] [get_property [get_ports [$bterm getName]] slack_min]]
        }
    }
    write_rows $out/$::env(CHECK_LABEL).tsv {pin slack_ps} [lsort -unique $rows]
    puts "CHECK hold written, worst [sta::worst_slack -min] ps"
}
