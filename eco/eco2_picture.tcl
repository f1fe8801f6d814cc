# ECO 2: picture of the changed nets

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
set block [ord::get_db_block]

# Count the nets with wires
# The routing session's DEF holds wires on the changed nets alone.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed }
}

# Show the wires and the macros, without the standard cells, grid and tracks
set options {}
foreach {control value} {
    Instances/StdCells/Sequential false Instances/StdCells/Combinational false
    Instances/Physical/Fill\ cell false Nets/Power false Nets/Ground false Tracks/Pref false
    Tracks/Non\ Pref false Shape\ Types/Pins false Misc/Scale\ bar true
} {
    lappend options -display_option [list $control $value]
}
save_image -width $::env(PICTURE_WIDTH) -area $::env(PICTURE_AREA) {*}$options $::env(PICTURE)
puts "eco2_picture: wrote $::env(PICTURE) with the wires of $routed nets"
