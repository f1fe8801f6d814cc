# ECO 1 on the routed database of release 1.0

set report_file $::env(ECO_REPORT)
set db [ord::get_db]

# Read both corners and the routed layout
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join $::env(PROJECT_ROOT) flow modes.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/make_tracks.tcl
source [file join $::env(PROJECT_ROOT) flow route_layers.tcl]
source $::env(ECO_CHANGES)
puts "eco1: [llength $eco_cells] cells, [llength $eco_nets] nets and [llength $eco_reconnect] changed register inputs to apply"

# Record each signal net's pins and their places
# A net whose record changes is routed again.
proc net_records {} {
    set records [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
        }
        foreach bterm [$net getBTerms] { lappend pins "port/[$bterm getName]" }
        dict set records [$net getName] [lsort $pins]
    }
    return $records
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco1: no cell $name in the layout" }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: cell [$inst getName] has no pin $pin" }
    return $iterm
}

# The net that a change list reference names
proc reference_net {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        net {
            set net [$block findNet [lindex $args 0]]
        }
        driver - pin {
            lassign $args name pin
            set net [[find_iterm [find_inst $name] $pin] getNet]
        }
        default { error "eco1: unknown reference $kind" }
    }
    if {$net eq "NULL" || $net eq ""} { error "eco1: reference $kind $args has no net" }
    return $net
}

# Collect the cells of a fan-in cone, up to registers, clock gates, macros and pads
proc fanin_cone {iterms} {
    set cone [dict create]
    set stack {}
    foreach iterm $iterms { lappend stack [$iterm getNet] }
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[dict exists $cone [$inst getName]] || [$master isSequential] || ![$master isCore]} continue
        dict set cone [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend stack [$iterm getNet] }
        }
    }
    return $cone
}

# Record the start
set records [net_records]

# Find the old cones of the changed registers
set changed_iterms {}
foreach change $eco_reconnect {
    lassign $change name pin
    lappend changed_iterms [find_iterm [find_inst $name] $pin]
}
set old_cone [fanin_cone $changed_iterms]
puts "eco1: the changed registers' old cones hold [dict size $old_cone] cells"

# Take the fill out for the placer, and open the incremental route
remove_fillers
global_route -start_incremental

# Create the new cells and nets
set kept [dict create]
foreach inst [$block getInsts] { dict set kept [$inst getName] 1 }
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco1: no cell type $master_name" }
    if {[$block findInst $name] ne "NULL"} { error "eco1: cell $name is already in the layout" }
    lappend new_insts [odb::dbInst_create $block $master $name]
}
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} { error "eco1: net $name is already in the layout" }
    odb::dbNet_create $block $name
}

# Connect the new cells
foreach connection $eco_pins {
    lassign $connection name pin kind
    [find_iterm [find_inst $name] $pin] connect [reference_net $kind {*}[lrange $connection 3 end]]
}

# Place each new cell at the centre of its connections
# Nets of more than 30 pins (clock, reset, scan enable) do not pull. The new
# cells start at the centre of their placed neighbours and settle in a few
# rounds, then the legalizer finds them free sites with every other cell
# locked.
set status [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $kept [$inst getName]]} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
set positions [dict create]
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 30} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $positions $name]} {
                    lassign [dict get $positions $name] x y
                } elseif {[$neighbour isPlaced]} {
                    lassign [$neighbour getLocation] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            dict set positions [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $positions [$inst getName]]} { error "eco1: new cell [$inst getName] has no placed neighbour" }
    lassign [dict get $positions [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement
set displacement 0.0
set worst_displacement 0.0
foreach inst $new_insts {
    lassign [dict get $positions [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
    set displacement [expr {$displacement + $distance}]
    set worst_displacement [expr {max($worst_displacement, $distance)}]
}
puts [format "eco1: placed %d new cells, %.1f um from their centres on average, %.1f um at most" \
    [llength $new_insts] [expr {$displacement / max(1, [llength $new_insts])}] $worst_displacement]

# Drive the new clock gates' flops through leaf buffers of eight at most
# The tree is not built again, so a new gate with more sinks than the tree's
# leaves gets buffers of its own, each placed at the centre of its group.
set clock_buffers {}
foreach inst $new_insts {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set gated [[find_iterm $inst GCLK] getNet]
    $gated setSigType CLOCK
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] <= 8} continue
    set groups [expr {([llength $sinks] + 7) / 8}]
    set sinks [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $sinks]
    set size [expr {([llength $sinks] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name "eco1_clkbuf_${group}_[regsub -all {[^A-Za-z0-9]} [$gated getName] _]"
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [find_iterm $buffer A] connect $gated
        [find_iterm $buffer X] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        lappend clock_buffers $buffer
        lappend new_insts $buffer
    }
    puts "eco1: clock gate [$inst getName] drives [llength $sinks] flops through $groups leaf buffers"
}
if {[llength $clock_buffers]} { detailed_placement }

# Move each new input onto the nearest net of its source's buffer tree
# Repeaters of the old cones that now drive new cells stay, and the rest of
# them fall dead below. Only kept buffers count as the tree, since a new
# buffer's input could otherwise land on its own output. Clock pins keep the
# net they were given.
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || ![dict exists $::kept [$inst getName]]} {
            return $net
        }
        set net [[find_iterm $inst A] getNet]
    }
}

proc tree_nets {root} {
    set nets [list $root]
    set index 0
    while {$index < [llength $nets]} {
        set net [lindex $nets $index]
        incr index
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
                && [dict exists $::kept [$inst getName]]} {
                set output [[find_iterm $inst X] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            }
        }
    }
    return $nets
}

