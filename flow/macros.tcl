# SRAM rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_left   [expr {[$core xMin] / double($dbu)}]
set ::core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right    [expr {[$core xMax] / double($dbu)}]
set core_top      [expr {[$core yMax] / double($dbu)}]

# Find one SRAM by master and instance pattern
proc find_sram {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances of $master_name match $pattern"
    }
    return [lindex $found 0]
}

# Snap x up to whole sites and y to whole rows
# Hooks run inside a procedure, so the core origin is kept in globals.
proc snap_x {x} { expr {$::core_left + ceil(($x - $::core_left) / 0.48 - 1e-6) * 0.48} }
proc snap_y {y {direction floor}} {
    expr {$::core_bottom + [::tcl::mathfunc::$direction [expr {($y - $::core_bottom) / 3.78}]] * 3.78}
}

# Place one SRAM by its lower-left corner and fence its halo
proc place_sram {inst x y orientation} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set name [$inst getName]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    puts [format "macros: %-48s %s at %.2f %.2f" $name $orientation $x $y]
}

# Find the SRAMs
for {set link 0} {$link < 6} {incr link} {
    set buffer($link) [find_sram RM_IHPSG13_1P_1024x64_c2_bm_bist "*link*$link*link_buffer*"]
}
set table [find_sram RM_IHPSG13_1P_1024x32_c2_bm_bist "*bunch_window*"]
set fifo  [find_sram RM_IHPSG13_1P_512x64_c2_bm_bist "*out_fifo*"]
set buffer_width  [expr {[[$buffer(0) getMaster] getWidth] / double($dbu)}]
set buffer_height [expr {[[$buffer(0) getMaster] getHeight] / double($dbu)}]
set fifo_width    [expr {[[$fifo getMaster] getWidth] / double($dbu)}]

# Read the strips, channels and gaps
# The SRAM pins all lie on one long edge, the bottom in R0. R0 rows face
# their pins down and MX rows face them up, into the channel between.
set strip     $::env(FLOORPLAN_STRIP_UM)
set channel   $::env(FLOORPLAN_CHANNEL_UM)
set passage   $::env(FLOORPLAN_PASSAGE_UM)
set back_gap  $::env(FLOORPLAN_BACK_GAP_UM)
set stack_gap [expr {2 * $::env(MACRO_HALO_UM)}]
set west_edge [snap_x [expr {$::core_left + $strip}]]

# Place row 1 under the north strip, pins down to channel A
# BUF0, BUF1 and the table stand apart, so that the north lanes pass between.
set row_1_y [snap_y [expr {$core_top - $strip - $buffer_height}]]
set x $west_edge
foreach inst [list $buffer(0) $buffer(1) $table] {
    place_sram $inst $x $row_1_y R0
    set x [snap_x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $passage}]]
}

# Place row 2 across channel A, pins up
# BUF3 stands west, where link 3 enters, and BUF2 east. Rows 2 and 3 form one
# stack that only the halos part, so channel A and channel B meet through the
# west strip and the east column alone.
set row_2_y [snap_y [expr {$row_1_y - $channel - $buffer_height}]]
set east_x [snap_x [expr {$west_edge + $buffer_width + $stack_gap}]]
place_sram $buffer(3) $west_edge $row_2_y MX
place_sram $buffer(2) $east_x $row_2_y MX

# Place row 3 back to back with row 2, pins down to channel B
set row_3_y [snap_y [expr {$row_2_y - $back_gap - $buffer_height}]]
place_sram $buffer(4) $west_edge $row_3_y R0
place_sram $buffer(5) $east_x $row_3_y R0

# Place the output FIFO in the south-east, pins up to the east column
set fifo_x [snap_x [expr {$core_right - $::env(FLOORPLAN_PORT_STRIP_UM) - $fifo_width}]]
set fifo_y [snap_y [expr {$::core_bottom + $strip}] ceil]
place_sram $fifo $fifo_x $fifo_y MX

# Fence the read data registers at the pin edge of each SRAM
# Clock-to-output takes 7.3 ns at the slow corner, so each read data bit must
# reach its register over a short wire. The registers are drawn into a strip
# of the channel in front of the pins, which other cells may share.
set depth [expr {round($::env(FLOORPLAN_PIN_STRIP_UM) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
                lappend registers [$load getInst]
            }
        }
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set y0 [expr {[$box yMin] - $halo - $depth}]
    } else {
        set y0 [expr {[$box yMax] + $halo}]
    }
    set region [odb::dbRegion_create $block pins_[llength [$block getRegions]]]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] [expr {$y0 + $depth}]
    foreach register $registers { $region addInst $register }
    puts "macros: [llength $registers] read data registers fenced at [$inst getName]"
}
