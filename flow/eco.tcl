# Timing ECO on the routed database

set report_file $::env(ECO_REPORT)

# Read both corners and the routed layout
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] modes.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/make_tracks.tcl
source [file join [file dirname [info script]] route_layers.tcl]

# Apply a fault from tests/cases, when the stage itself is tested
if {[info exists ::env(ECO_CASE)] && $::env(ECO_CASE) ne ""} {
    puts "eco: applying $::env(ECO_CASE)"
    source $::env(ECO_CASE)
}

# Find the worst setup and hold slack over every scene
proc worst_slacks {} {
    set worst [dict create setup Inf hold Inf]
    foreach scene [get_scenes *] {
        foreach {check delay} {setup max hold min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes [get_name $scene] -sort_by_slack -group_path_count 1] 0]
            if {$path eq ""} { error "eco: no $check path in scene [get_name $scene]" }
            dict set worst $check [expr {min([dict get $worst $check], [get_property $path slack])}]
        }
    }
    return $worst
}

# Record each net's pins and their places
# A net whose record changes in the repair is routed again.
proc net_records {} {
    set records [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
        }
        dict set records [$net getName] [lsort $pins]
    }
    return $records
}

# Extract the wires and read them at both corners
# The technology's cut resistances and the extraction engine that matches
# the sign-off's coupling are set once. Each corner reads the wires at the
# sign-off's capacitance factor (slow 1.12, fast 0.88), in the scenes of both
# modes.
source [file join [file dirname [info script]] cut_resistance.tcl]
source $::env(EXTRACTION_TCL)
proc extract_wires {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $::env(ECO_REPORT)].spef
    write_spef $spef
    foreach {corner factor} {slow 1.12 fast 0.88} {
        set scaled [file rootname $::env(ECO_REPORT)]_$corner.spef
        scaled_spef $spef $scaled $factor
        foreach scene [list $corner shift_$corner] {
            read_spef -corner $scene $scaled
        }
    }
}

# Write a copy of the wires with the capacitance scaled
proc scaled_spef {source target factor} {
    set input [open $source r]
    set output [open $target w]
    set section ""
    while {[gets $input line] >= 0} {
        if {[regexp {^(\*D_NET\s+\S+\s+)(\S+)(.*)$} $line -> head total tail]} {
            set line "$head[expr {$total * $factor}]$tail"
        } elseif {[regexp {^(\*[A-Z_]+)} $line -> keyword]} {
            set section $keyword
        } elseif {$section eq "*CAP" && [regexp {^(\d+\s.*\s)(\S+)\s*$} $line -> head value]} {
            set line "$head[expr {$value * $factor}]"
        }
        puts $output $line
    }
    close $input
    close $output
}

# Find drivers over their load or slew limit as sign-off's slow corner sees them
# The slow corner already reads its wires at 1.12 times the nominal
# capacitance. A slew is judged at every pin of a net, so a slow load pin
# names the driver of its net. The pad pins that face the board carry its
# 8 pF and are left out.
proc capacitance_violators {} {
    set block [ord::get_db_block]
    set pins {}
    foreach check {max_capacitance max_slew} {
        with_output_to_variable text { report_check_types -$check -violators }
        foreach {match pin} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)} $text] {
            set owner [$block findInst [file dirname $pin]]
            if {[file tail $pin] eq "pad" && $owner ne "NULL" && [[$owner getMaster] isPad]} continue
            if {[get_property [get_pins $pin] direction] ne "output"} {
                set pin [get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]]
            }
            if {$pin ni $pins} { lappend pins $pin }
        }
    }
    return $pins
}

# Give an overloaded driver more drive
# A cell takes the next stronger drive of its family. A cell of the
# strongest, or a delay cell, keeps its delay and gets a buffer beside it
# that takes over its load.
proc relieve {pin} {
    set block [ord::get_db_block]
    set inst [$block findInst [file dirname $pin]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*_)(\d+)$} $master -> family strength] && ![string match sg13g2_dlygate* $master]} {
        foreach next {2 4 8 16} {
            if {$next <= $strength} continue
            set stronger [[ord::get_db] findMaster $family$next]
            if {$stronger ne "NULL"} {
                $inst swapMaster $stronger
                puts "eco: [$inst getName] from $master to $family$next"
                return
            }
        }
    }
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $pin]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_load_$name -net_name eco_load_$name
    puts "eco: [$inst getName] ($master) gets a buffer for its load"
}

# Judge the routed layout on extracted wires
extract_wires
set before [worst_slacks]
set overloaded [capacitance_violators]
puts "eco: before, [llength $overloaded] drivers over their load or slew limit at 1.12 times the capacitance"
puts [format "eco: before, worst setup %.3f ns, worst hold %.3f ns" [dict get $before setup] [dict get $before hold]]
set changed_nets 0
set added_cells 0

# Repair, place and route again what changed
# Only missed checks start a round, so a closed layout passes through
# unchanged. Filler cells come out for the placer and go back after.
if {[dict get $before setup] < 0 || [dict get $before hold] < 0 || [llength $overloaded] > 0} {
    set cells_before [llength [$block getInsts]]
    remove_fillers
    set records [net_records]
    global_route -start_incremental
    foreach pin $overloaded { relieve $pin }
    if {[dict get $before setup] < 0} { repair_timing -setup -setup_margin 0.05 }
    if {[dict get $before hold] < 0} { repair_timing -hold -hold_margin 0.05 }
    detailed_placement
    set after_records [net_records]
    dict for {name pins} $after_records {
        if {[dict exists $records $name] && [dict get $records $name] eq $pins} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr changed_nets
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc [file rootname $report_file]_drc.rpt
    filler_placement $::env(FILL_CELLS)
    global_connect
    set added_cells [expr {[llength [$block getInsts]] - $cells_before}]
    extract_wires
}
set after [worst_slacks]
set still_overloaded [capacitance_violators]
write_db $::env(ECO_ODB)

# Report the round
set channel [open $report_file w]
foreach line [list \
    [format "before: worst setup %.3f ns, worst hold %.3f ns" [dict get $before setup] [dict get $before hold]] \
    [format "after: worst setup %.3f ns, worst hold %.3f ns" [dict get $after setup] [dict get $after hold]] \
    [format "drivers over their load or slew limit at 1.12 times the capacitance: %d before, %d after" \
        [llength $overloaded] [llength $still_overloaded]] \
    [format "changed: %d nets routed again, %+d cells" $changed_nets $added_cells]] {
    puts $channel $line
    puts "eco: $line"
}
close $channel
report_scene_slacks "eco"
if {[dict get $after setup] < 0 || [dict get $after hold] < 0 || [llength $still_overloaded] > 0} {
    error "eco: FAIL, timing or loads still missed after the round"
}
