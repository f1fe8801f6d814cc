# Layout picture

# Read the kit views, then the layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach lef [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*.lef] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Show cells, macros and pads, without the grid, tracks and pins
set options {}
foreach {control value} {
    Nets/Power false Nets/Ground false Tracks/Pref false Tracks/Non\ Pref false
    Shape\ Types/Pins false Misc/Scale\ bar true Blockages/Placement true
} {
    lappend options -display_option [list $control $value]
}

# Save the whole die
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
