source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
open_stage pdn
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# scan flops
swap_scan_flops $build/place/scan_excluded.txt
join_gate_test_enables

# trunk end
# The four regional gates and their enable registers sit together on the
# spine, about 100 um north of the core_clk pin, so that every gate output
# arrives 100 to 150 ps after the pin. The scan mux sits at the pin.
set units [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core_box [$block getCoreArea]

proc row_at {block y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} { return $row }
    }
    error "place: no row at y $y"
}

# The cell goes to the first free sites at or east of x, clear of the taps
# and of cells fixed earlier in the row.
proc place_in_row {inst row x} {
    set block [ord::get_db_block]
    set origin [lindex [$row getOrigin] 0]
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set row_box [$row getBBox]
    set taken {}
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$other getBBox]
        if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]} continue
        lappend taken [list [$box xMin] [$box xMax]]
    }
    set x [expr {$origin + (($x - $origin) / $site) * $site}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $taken {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set x [expr {$origin + (($high - $origin + $site - 1) / $site) * $site}]
                set moved 1
            }
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
}

set gate_row [row_at $block [expr {[$core_box yMin] + int($gate_rise * $units)}]]
set enable_row [row_at $block [expr {[[$gate_row getBBox] yMin] - 1}]]
set x [expr {$trunk_x - 4 * $units}]
foreach branch {input bank0 bank1 output} {
    set gate [$block findInst u_clocks.u_cg_$branch.u_cell]
    set enable [lindex [lmap inst [$block getInsts] {
        if {![string match "u_clocks.${branch}_on*" [$inst getName]]} continue
        set inst
    }] 0]
    if {$gate eq "NULL" || $enable eq ""} {
        error "place: gate or enable register of branch $branch not found"
    }
    place_in_row $gate $gate_row $x
    place_in_row $enable $enable_row $x
    set x [expr {$x + 2 * $units}]
}
set mux [$block findInst u_clocks.u_mux_core.u_cell]
place_in_row $mux [row_at $block [expr {[$core_box yMin] + 1}]] $trunk_x

# global placement
global_placement -density $place_density -timing_driven

# scan chains
stitch_scan_chains $scan_chain_count $build/place/scan_chains.txt

# port buffers
# Every port meets one buffer beside its pin, the chains' ports and clocks
# too, so that the outside load and drive stay apart from the logic and
# repair can work on the nets behind the buffers.
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set x [expr {min(max($x, [$core_box xMin] / $units + 1.0), [$core_box xMax] / $units - 1.0)}]
    set y [expr {min(max($y, [$core_box yMin] / $units + 0.5), [$core_box yMax] / $units - 0.5)}]
    set cell [expr {[string match *_clk [$port getName]] ? $clock_port_buffer : $port_buffer}]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
        -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr port_buffers
}
puts "place: $port_buffers port buffers"

# repair and legalization
# The test controls are held by case analysis in the functional constraints,
# which would hide the slew of their nets, so they are freed for repair and
# scan_en gets a buffer tree to every scan flop and clock gate. Repair in the
# later stages frees them the same way.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

# reports at the slow corner
file mkdir $build/place
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/place/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/place/hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1

save_stage place
