# Spare cells for metal-only changes

# Spread small groups of spare cells over the core
# Each group stands at a point of an even grid over the core, off the
# macros and their halos, and holds the cells that a later metal-only fix
# is most likely to need. Their inputs are tied low by the group's own tie
# cells, the flop's clock included, so they never switch.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set grid $::env(SPARE_GRID)
set halo [expr {round($::env(MACRO_HALO_UM) * [$block getDbUnitsPerMicron])}]
set spare_masters {
    sg13g2_inv_1 sg13g2_inv_1 sg13g2_inv_4 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
    sg13g2_mux2_1 sg13g2_buf_1 sg13g2_buf_4 sg13g2_sdfrbpq_1
}

# Macro boxes with their halos
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc spare_blocked {x y blocked} {
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Place the groups
set step_x [expr {([$core xMax] - [$core xMin]) / $grid}]
set step_y [expr {([$core yMax] - [$core yMin]) / $grid}]
set groups 0
set cells 0
for {set column 0} {$column < $grid} {incr column} {
    for {set row 0} {$row < $grid} {incr row} {
        set x [expr {[$core xMin] + $step_x * $column + $step_x / 2}]
        set y [expr {[$core yMin] + $step_y * $row + $step_y / 2}]
        if {[spare_blocked $x $y $blocked]} continue
        set group "spare_${column}_${row}"

        # spare cells, inputs tied low
        # A tie cell serves at most eight inputs, the library's fanout limit.
        set offset 0
        set ties 0
        set loads 8
        set tie_nets {}
        foreach master_name $spare_masters {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${group}_[incr offset]]
            $inst setLocation [expr {$x + $offset * 4000}] $y
            $inst setPlacementStatus PLACED
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                if {$loads == 8} {
                    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${group}_tie[incr ties]]
                    $tie setLocation [expr {$x + $offset * 4000}] [expr {$y + 3780}]
                    $tie setPlacementStatus PLACED
                    set tie_net [odb::dbNet_create $block ${group}_low$ties]
                    [$tie findITerm L_LO] connect $tie_net
                    set_dont_touch [get_cells [$tie getName]]
                    lappend tie_nets [$tie_net getName]
                    set loads 0
                    incr cells
                }
                [$inst findITerm [$mterm getName]] connect $tie_net
                incr loads
            }

            # leave the flop free, since the tree builder stops on a flop that repair may not touch
            if {![string match *dfr* $master_name]} {
                set_dont_touch [get_cells [$inst getName]]
            }
            incr cells
        }
        foreach net_name $tie_nets {
            set_dont_touch [get_nets $net_name]
        }
        incr groups
    }
}
global_connect
puts "spares: $cells cells in $groups groups on a $grid by $grid grid"
