# Lane capture flops and link clock muxes by their pads

# Move each cell to the core edge in front of its pad
# The lanes arrive 1.0 ns after the link clock at the pins, so their capture
# flops must sit by the pads and take the clock straight from the link's
# clock mux (specification, Link inputs). Placement pulls the flops towards
# the deframer that reads them, up to 1 mm away, so they and the mux are
# moved here, with each chain's two entry buffers beside lane 0, and detailed
# placement makes them legal.
set block [ord::get_db_block]

proc move_to_pad {inst pad_name} {
    set block [ord::get_db_block]
    set core_box [$block getCoreArea]
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    set pad [$block findInst $pad_name]
    if {$pad eq "NULL"} { error "lane_place: no pad $pad_name" }
    lassign [[$pad findITerm p2c] getAvgXY] found pad_x pad_y
    set x [expr {min(max($pad_x, [$core_box xMin] + $margin), [$core_box xMax] - $margin)}]
    set y [expr {min(max($pad_y, [$core_box yMin] + $margin), [$core_box yMax] - $margin)}]
    $inst setLocation $x $y
}

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {g_link\\?\[(\d)\\?\]\.u_link_rx\.lanes\\?\[(\d)\\?\]} $name -> link lane]} {
        move_to_pad $inst "g_link_pad\\\[$link\\\].g_lane\\\[$lane\\\].u_pad"
        incr moved
    } elseif {[regexp {g_link\\?\[(\d)\\?\]\.u_clock_mux\.u_cell$} $name -> link]} {
        move_to_pad $inst u_pad_link${link}_clk
        incr moved
    } elseif {[regexp {^scan_(in|lane)_(\d)$} $name -> kind link]} {
        move_to_pad $inst "g_link_pad\\\[$link\\\].g_lane\\\[0\\\].u_pad"
        incr moved
    }
}
if {$moved != 42} { error "lane_place: moved $moved cells, not 24 lane flops, 6 clock muxes and 12 entry buffers" }
puts "lane_place: 24 lane capture flops, 6 link clock muxes and 12 entry buffers moved to their pads"
