# Timing of a saved stage, one mode and one corner

set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(STAGE)
set report_file $::env(TIMING_REPORT)

# Read one corner and the stage's layout
# One corner a session, because a generated clock's latency mixes the
# corners when several are loaded, and out_clk is one.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# Apply a fault from tests/cases, when the report itself is tested
if {[info exists ::env(STAGE_TIMING_CASE)] && $::env(STAGE_TIMING_CASE) ne ""} {
    puts "stage_timing: applying $::env(STAGE_TIMING_CASE)"
    source $::env(STAGE_TIMING_CASE)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate or extract the wires of the stage
set spef_file [file rootname $report_file].spef
source [file join [file dirname [info script]] parasitics.tcl]

# Sum the slacks of one check
proc slack_summary {delay} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "stage_timing: no $delay path in mode $::mode"
    }
    set worst [get_property [lindex $paths 0] slack]
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}

# Report worst and total slack of setup and hold
set channel [open $report_file w]
foreach {check delay} {setup max hold min} {
    lassign [slack_summary $delay] worst total failing
    set line [format "%s %s %s %s: WNS %.3f ns, TNS %.3f ns, %d failing endpoints" \
        $stage $mode $corner $check $worst $total $failing]
    puts "stage_timing: $line"
    puts $channel $line
}

# Count the cells and the hold buffers, once for the stage
if {$mode eq "func" && $corner eq "slow"} {
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set hold_area 0.0
    set cell_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {![string match CORE* $type] || $type eq "CORE_SPACER"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
        }
    }
    set hold_share [expr {100.0 * $hold_area / $cell_area}]
    set hold_state [expr {$hold_share < 8.0 ? "met" : "MISSED"}]
    set line [format "%s cells: %d standard cells, %.0f um2, hold buffers %.0f um2 (%.2f%%, limit 8%%, %s)" \
        $stage $cell_count $cell_area $hold_area $hold_share $hold_state]
    puts "stage_timing: $line"
    puts $channel $line
    if {$hold_state ne "met"} {
        close $channel
        error "stage_timing: FAIL hold buffers take $hold_share% of the cell area"
    }
}

# Count slew, capacitance and fanout violations
# The pad pins that face the board carry its 8 pF, beyond the pad library's
# own limits, and are counted apart.
set counts {}
set board_pins {}
foreach check {max_slew max_capacitance max_fanout} {
    with_output_to_variable text { report_check_types -$check -violators }
    set count 0
    foreach {match pin} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)} $text] {
        set owner [$block findInst [file dirname $pin]]
        if {[file tail $pin] eq "pad" && $owner ne "NULL" && [[$owner getMaster] isPad]} {
            dict set board_pins $pin 1
        } else {
            incr count
        }
    }
    lappend counts $count
}
set line [format "%s %s %s electrical: %d slew, %d capacitance, %d fanout violations, besides %d board-side pad pins" \
    $stage $mode $corner {*}$counts [dict size $board_pins]]
puts "stage_timing: $line"
puts $channel $line

# Print the worst paths
foreach delay {max min} {
    with_output_to_variable paths {
        report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 3 \
            -format full_clock_expanded
    }
    puts $channel "\n$paths"
}
close $channel