set new_names [dict create]
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
set trees [dict create]
set moved_inputs 0
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {[$net getSigType] ne "SIGNAL" || [string match eco1_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [dict exists $new_names [[$driver getInst] getName]]} continue
        set root [tree_root $net]
        if {![dict exists $trees [$root getName]]} { dict set trees [$root getName] [tree_nets $root] }
        set best $net
        set best_distance Inf
        foreach candidate [dict get $trees [$root getName]] {
            set source [$candidate getFirstOutput]
            if {$source eq "NULL"} continue
            lassign [[$source getInst] getLocation] source_x source_y
            set gap [expr {abs($source_x - $x) + abs($source_y - $y)}]
            if {$gap < $best_distance} {
                set best_distance $gap
                set best $candidate
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr moved_inputs
        }
    }
}
puts "eco1: $moved_inputs new inputs moved onto a nearer net of their source's tree"

# Move the changed registers onto their new cones
foreach connection $eco_reconnect {
    lassign $connection name pin kind
    set iterm [find_iterm [find_inst $name] $pin]
    $iterm disconnect
    $iterm connect [reference_net $kind {*}[lrange $connection 3 end]]
}

# Remove what drives nothing any more
# Only cells of the old cones can fall dead, and a removed cell can leave its
# own drivers dead, so the sweep runs until nothing changes.
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    dict for {name inst} $old_cone {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads > 0} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
        }
        lappend removed "$name [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
        dict unset old_cone $name
        set sweeping 1
    }
}
puts "eco1: removed [llength $removed] cells of the old cones"

# Trace the scan chains from their entry pads
# A chain element is a scan flop (entered at SCD) or a lockup latch (at D).
# Buffers, inverter pairs and delay cells on the way are passed through.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
            lappend found [list $inst $iterm]
        } elseif {$pin eq "A1" && [string match *u_scan_out_mux.u_cell [$inst getName]]} {
            lappend found [list $inst exit]
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [concat $found [scan_loads [$output getNet]]]
                }
            }
        }
    }
    return $found
}

set chains {}
for {set chain 0} {$chain < 6} {incr chain} {
    set port [$block findBTerm "link${chain}_data\[0\]"]
    set net NULL
    foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { set net [[[$iterm getInst] findITerm p2c] getNet] }
    }
    if {$net eq "NULL"} { error "eco1: no scan entry behind link${chain}_data\[0\]" }
    set elements {}
    while {1} {
        set loads {}
        foreach load [scan_loads $net] {
            if {[lsearch -exact $new_insts [lindex $load 0]] < 0} { lappend loads $load }
        }
        if {[llength $loads] != 1} { error "eco1: chain $chain forks or stops after [llength $elements] elements" }
        lassign [lindex $loads 0] inst iterm
        if {$iterm eq "exit"} break
        lappend elements [list $inst $iterm]
        set net [[find_iterm $inst Q] getNet]
    }
    lappend chains $elements
}

