source [file join [file dirname [info script]] setup.tcl]
open_stage floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid
# Rails on M1 and M2, then straps on M5 to M7 for the block. M8 and M9 carry
# the chip grid over the block, and sign-off feeds it at the bumps on M9.
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid block -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8} strap [list $m5_strap $m6_strap $m7_strap $m8_strap] {
    lassign $strap width spacing pitch
    add_pdn_stripe -grid block -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset [expr {$pitch / 4.0}]
}

# The chip's bump columns are centred on the die, VDD an eighth of the bump
# pitch west of the centre line and VSS an eighth east of it, so each rail's
# outer columns stand within a third of a pitch of the die edges. The M9
# straps are laid under them.
lassign $m9_strap width spacing pitch
set vdd_column [expr {$die_width / 2.0 - $bump_pitch / 8.0}]
set m9_offset [expr {fmod($vdd_column - $core_margin, $pitch)}]
add_pdn_stripe -grid block -layer M9 -width $width -spacing $spacing -pitch $pitch \
    -offset $m9_offset -starts_with POWER
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}

# The stock via arrays between M6 and M7 stand closer than V6 spacing allows,
# and those between M8 and M9 break the GDS wires check, so both get a pitch.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# macro grids
# Each macro gets M5 straps across its M4 supply pins, tied into the M6 straps
# of the block grid above.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
lassign $m5_strap width spacing pitch
add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch [expr {$pitch / 2.0}] \
    -offset [expr {$pitch / 8.0}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
