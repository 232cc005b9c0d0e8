set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_stage ${::eco}_shift
set ::clock_tree_built 1

# The kit has no antenna rules, so this check is expected to be empty.
check_antennas -report_file $build/$::eco/antenna.rpt

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints
set_propagated_clock [all_clocks]
report_stage $::eco
write_route_checks $::eco
save_stage $::eco
file copy -force $build/${::eco}_edit/scan_chains.txt $build/$::eco/scan_chains.txt
