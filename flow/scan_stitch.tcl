# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 6

# Place the cells first when the flow has not
# With the pad ring every port is placed, so the flow skips its own placement
# without ports, and the chains need locations to be ordered by.
set unplaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
    puts "scan_stitch: placing $unplaced cells to order the chains by"
    global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# Find the roots of the clock domains
# Each link clock and the ring clock pass a test clock mux, whose output is the
# root of that domain in both modes. clk and its gated branches form the core
# domain.
set ::scan_roots [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {g_link\\?\[(\d)\\?\]\.u_clock_mux\.u_cell$} $name -> link]} {
        dict set ::scan_roots [[$inst findITerm X] getNet] link$link
    } elseif {[string match *u_ring_clock_mux.u_cell $name]} {
        dict set ::scan_roots [[$inst findITerm X] getNet] ring
    }
}
dict set ::scan_roots [[[$block findInst u_pad_clk] findITerm p2c] getNet] core
if {[dict size $::scan_roots] != 8} { error "scan_stitch: [dict size $::scan_roots] clock roots found, not 8" }

# Trace a clock net back to its domain root
# Clock gates are followed through CLK, buffers and inverters through A.
proc clock_domain {net} {
    set path {}
    while {![dict exists $::scan_roots $net]} {
        if {[info exists ::scan_domain_of_net($net)]} break
        lappend path $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "scan_stitch: clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "scan_stitch: clock net [$net getName] comes from [$inst getName], which is no buffer or gate"
        }
        set net [$input getNet]
    }
    if {[dict exists $::scan_roots $net]} {
        set domain [dict get $::scan_roots $net]
    } else {
        set domain $::scan_domain_of_net($net)
    }
    foreach step $path { set ::scan_domain_of_net($step) $domain }
    return $domain
}

