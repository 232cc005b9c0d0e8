# Func hold at FF on one layout database, with one corner loaded, from the
# flow's own extraction or from a given SPEF file. Used to trace the spread
# between the flow's hold figures and sign-off's (runs/hold-spread.rst).
#
# Environment: PLATFORM_DIR, ODB (database), SPEF (a file, or empty for the
# flow's extraction), THROUGH (a pin whose worst hold path is printed).
set platform_dir $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
set lib_dir $platform_dir/lib/NLDM
foreach flavour $lib_flavours {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}${flavour}_FF_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_FF_nldm_220123.lib
}
foreach master $macro_masters { read_liberty $lib_dir/$master.lib }
read_db $::env(ODB)
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. constraints tdmap_func.sdc]
set_propagated_clock [all_clocks]
puts "HOLD_FF worst [sta::format_time [sta::worst_slack_cmd min] 2] ps, parasitics [expr {$::env(SPEF) eq {} ? {flow extraction} : $::env(SPEF)}]"
report_checks -path_delay min -through [get_pins $::env(THROUGH)] -format full
report_checks -path_delay min -group_path_count 5 -format end
