set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_stage grt
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# detailed route
detailed_route -output_drc $build/route/drc.rpt -droute_end_iter 64
detailed_route -check_only -output_drc $build/route/drc_check.rpt

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage route

# figures that the flow's own check judges
write_route_checks route

save_stage route
