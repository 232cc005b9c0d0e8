set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_stage shift_hold
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# register port buffers
# Every cfg_ port gets a buffer of its own beside the pin, so that no port
# meets logic directly. The data ports are left to repair.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port_buffers 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match cfg_* $name] || $name eq "cfg_clk" || $name eq "cfg_rst_n"} continue
    set net [$port getNet]
    set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} continue
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {[$box yMax] / double($units) + 1.0}]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $x $y] \
        -buffer_name port_buffer -net_name port_net
    incr port_buffers
}
detailed_placement
puts "grt: $port_buffers register port buffers"

# global route
# M2 carries the rails' pin access and the cell pins, so it keeps more in hand.
foreach layer {M2 M3 M4 M5 M6 M7} adjustment $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/grt/congestion.rpt -verbose

# repair on routed wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage grt
save_stage grt
