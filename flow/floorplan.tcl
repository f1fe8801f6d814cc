# Die and core outline

# Sum the cell and macro areas of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isPad] || [$master isCover]} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master isSequential] && [$master findMTerm D] ne "NULL"} { incr flops }
    }
}

# Grow the cell area by the scan twins, the clock tree and repair
# Every flop is swapped for its scan twin after the floorplan, at about 15 um2
# more each. The tree, hold buffers and timing repair add the given share.
set scan_area [expr {$flops * $::env(SCAN_FLOP_GROWTH_UM2)}]
set final_cells [expr {($cell_area + $scan_area) * (1.0 + $::env(REPAIR_GROWTH))}]

# Derive the square core at the target utilization
set utilization $::env(CORE_UTILIZATION_TARGET)
set derived_side [expr {sqrt(($final_cells + $macro_area) / ($utilization / 100.0))}]
puts [format "floorplan: %d flops, cells %.0f um2 (%.0f after scan, tree and repair), macros %.0f um2" \
    $flops $cell_area $final_cells $macro_area]
puts [format "floorplan: core of %.0f um for %.0f%% utilization" $derived_side $utilization]

# Take the frozen core side where one is given
if {[info exists ::env(CORE_SIDE_UM)] && $::env(CORE_SIDE_UM) ne ""} {
    set core_side $::env(CORE_SIDE_UM)
    puts [format "floorplan: core side frozen at %.2f um, %.1f%% utilization expected" \
        $core_side [expr {100.0 * ($final_cells + $macro_area) / $core_side / $core_side}]]
} else {
    set core_side $derived_side
}

# Snap core origin and side to whole sites and rows
# 30.24 um holds 63 sites of 0.48 um and 8 rows of 3.78 um.
set step 30.24
set core_side [expr {ceil($core_side / $step - 1e-6) * $step}]
set ring_depth [expr {ceil($::env(PAD_RING_DEPTH_UM) / $step - 1e-6) * $step}]
set pad_length [expr {$::env(PADS_ON_LONGEST_SIDE) * $::env(IO_WIDTH)}]
if {$core_side + 2 * ($ring_depth - $::env(IO_LENGTH) - $::env(IO_BONDPAD_SIZE) - $::env(IO_SEALRING_OFFSET)) < $pad_length} {
    error "floorplan: a core of $core_side um leaves too little room for $::env(PADS_ON_LONGEST_SIDE) pads on a side"
}

# Set die and core for the floorplan step
set die_side [expr {$core_side + 2 * $ring_depth}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_side $die_side]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $ring_depth $ring_depth \
    [expr {$ring_depth + $core_side}] [expr {$ring_depth + $core_side}]]
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"

# Keep the forwarded clock chain as written
# The chain's inverter, delay cells and driver set the out_clk edge against
# the port data, and placement would otherwise remove them as buffers.
set chain 0
foreach inst [$block getInsts] {
    if {[string match "*u_clock_forward.*" [$inst getName]]} {
        $inst setDoNotTouch 1
        incr chain
    }
}
if {$chain == 0} { error "floorplan: no clock_forward cells found" }
puts "floorplan: $chain clock_forward cells kept"
