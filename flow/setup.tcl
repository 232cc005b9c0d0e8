source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)

# technology and cells at the slow corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
set lib_dir $platform_dir/lib/NLDM
foreach flavour $lib_flavours {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}${flavour}_SS_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

# The same cells as in synthesis stay out of repair: no flop changes its
# threshold or loses its scan twin.
set_dont_use $dont_use_cells

proc open_stage {stage} {
    global build
    read_db $build/$stage/tdmap.odb
}

proc read_constraints {} {
    global platform_dir
    read_sdc constraints/tdmap_func.sdc
    source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
    global build
    file mkdir $build/$stage
    write_db $build/$stage/tdmap.odb
    write_def $build/$stage/tdmap.def
}
