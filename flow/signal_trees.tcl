# Reset and scan enable trees

set block [ord::get_db_block]

# Group at most eight loads a buffer, as the cells' fanout limit allows
# The flow sources this file inside a procedure, so the settings that the
# procedures below share are global.
set ::signal_tree_fanout 8
set ::signal_tree_masters [list sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16]

# Bound the span of each level's groups, half perimeter in um
# A leaf group stays within about two rows of flops' reach, and each level
# above spans about three times its children, so that no sink far from its
# group draws a long wire.
set ::signal_tree_spans [list 120 360 1080 1e9]

# Find the roots
# Each reset synchronizer drives its domain through its bypass mux, and the
# scan enable pad drives every scan flop.
set roots {}
foreach inst [$block getInsts] {
    if {[string match *u_bypass [$inst getName]] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        lappend roots [$inst findITerm X]
    }
}
if {[llength $roots] != 8} { error "signal_trees: [llength $roots] reset synchronizers found, not 8" }
set scan_pad [$block findInst u_pad_scan_en]
if {$scan_pad eq "NULL"} { error "signal_trees: no scan enable pad" }
lappend roots [$scan_pad findITerm p2c]

# Take out the buffers and inverters on a net
# Synthesis and timing-driven placement buffer these nets as chains. Each
# sink is kept with the parity of the inverters above it.
proc collect_sinks {net parity} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$inst isDoNotTouch] && [regexp {^sg13g2_(buf|inv)_} $master]} {
            set output [$inst findITerm Y]
            if {$output eq "NULL"} { set output [$inst findITerm X] }
            set below [$output getNet]
            set next [expr {[string match sg13g2_inv_* $master] ? !$parity : $parity}]
            if {$below ne "NULL"} { lappend sinks {*}[collect_sinks $below $next] }
            lappend ::signal_tree_removed [list $inst $below]
        } else {
            lappend sinks [list $iterm $parity]
        }
    }
    return $sinks
}

proc flatten_net {root} {
    set block [ord::get_db_block]
    set net [$root getNet]
    set ::signal_tree_removed {}
    set sinks [collect_sinks $net 0]
    foreach item $::signal_tree_removed {
        lassign $item inst below
        odb::dbInst_destroy $inst
        if {$below ne "NULL"} { odb::dbNet_destroy $below }
    }
    set inverted {}
    foreach sink $sinks {
        lassign $sink iterm parity
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        if {$parity} { lappend inverted $iterm } else { $iterm connect $net }
    }
    set roots [list $root]
    if {[llength $inverted]} {
        set name "signal_tree_[regsub -all {[^A-Za-z0-9_]} [[$root getInst] getName] _]_invert"
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] $name]
        set low [odb::dbNet_create $block ${name}_net]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $low
        lassign [[$root getInst] getLocation] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        lappend ::signal_tree_buffers $inverter
        foreach iterm $inverted { $iterm connect $low }
        lappend roots [$inverter findITerm Y]
    }
    return [list [llength $::signal_tree_removed] $roots]
}

# Split loads into groups of at most the fanout limit and a given span
# The set is halved across its longer side until each part fits. A cut by
# count keeps whole groups on one side, so that few buffers are needed.
proc split_loads {loads fanout span} {
    set count [llength $loads]
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $fanout && $width + $height <= $span} { return [list $loads] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    if {$count <= $fanout} {
        set cut [expr {$count / 2}]
    } else {
        set groups [expr {($count + $fanout - 1) / $fanout}]
        set cut [expr {(($groups + 1) / 2) * $fanout}]
        if {$cut >= $count} { set cut [expr {$count / 2}] }
    }
    return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $fanout $span] \
        [split_loads [lrange $sorted $cut end] $fanout $span]]
}

# Build one tree, level by level from the sinks up
# Each group gets a buffer at its centre, which detailed placement makes
# legal. The buffers stay out of buffer removal and resizing.
proc build_tree {root} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set net [$root getNet]
    set name [$net getName]
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $root || ![$iterm isInputSignal]} continue
        if {[string match signal_tree_*_invert [[$iterm getInst] getName]]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
    }
    set sink_count [llength $loads]
    if {$sink_count == 0} { error "signal_trees: $name has no loads" }
    set base [regsub -all {[^A-Za-z0-9_]} [[$root getInst] getName] _]
    set level 0
    set buffer_count 0
    while {[llength $loads] > $::signal_tree_fanout} {
        set master [$db findMaster [lindex $::signal_tree_masters [expr {min($level, [llength $::signal_tree_masters] - 1)}]]]
        set span [expr {[lindex $::signal_tree_spans [expr {min($level, [llength $::signal_tree_spans] - 1)}]] * $dbu}]
        set next {}
        set index 0
        foreach group [split_loads $loads $::signal_tree_fanout $span] {
            set buffer_name "signal_tree_${base}_${level}_$index"
            set buffer [odb::dbInst_create $block $master $buffer_name]
            set output_net [odb::dbNet_create $block ${buffer_name}_net]
            [$buffer findITerm X] connect $output_net
            set sum_x 0
            set sum_y 0
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $output_net
                set sum_x [expr {$sum_x + [lindex $load 1]}]
                set sum_y [expr {$sum_y + [lindex $load 2]}]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set input [$buffer findITerm A]
            $input connect $net
            lappend ::signal_tree_buffers $buffer
            lappend next [list $input $x $y]
            incr index
            incr buffer_count
        }
        set loads $next
        incr level
    }
    puts [format "signal_trees: %s, %d sinks, %d buffers in %d levels" $name $sink_count $buffer_count $level]
}

set ::signal_tree_buffers {}
foreach root $roots {
    lassign [flatten_net $root] removed tree_roots
    puts "signal_trees: [[$root getNet] getName], $removed buffers and inverters taken out"
    foreach tree_root $tree_roots { build_tree $tree_root }
}
foreach buffer $::signal_tree_buffers { $buffer setDoNotTouch 1 }
global_connect
