# Cut the clock of one core flop and rename it as a spare, without a tie cell

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_out_port.last_orbit* [$inst getName]]} {
        [$inst findITerm CLK] disconnect
        $inst rename spare_9_9_1
        break
    }
}