# Share the new flops out so that the chains stay equal within one flop
set new_flops {}
foreach name $eco_new_flops { lappend new_flops [find_inst $name] }
set lengths {}
set total [llength $new_flops]
foreach elements $chains {
    set flops 0
    foreach element $elements {
        if {![string match scan_lockup_* [[lindex $element 0] getName]]} { incr flops }
    }
    lappend lengths $flops
    incr total $flops
}
set base [expr {$total / 6}]
set spare [expr {$total % 6}]
set shares {}
set order [lsort -integer -decreasing -indices $lengths]
foreach chain {0 1 2 3 4 5} { lappend shares 0 }
foreach chain $order {
    set target [expr {$base + ($spare > 0 ? 1 : 0)}]
    if {$spare > 0} { incr spare -1 }
    set share [expr {$target - [lindex $lengths $chain]}]
    if {$share < 0} { error "eco1: chain $chain is already longer than $target flops" }
    lset shares $chain $share
}
puts "eco1: chain lengths $lengths, new flops shared out as $shares"

# Insert each chain's share before the core flop nearest to the new flops
# Only links between two flops behind the chain's last lockup latch qualify,
# which are in the core domain, and never the second stage of a synchronizer.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set waiting $new_flops
set stitched {}
foreach chain {0 1 2 3 4 5} {
    set share [lindex $shares $chain]
    if {$share == 0} continue
    set elements [lindex $chains $chain]
    set last_latch -1
    for {set index 0} {$index < [llength $elements]} {incr index} {
        if {[string match scan_lockup_* [[lindex $elements $index 0] getName]]} { set last_latch $index }
    }
    set best ""
    set best_distance Inf
    for {set index [expr {$last_latch + 2}]} {$index < [llength $elements]} {incr index} {
        lassign [lindex $elements $index] inst iterm
        if {[regexp {\.stage_2(\\?\[\d+\\?\])?(\$.*)?$} [$inst getName]]} continue
        foreach flop $waiting {
            set gap [distance $inst $flop]
            if {$gap < $best_distance} {
                set best_distance $gap
                set best $index
            }
        }
    }
    if {$best eq ""} { error "eco1: chain $chain has no core link to insert into" }
    lassign [lindex $elements $best] next next_iterm
    set group {}
    set anchor $next
    for {set count 0} {$count < $share} {incr count} {
        set nearest ""
        set nearest_distance Inf
        foreach flop $waiting {
            if {[distance $anchor $flop] < $nearest_distance} {
                set nearest_distance [distance $anchor $flop]
                set nearest $flop
            }
        }
        set group [linsert $group 0 $nearest]
        set waiting [lsearch -all -inline -not -exact $waiting $nearest]
        set anchor $nearest
    }
    set net [$next_iterm getNet]
    $next_iterm disconnect
    foreach flop $group {
        [find_iterm $flop SCD] connect $net
        set net [[find_iterm $flop Q] getNet]
    }
    $next_iterm connect $net
    puts "eco1: chain $chain takes [llength $group] new flops before [$next getName]"
    lappend stitched [$next getName]
}

# Join the scan enable of each new flop to that of its nearest scan flop
foreach flop $new_flops {
    set nearest ""
    set nearest_distance Inf
    foreach inst [$block getInsts] {
        if {$inst eq $flop || [lsearch -exact $new_flops $inst] >= 0 || [$inst findITerm SCE] eq "NULL"} continue
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set gap [distance $inst $flop]
        if {$gap < $nearest_distance} {
            set nearest_distance $gap
            set nearest $inst
        }
    }
    [find_iterm $flop SCE] connect [[find_iterm $nearest SCE] getNet]
}

# Hold every kept cell and every net whose pins did not change
# The repair may then only buffer and size the new cells and the new and
# changed nets.
proc changed_net_names {records} {
    set names {}
    dict for {name pins} [net_records] {
        if {[dict exists $records $name] && [dict get $records $name] eq $pins} continue
        lappend names $name
    }
    return $names
}

proc hold_kept {records new_names} {
    set changed [dict create]
    foreach name [changed_net_names $records] { dict set changed $name 1 }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        $net setDoNotTouch [expr {![dict exists $changed [$net getName]]}]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        $inst setDoNotTouch [expr {![dict exists $new_names [$inst getName]]}]
    }
    return [dict size $changed]
}

proc release_kept {} {
    foreach net [[ord::get_db_block] getNets] { $net setDoNotTouch 0 }
    foreach inst [[ord::get_db_block] getInsts] { $inst setDoNotTouch 0 }
}

# Repair the new and changed nets on placement estimates
set held [hold_kept $records $new_names]
puts "eco1: $held new and changed nets open to the repair, every other net and kept cell held"
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.5
repair_timing -hold -hold_margin 0.1
set new_names [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $kept [$inst getName]]} {
        dict set new_names [$inst getName] 1
        $inst setPlacementStatus PLACED
    }
}
puts "eco1: the repair leaves [dict size $new_names] new cells, against [llength $eco_cells] in the change list"
detailed_placement
release_kept

