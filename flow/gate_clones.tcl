# Clock gate copies beside their registers

# Split every clock gate of more than eight registers into copies
# The tree builder puts a tree of its own behind a gate, up to five levels
# for one of 48 registers, which made the gated registers the latest of the
# tree and the whole tree later by the balance. A copy of the gate for each
# eight registers stands in their middle and drives them alone, so that a
# gated register sits one gate below a leaf of the main tree. Each copy
# takes the original's clock, enable and test enable.
set block [ord::get_db_block]
set gate_loads $::env(CLOCK_GATE_LOADS)
set gates 0
set copies 0
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {[$master getName] ne "sg13g2_slgcp_1"} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {[$iterm getInst] ne $gate} { lappend sinks $iterm }
        }
    }
    if {[llength $sinks] <= $gate_loads} continue
    incr gates

    # Order the sinks along rows, so that each copy takes neighbours
    set placed {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend placed [list $iterm $x $y]
    }
    set rows [expr {int(ceil(sqrt(double([llength $sinks]) / $gate_loads)))}]
    set by_y [lsort -integer -index 2 $placed]
    set per_row [expr {int(ceil(double([llength $by_y]) / $rows))}]
    set ordered {}
    for {set row 0} {$row < $rows} {incr row} {
        set band [lrange $by_y [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
        set band [lsort -integer -index 1 $band]
        if {$row % 2} { set band [lreverse $band] }
        lappend ordered {*}$band
    }

    # Keep the first eight on the gate, give each further eight a copy
    set clock_net [[$gate findITerm CLK] getNet]
    set enable_net [[$gate findITerm GATE] getNet]
    set test_net [[$gate findITerm SCE] getNet]
    set count [llength $ordered]
    for {set start $gate_loads} {$start < $count} {incr start $gate_loads} {
        set group [lrange $ordered $start [expr {$start + $gate_loads - 1}]]
        set index [expr {$start / $gate_loads}]
        set name "[$gate getName]_copy$index"
        set copy [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_gclk"]
        $net setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            lassign $entry iterm x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
        [$copy findITerm CLK] connect $clock_net
        [$copy findITerm GATE] connect $enable_net
        [$copy findITerm SCE] connect $test_net
        [$copy findITerm GCLK] connect $net
        incr copies
    }

    # Move the gate to the middle of its own eight
    set sum_x 0
    set sum_y 0
    foreach entry [lrange $ordered 0 [expr {$gate_loads - 1}]] {
        lassign $entry iterm x y
        incr sum_x $x
        incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / $gate_loads}] [expr {$sum_y / $gate_loads}]
}
global_connect
puts "gate copies: $gates gates of more than $gate_loads registers, $copies copies added"
