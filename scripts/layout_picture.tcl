set platform_dir $::env(PLATFORM_DIR)
set def $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_256x32} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $def

# macros, pins and cell density, with the supply grid left out
set hidden {}
foreach group {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
    lappend hidden -display_option [list $group false]
}

# cells are too small to draw at this width, so their density is shown instead
lappend hidden -display_option [list "Heat Maps/Placement Density" true]
save_image -width $::env(PICTURE_WIDTH) {*}$hidden $image