# Route again every net whose pins changed since the start
# The incremental router takes the nets whose wires are gone.
proc route_changed {records report_file} {
    set block [ord::get_db_block]
    set count 0
    foreach name [changed_net_names $records] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "eco1: $count nets to route again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc [file rootname $report_file]_drc.rpt
}
route_changed $records $report_file

# Cut resistances from the technology LEF
# The layout database carries the via resistances that the flow's wire
# estimates use (a tenth of the technology's). The ECO is judged with the
# technology's, since the flow's own would make setup look better than the
# sign-off sees it.
set tech_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set lef_file [open $tech_lef]
set layer ""
set cut 0
set cuts 0
foreach line [split [read $lef_file] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "eco1: cut layer $layer at $ohms ohm"
        incr cuts
        set cut 0
    }
}
close $lef_file
if {$cuts < 7} { error "eco1: only $cuts cut layers with a resistance in $tech_lef" }

# Extract the wires and read them as the sign-off does
# The slow corner takes 1.12 times the nominal capacitance and the fast one
# 0.88 times, as the sign-off's RC corners do.
source $::env(EXTRACTION_TCL)
proc extract_corners {report_file round} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $report_file]_$round.spef
    write_spef $spef
    foreach {corner factor} {slow 1.12 fast 0.88} {
        set scaled [file rootname $report_file]_${round}_$corner.spef
        exec python3 [file join $::env(PROJECT_ROOT) flow spef_scale.py] --in $spef --out $scaled --factor $factor
        foreach scene [list $corner shift_$corner] {
            read_spef -corner $scene $scaled
        }
    }
}

proc worst_slacks {} {
    set worst [dict create setup Inf hold Inf]
    foreach scene [get_scenes *] {
        foreach {check delay} {setup max hold min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes [get_name $scene] -sort_by_slack -group_path_count 1] 0]
            if {$path eq ""} { error "eco1: no $check path in scene [get_name $scene]" }
            dict set worst $check [expr {min([dict get $worst $check], [get_property $path slack])}]
        }
    }
    return $worst
}

# Repair what the routed wires still miss, on the new and changed nets only
# Up to two rounds, each placed and routed again like the first.
set margin_setup 0.1
set margin_hold 0.05
for {set round 1} {$round <= 3} {incr round} {
    extract_corners $report_file $round
    report_scene_slacks "eco1 routed $round"
    set worst [worst_slacks]
    puts [format "eco1: routed round %d, worst setup %.3f ns, worst hold %.3f ns" $round \
        [dict get $worst setup] [dict get $worst hold]]
    if {[dict get $worst setup] >= $margin_setup && [dict get $worst hold] >= $margin_hold} break
    if {$round == 3} break
    global_route -start_incremental
    hold_kept $records $new_names
    if {[dict get $worst setup] < $margin_setup} { repair_timing -setup -setup_margin [expr {2 * $margin_setup}] }
    if {[dict get $worst hold] < $margin_hold} { repair_timing -hold -hold_margin [expr {2 * $margin_hold}] }
    foreach inst [$block getInsts] {
        if {![dict exists $kept [$inst getName]]} {
            dict set new_names [$inst getName] 1
            if {[$inst getPlacementStatus] ne "PLACED"} { $inst setPlacementStatus PLACED }
        }
    }
    detailed_placement
    release_kept
    route_changed $records $report_file
}
foreach inst [$block getInsts] {
    if {![dict exists $kept [$inst getName]]} { dict set new_names [$inst getName] 1 }
}

# Fill the rows again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
dict for {name value} $status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $value }
}
write_db $::env(ECO_ODB)

# Report the change
set changed_nets [llength [changed_net_names $records]]
set channel [open $report_file w]
foreach line [list \
    "cells: [llength $eco_cells] in the change list, [dict size $new_names] added in all, [llength $removed] removed" \
    "nets: $changed_nets routed again" \
    [format "timing: worst setup %.3f ns, worst hold %.3f ns, extracted with the technology's cut resistances and the sign-off's capacitance factors" \
        [dict get $worst setup] [dict get $worst hold]] \
    "scan: new flops before [join $stitched {, }]"] {
    puts $channel $line
    puts "eco1: $line"
}
foreach line $removed { puts $channel "removed: $line" }
close $channel
if {[dict get $worst setup] < 0 || [dict get $worst hold] < 0} {
    error "eco1: FAIL, timing still missed after the repair rounds"
}
