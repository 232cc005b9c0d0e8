source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)

# technology and cells at the slow corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
# Stages from the clock tree on set timing_corners to {slow fast} before
# sourcing this file. The macros have one typical view, read at both corners.
if {![info exists timing_corners]} {
    set timing_corners slow
}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}
set lib_dir $platform_dir/lib/NLDM
foreach corner $timing_corners {
    set process [dict get {slow SS fast FF} $corner]
    set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavour $lib_flavours {
        foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
            read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}${flavour}_${process}_nldm_$date.lib.gz
        }
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
    }
    foreach master $macro_masters {
        read_liberty {*}$corner_option $lib_dir/$master.lib
    }
}

# The same cells as in synthesis stay out of repair: no flop changes its
# threshold or loses its scan twin.
set_dont_use $dont_use_cells

proc open_stage {stage} {
    global build
    read_db $build/$stage/tdmap.odb
}

proc read_constraints {{sdc constraints/tdmap_func.sdc}} {
    global platform_dir clock_wire_layers
    read_sdc $sdc
    source $platform_dir/setRC.tcl

    # The platform's clock wire estimate (51 ohm/um) is well above that of M6
    # and M7, where the trunk and the upper levels of the trees are routed
    # (clock_layers), and would make the tree too deep.
    set_wire_rc -clock -layers $clock_wire_layers
}

proc save_stage {stage} {
    global build
    file mkdir $build/$stage
    write_db $build/$stage/tdmap.odb
    write_def $build/$stage/tdmap.def
}

# timing reports of a stage at each corner, with a summary line in the log
proc report_stage {stage} {
    global build timing_corners
    file mkdir $build/$stage
    foreach corner $timing_corners {
        report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $build/$stage/setup_$corner.rpt
        report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
            -digits 1 > $build/$stage/hold_$corner.rpt
        set setup [sta::worst_slack -corner $corner -max]
        set hold [sta::worst_slack -corner $corner -min]
        puts [format "%s: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $corner $setup $hold]
    }
    report_tns -digits 1
    report_tns -min -digits 1
    report_clock_latency -digits 1 > $build/$stage/latency.rpt
    report_design_area
}

# late rising clock arrival at a pin, slow corner
proc clock_pin_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return $late
}

# figures of a routed stage that the flow's own check judges
# (scripts/check_route.py): unrouted nets, unpowered pins, misplaced macros,
# wiring faults, worst slack of each corner and check_setup's report
proc write_route_checks {stage} {
    global build timing_corners
    set block [ord::get_db_block]
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    set unpowered 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { incr unpowered }
        }
    }
    set misplaced_macros 0
    set die [$block getDieArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            incr misplaced_macros
        }
    }
    with_output_to_variable setup_check { check_setup -verbose }
    set figures [open $build/$stage/checks.txt w]
    puts $figures "unrouted_nets $unrouted"
    puts $figures "unconnected_supply_pins $unpowered"
    puts $figures "misplaced_macros $misplaced_macros"
    puts $figures "wiring_faults [check_wiring]"
    foreach corner $timing_corners {
        puts $figures "setup_slack_$corner [format %.1f [sta::worst_slack -corner $corner -max]]"
        puts $figures "hold_slack_$corner [format %.1f [sta::worst_slack -corner $corner -min]]"
    }
    close $figures
    set out [open $build/$stage/check_setup.txt w]
    puts $out $setup_check
    close $out
}
