set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_stage shift_hold
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# Clock nets that reach no register or macro, the trunk and the upper levels
# of the trees, keep to the layers of the tree builder's wire estimate.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# global route
# M2 carries the rails' pin access and the cell pins, so it keeps more in hand.
foreach layer {M2 M3 M4 M5 M6 M7} adjustment $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/grt/congestion.rpt -verbose

# repair on routed wires
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage grt
save_stage grt
