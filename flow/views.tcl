source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set views $build/views
set corner $::env(VIEW_CORNER)

# technology, cells and macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}

# Each corner is written in a session of its own. With several corners loaded,
# the timing model of the fast corner gets the slow clock-to-output.
set process [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach flavour $lib_flavours {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}${flavour}_${process}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

read_db $build/$::env(VIEW_STAGE)/tdmap.odb

# parasitics
# The kit has one set of extraction rules, so the max RC of the slow corner,
# the min RC of the fast one and the typical RC are the same extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/tdmap_$corner.spef
read_spef $views/tdmap_$corner.spef

# timing model from the functional constraints
set ::clock_tree_built 1
read_sdc $views/model.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name tdmap_$corner $views/tdmap_$corner.lib

if {$corner ne "slow"} {
    exit
}

# abstract and netlist
write_abstract_lef -bloat_occupied_layers $views/tdmap.lef
write_verilog -remove_cells $fill_cells $views/tdmap.v

# constraints of both modes as read against this layout
read_sdc -mode func constraints/tdmap_func.sdc
write_sdc -mode func $views/tdmap_func.sdc
read_sdc -mode shift constraints/tdmap_shift.sdc
write_sdc -mode shift $views/tdmap_shift.sdc
