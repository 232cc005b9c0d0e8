set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] recover_procs.tcl]
open_stage recover_vt
set ::clock_tree_built 1
set block [ord::get_db_block]
file mkdir $build/recover

# Hold in scan shift at each hold buffer, and its delay
# Shift and functional constraints cannot be timed in one session, so the
# recovery reads the shift hold slack after each hold buffer from this table.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints constraints/tdmap_shift.sdc
set_propagated_clock [all_clocks]

set out [open $build/recover/shift_hold.txt w]
foreach inst [hold_buffers $block] {
    set name [$inst getName]
    set delays [lmap corner {slow fast} {
        set delay [buffer_delay $name $corner]
        expr {$delay eq "" ? "-" : $delay}
    }]
    puts $out "$name [hold_slack $name/Y slow] [hold_slack $name/Y fast] $delays"
}
close $out
puts [format "recover_scan: worst shift hold slack %.1f ps slow, %.1f ps fast" \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