# Collect the scan flops by domain, each synchronizer as one unit of two
# A unit is {flops x y}, with the first stage ahead of the second.
set stages [dict create]
set flop_count 0
set units [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    incr flop_count
    set name [$inst getName]
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {[regexp {^(.*)\.stage_([12])(\\?\[\d+\\?\])?(\$.*)?$} $name -> prefix stage index]} {
        dict set stages "$prefix$index" $stage $inst
        dict set stages "$prefix$index" domain $domain
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend units $domain [list [list $inst] $x $y]
}
dict for {key pair} $stages {
    if {![dict exists $pair 1] || ![dict exists $pair 2]} {
        error "scan_stitch: synchronizer $key has not both stages"
    }
    set first [dict get $pair 1]
    set second [dict get $pair 2]
    if {[clock_domain [[$second findITerm CLK] getNet]] ne [dict get $pair domain]} {
        error "scan_stitch: the stages of synchronizer $key have different clocks"
    }
    lassign [$first getLocation] x y
    dict lappend units [dict get $pair domain] [list [list $first $second] $x $y]
}
proc unit_flops {members} {
    set flops 0
    foreach unit $members { incr flops [llength [lindex $unit 0]] }
    return $flops
}

dict for {domain members} $units {
    puts "scan_stitch: domain $domain, [unit_flops $members] flops in [llength $members] units"
}
puts "scan_stitch: $flop_count scan flops, [dict size $stages] synchronizers kept as pairs"

# Order units from a start point, each time to the nearest one left
proc nearest_order {members x y} {
    set order {}
    while {[llength $members]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach unit $members {
            set distance [expr {abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set unit [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend order $unit
        lassign [lrange $unit 1 2] x y
    }
    return $order
}

# Find each chain's entry and exit
# Chain k enters from the core side of the linkK_data[0] pad and leaves through
# the scan input of the test mux in front of out_data[k].
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "link${chain}_data\[0\]"]
    if {$port eq "NULL"} { error "scan_stitch: no port link${chain}_data\[0\]" }
    set entry NULL
    foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { set entry [[$iterm getInst] findITerm p2c] }
    }
    if {$entry eq "NULL" || [$entry getNet] eq "NULL"} { error "scan_stitch: no core net behind link${chain}_data\[0\]" }
    dict set entries $chain $entry
    set exit_mux [$block findInst "u_core.g_scan_out\\\[$chain\\\].u_scan_out_mux.u_cell"]
    if {$exit_mux eq "NULL"} { error "scan_stitch: no scan output mux of chain $chain" }
    dict set exits $chain [$exit_mux findITerm A1]
}

# Order each link domain from lane 0's capture flop
# That flop stands by the entry pad and takes the link clock from the top of
# its tree, so the scan-in path needs the least hold delay in mode shift.
foreach chain [lsort -integer [dict keys $entries]] {
    if {![dict exists $units link$chain]} { error "scan_stitch: link $chain has no scan flops" }
    set first ""
    set rest {}
    foreach unit [dict get $units link$chain] {
        if {[regexp {u_link_rx\.lanes\\?\[0\\?\]} [[lindex $unit 0 0] getName]]} {
            set first $unit
        } else {
            lappend rest $unit
        }
    }
    if {$first eq ""} { error "scan_stitch: no lane 0 capture flop in link $chain" }
    lassign [lrange $first 1 2] x y
    set order [concat [list $first] [nearest_order $rest $x $y]]
    dict set segments $chain [list [list link$chain $order]]
    set last [lindex $order end]
    dict set segment_end $chain [lrange $last 1 2]
}

# Give the ring domain to the chain whose link flops end nearest to it
set ring_x 0.0
set ring_y 0.0
set ring_units [dict get $units ring]
foreach unit $ring_units {
    set ring_x [expr {$ring_x + [lindex $unit 1]}]
    set ring_y [expr {$ring_y + [lindex $unit 2]}]
}
set ring_x [expr {$ring_x / [llength $ring_units]}]
set ring_y [expr {$ring_y / [llength $ring_units]}]
set ring_chain 0
set best_distance Inf
dict for {chain end} $segment_end {
    set distance [expr {abs([lindex $end 0] - $ring_x) + abs([lindex $end 1] - $ring_y)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set ring_chain $chain
    }
}
lassign [dict get $segment_end $ring_chain] x y
set order [nearest_order $ring_units $x $y]
dict lappend segments $ring_chain [list ring $order]
dict set segment_end $ring_chain [lrange [lindex $order end] 1 2]
puts [format "scan_stitch: ring domain at (%.0f, %.0f) um on chain %d, whose link flops end at (%.0f, %.0f) um" \
    [expr {$ring_x / $dbu}] [expr {$ring_y / $dbu}] $ring_chain [expr {$x / $dbu}] [expr {$y / $dbu}]]

# Share the core flops out in horizontal bands, the highest chain on top
# Chain lengths differ by one flop at most. A band takes core units from the
# top down. A synchronizer pair that would overfill a band goes to the next.
set base [expr {$flop_count / $chain_count}]
set spare [expr {$flop_count % $chain_count}]
set band_order {}
dict for {chain end} $segment_end { lappend band_order [list $chain [lindex $end 1]] }
set band_order [lsort -integer -decreasing -index 1 $band_order]
set core_units [lsort -integer -decreasing -index 2 [dict get $units core]]
set carry {}
set rank 0
foreach item $band_order {
    set chain [lindex $item 0]
    set target [expr {$base + ($rank < $spare ? 1 : 0)}]
    incr rank
    set need $target
    foreach segment [dict get $segments $chain] { incr need -[unit_flops [lindex $segment 1]] }
    if {$need < 0} { error "scan_stitch: chain $chain holds more than $target flops before the core" }
    set band {}
    set left {}
    foreach unit [concat $carry $core_units] {
        set size [llength [lindex $unit 0]]
        if {$need > 0 && $size <= $need} {
            lappend band $unit
            incr need -$size
        } else {
            lappend left $unit
        }
    }
    if {$need > 0} { error "scan_stitch: chain $chain is $need flops short" }
    set carry {}
    set core_units $left
    dict set chain_targets $chain $target
    dict set bands $chain $band
}
if {[llength $core_units]} { error "scan_stitch: [llength $core_units] core units are left over" }

# Order each band in columns, west to east, up and down in turn
# The chain then ends at the east edge, near the output pads.
set column_width [expr {int($::env(SCAN_COLUMN_UM) * $dbu)}]
dict for {chain band} $bands {
    set keyed {}
    foreach unit $band {
        set column [expr {[lindex $unit 1] / $column_width}]
        set height [expr {$column % 2 ? [lindex $unit 2] : -[lindex $unit 2]}]
        lappend keyed [list $column $height $unit]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend order [lindex $item 2] }
    dict lappend segments $chain [list core $order]
}

# Join a data output into the chain, making the net when it has none
proc output_net {block inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain, with a lockup latch at every change of domain
# The latch is open while the clock of the last flop before it is low, so the
# next domain captures the data half a cycle after that flop launched it.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set lockup_count 0
set change_count 0
set lengths {}
set buffer_master [$db findMaster sg13g2_buf_2]
foreach chain [lsort -integer [dict keys $segments]] {
    # Split the entry pad's net into a lane branch and a scan-in branch
    # Each branch starts at a buffer of its own, and the pad's net between
    # them is kept from repairs. Shift mode needs about 3 ns of hold delay on
    # the scan-in path, which then stays on its own branch, while the lane
    # branch can still take the little hold delay that func may need.
    set entry_net [[dict get $entries $chain] getNet]
    set first_flop [lindex [lindex [lindex [lindex [dict get $segments $chain] 0] 1] 0] 0 0]
    lassign [$first_flop getLocation] x y
    set lane_loads {}
    foreach iterm [$entry_net getITerms] {
        if {[$iterm isInputSignal]} { lappend lane_loads $iterm }
    }
    set lane_buffer [odb::dbInst_create $block $buffer_master scan_lane_$chain]
    set lane_net [odb::dbNet_create $block scan_lane_${chain}_net]
    [$lane_buffer findITerm X] connect $lane_net
    foreach iterm $lane_loads {
        $iterm disconnect
        $iterm connect $lane_net
    }
    [$lane_buffer findITerm A] connect $entry_net
    set scan_in [odb::dbInst_create $block $buffer_master scan_in_$chain]
    [$scan_in findITerm A] connect $entry_net
    set source [odb::dbNet_create $block scan_in_${chain}_net]
    [$scan_in findITerm X] connect $source
    foreach cell [list $lane_buffer $scan_in] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
    }
    $entry_net setDoNotTouch 1
    set length 0
    set lockups 0
    set previous ""
    set previous_flop ""
    set domains {}
    foreach segment [dict get $segments $chain] {
        lassign $segment domain order
        lappend domains $domain
        if {$previous ne "" && $domain ne $previous} {
            set name scan_lockup_${chain}_$lockups
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            lassign [$previous_flop getLocation] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            [$latch findITerm D] connect $source
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            set high [odb::dbNet_create $block ${name}_high]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            set source [output_net $block $latch Q ${name}_q]
            incr lockups
        }
        foreach unit $order {
            foreach flop [lindex $unit 0] {
                [$flop findITerm SCD] connect $source
                set source [output_net $block $flop Q scan_chain_${chain}_$length]
                set previous_flop $flop
                incr length
            }
        }
        set previous $domain
    }

    # Hand the chain's end to its output mux, and drop the mux's tie cell
    set exit [dict get $exits $chain]
    set tied [$exit getNet]
    $exit disconnect
    $exit connect $source
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        if {[[$tie getMaster] getName] eq "sg13g2_tielo"} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
    }
    if {$length != [dict get $chain_targets $chain]} {
        error "scan_stitch: chain $chain has $length flops, not [dict get $chain_targets $chain]"
    }
    incr lockup_count $lockups
    incr change_count [expr {[llength $domains] - 1}]
    lappend lengths $length
    puts "scan_stitch: chain $chain: $length flops, $lockups lockup latches, domains [join $domains { > }]"
}

# Join the new cells to the supplies
global_connect

# Summarize
puts "scan_stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
    $lockup_count lockup latches, $change_count changes of domain"
