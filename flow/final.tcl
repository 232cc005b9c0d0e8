set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_stage trim
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The kit has no antenna rules, so this check is expected to be empty.
check_antennas -report_file $build/final/antenna.rpt

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage final
save_stage final
