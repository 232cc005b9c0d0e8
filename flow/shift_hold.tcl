set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_stage cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Chain paths are timed on scan_clk with scan_en free, and their hold misses
# are repaired, with the functional margin kept for the change that routing
# brings.
set ::clock_tree_built 1
read_constraints constraints/tdmap_shift_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage shift_hold
save_stage shift_hold
