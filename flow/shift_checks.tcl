set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set stage $::env(CHECK_STAGE)
open_stage $stage
set ::clock_tree_built 1

# shift mode on the routed database
# Repair after the shift hold stage works in functional timing only, so the
# flow's check times scan shift again here, with the sign-off constraints.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints constraints/tdmap_shift.sdc
set_propagated_clock [all_clocks]
report_stage ${stage}_shift
with_output_to_variable setup_check { check_setup -verbose }
set out [open $build/$stage/check_setup_shift.txt w]
puts $out $setup_check
close $out
set figures [open $build/$stage/checks_shift.txt w]
foreach corner $timing_corners {
    puts $figures "setup_slack_$corner [format %.1f [sta::worst_slack -corner $corner -max]]"
    puts $figures "hold_slack_$corner [format %.1f [sta::worst_slack -corner $corner -min]]"
}
close $figures
