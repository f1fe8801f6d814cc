# Placed layout checks and timing

set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "place_checks: FAIL $message"
}

# Read the slow corner and the placed layout
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Apply a fault from tests/cases, when the checks themselves are tested
if {[info exists ::env(PLACE_CHECKS_CASE)] && $::env(PLACE_CHECKS_CASE) ne ""} {
    puts "place_checks: applying $::env(PLACE_CHECKS_CASE)"
    source $::env(PLACE_CHECKS_CASE)
}

# Refuse any query in the constraints that finds nothing
# Each query of the SDC runs through this wrapper while it is read, so a
# name that matches no port, pin, cell, net or clock stops the check.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ::place_checks_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::place_checks_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            fail "constraint query QUERY $args matches nothing"
        }
        return $found
    }]
}
puts "place_checks: reading $::env(SDC) for mode $mode"
set ::clock_tree_built 0
read_sdc $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ""
    rename ::place_checks_$query $query
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Check that every endpoint is constrained and every register clocked
# Scan data pins stay open until the chains are stitched, and the port of
# out_clk is that clock's own source. Both are counted apart.
# Spare flops have their clock tied low and are counted apart too.
with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set channel [open $report_dir/check_setup_$mode.txt w]
puts $channel $setup_text
close $channel
set clock_ports {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
}
set open_scan 0
set cut_scan 0
set spare_flops 0
set section ""
foreach line [split $setup_text \n] {
    if {[regexp {^Warning: (.*)} $line -> problem]} {
        set section other
        if {[string match "*unconstrained endpoint*" $problem]} { set section endpoints }
        if {[string match "*unclocked register*" $problem]} { set section unclocked }
        if {$section eq "other"} { fail "$mode: $problem" }
    } elseif {$section eq "unclocked" && [regexp {^\s+(\S+)$} $line -> clock_pin]} {
        # A spare flop's clock is tied low by its group's tie cell
        set inst [$block findInst [file dirname $clock_pin]]
        set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [file tail $clock_pin]] getNet]}]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {[regexp {^spare_\d+_\d+_\d+$} [file dirname $clock_pin]] && $driver ne "NULL"
            && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
            incr spare_flops
            continue
        }
        fail "$mode: unclocked register pin $clock_pin"
    } elseif {$section eq "endpoints" && [regexp {^\s+(\S+)$} $line -> endpoint]} {
        if {$endpoint in $clock_ports} continue
        if {[regexp {^(.*)/SCD$} $endpoint -> owner]} {
            set inst [$block findInst $owner]
            set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm SCD] getNet]}]
            if {$inst ne "NULL" && $net eq "NULL"} {
                incr open_scan
                continue
            }
            # The constraints of func cut each chain's scan-in path
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
                   && ![string match scan_in_* [[$driver getInst] getName]]} {
                set input [[[$driver getInst] findITerm A] getNet]
                set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
            }
            if {$mode eq "func" && $driver ne "NULL" && [string match scan_in_* [[$driver getInst] getName]]} {
                incr cut_scan
                continue
            }
        }
        fail "$mode: unconstrained endpoint $endpoint"
    }
}
if {$open_scan} { puts "place_checks: $mode: $open_scan scan data pins open, to be stitched" }
if {$spare_flops} { puts "place_checks: $mode: $spare_flops spare flops with their clock tied low" }
if {$cut_scan} { puts "place_checks: $mode: $cut_scan scan-in pins behind the chains' entry buffers, cut in func" }

# Report the worst paths and totals
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
set total_setup [sta::total_negative_slack -max]
set channel [open $report_dir/timing_$mode.txt w]
puts $channel [format "mode %s, slow corner, placed, ideal clocks" $mode]
puts $channel [format "setup WNS %.3f TNS %.3f hold WNS %.3f" $worst_setup $total_setup $worst_hold]
close $channel
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    >> $report_dir/timing_$mode.txt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report_dir/timing_$mode.txt
puts [format "place_checks: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
    $mode $worst_setup $total_setup $worst_hold]

# Check the layout itself once, in mode func
if {$mode eq "func"} {

    # Check that every cell is placed legally
    if {[catch {check_placement -verbose -report_file_name $report_dir/placement.txt} result]} {
        fail "check_placement: $result"
    }

    # Check the macros: fixed, inside the core, on the grid, apart
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { fail "macro $name leaves the core" }
        if {[$box xMin] % 5 || [$box yMin] % 5} { fail "macro $name is off the 5 nm grid" }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set a [[lindex $macros $i] getBBox]
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            }
        }
    }
    puts "place_checks: [llength $macros] macros checked"

    # Check that every supply pin reaches its grid
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.txt} result]} {
            fail "check_power_grid $net: $result"
        }
    }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
            }
        }
    }

    write_def $::env(PLACED_DEF)
}

if {[llength $failures]} {
    puts "place_checks: $mode: [llength $failures] failures"
    exit 1
}
puts "place_checks: $mode: all checks passed"
