# CHECK_STEP netlist: write the Verilog of CHECK_DEF to CHECK_NETLIST
# CHECK_STEP power: report power of CHECK_DEF for each window and activity file in CHECK_SAIFS

set platform_dir $::env(PLATFORM_DIR)
set step $::env(CHECK_STEP)

# layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_256x32} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(CHECK_DEF)

if {$step eq "netlist"} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
    exit
}

# libraries of the corner
set process $::env(CHECK_CORNER)
set lib_dir $platform_dir/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}${flavour}_${process}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
}
foreach master {fakeram_256x128 fakeram7_256x32} {
    read_liberty $lib_dir/$master.lib
}

# constraints and parasitics
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Extraction writes to the database alone, so the result goes through a SPEF
# to reach timing and power. Clocks are propagated first, or the estimate
# leaves clock nets without wires.
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef eq "extract"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(CHECK_SPEF_OUT)
    read_spef $::env(CHECK_SPEF_OUT)
    puts "CHECK parasitics extracted"
} elseif {$spef ne ""} {
    read_spef $spef
    puts "CHECK parasitics extracted"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "CHECK parasitics estimated"
}
puts "CHECK clock wire"
report_net -digits 3 core_clk

# Each window's activity replaces that of the one before, since both
# files give every pin of the netlist.
foreach {window saif} $::env(CHECK_SAIFS) {
    read_saif -scope $::env(CHECK_SCOPE) $saif
    puts "CHECK window $window"
    report_activity_annotation
    report_power -digits 6
}
