source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/synth/tdmap.v
link_design tdmap
read_constraints
set block [ord::get_db_block]

# core size
# The die is fixed in the settings. The cells are counted with each flop as its
# scan twin, and the run stops when they outgrow the planned utilization.
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]
if {$utilization > $max_utilization} {
    error "floorplan: the netlist fills [format %.1f [expr {100 * $utilization}]]% of the frozen core"
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# bank pairs
# Four pair slots share the width left by the west column, the spine and the
# east column. A slot holds a mirrored bank with pins facing east, the lane's
# channel, and a bank in R0 with pins facing west.
set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set bank [$db findMaster fakeram_256x128]
set bank_width [expr {[$bank getWidth] / 1000.0}]
set bank_height [expr {[$bank getHeight] / 1000.0}]
set slot [expr {($core_width - $west_column - $east_column - $spine) / 4.0}]
set channel [expr {$slot - 2 * $bank_width - $pair_gap}]
puts [format "floorplan: pair slot %.2f um, channel %.2f um" $slot $channel]
if {$channel - 2 * $macro_halo < $min_row_width} {
    error "floorplan: a channel of $channel um leaves rows under $min_row_width um"
}

proc lane_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {u_bank\[(\d+)\]} $name -> lane] || [regexp {\[(\d+)\]\.u_bank} $name -> lane]} {
        return $lane
    }
    error "floorplan: no lane in $name"
}

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set name [$inst getName]
    set lane [lane_of $name]
    set segment [expr {$lane % 4}]
    set slot_left [expr {$core_left + $west_column + $segment * $slot}]
    if {$segment >= 2} {
        set slot_left [expr {$slot_left + $spine}]
    }
    if {[regexp {u_sram0} $name]} {
        set x [expr {$slot_left + $pair_gap / 2.0}]
        set orientation MY
    } elseif {[regexp {u_sram1} $name]} {
        set x [expr {$slot_left + $slot - $pair_gap / 2.0 - $bank_width}]
        set orientation R0
    } else {
        error "floorplan: $name is neither u_sram0 nor u_sram1"
    }
    if {$lane < 4} {
        set y [expr {$core_top - $bank_height}]
    } else {
        set y $core_bottom
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    incr placed
}
if {$placed != 16} {
    error "floorplan: found $placed bank macros, not 16"
}

# mask macro
# It stands at the west core edge, mid-height, mirrored so that its pins face
# the selector in the west column.
set masks [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    set inst
}]
if {[llength $masks] != 1} {
    error "floorplan: found [llength $masks] mask macros, not 1"
}
set mask [lindex $masks 0]
set mask_height [expr {[[$mask getMaster] getHeight] / 1000.0}]
set mask_bottom [expr {$core_bottom + ($core_height - $mask_height) / 2.0}]
place_macro -macro_name [$mask getName] -location [list $core_left $mask_bottom] -orientation MY

# keep-outs
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {int($macro_halo * 1000)}]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    $inst setPlacementStatus FIRM
}

# rows and taps
# Row pieces under 14 um get no tap, so they are not kept.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# pins
# The detector port takes the west edge and the decoder port the east edge,
# both on the horizontal layers. Register port, scan, resets, mode pins and
# clocks take the south edge beside the spine, with core_clk at its centre.
set spine_left [expr {$core_left + $west_column + 2 * $slot}]
set spine_centre [expr {$spine_left + $spine / 2.0}]
place_pin -pin_name core_clk -layer M7 -location [list $spine_centre 0] -force_to_die_boundary
set south_pins {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[regexp {^(cfg_|scan_|test_mode|core_rst_n|cfg_rst_n|cfg_clk)} $name]} {
        lappend south_pins $name
    }
}
set det_pins [lmap port [$block getBTerms] {
    if {![string match det_* [$port getName]]} continue
    $port getName
}]
set dec_pins [lmap port [$block getBTerms] {
    if {![string match dec_* [$port getName]]} continue
    $port getName
}]
set_io_pin_constraint -pin_names $det_pins -region left:*
set_io_pin_constraint -pin_names $dec_pins -region right:*
set_io_pin_constraint -pin_names $south_pins \
    -region bottom:[expr {$spine_left - $south_pin_reach}]-[expr {$spine_left + $spine + $south_pin_reach}]
set mask_low [expr {$mask_bottom - $pin_mask_clearance}]
set mask_high [expr {$mask_bottom + $mask_height + $pin_mask_clearance}]
place_pins -hor_layers $edge_layers -ver_layers $south_layers -exclude left:$mask_low-$mask_high

save_stage floorplan
