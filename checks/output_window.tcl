# Output port at the ends of the clk high-time window

set corner $::env(CORNER)
set report_file $::env(WINDOW_REPORT)

# Read one corner and the layout
# One corner a session, because out_clk's latency mixes the corners when
# several are loaded.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires and scale them to the corner
set spef_file [file rootname $report_file].spef
source [file join [file dirname [info script]] .. flow parasitics.tcl]

# Keep the constraints as read, to compare each changed copy with
set read_sdc_file [file rootname $report_file]_read.sdc
write_sdc $read_sdc_file
proc sdc_lines {path} {
    set channel [open $path]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^#|^\s*$}]
    close $channel
    return $lines
}
set read_lines [sdc_lines $read_sdc_file]
set clk_period [expr {[[get_clocks clk] period] * 1e9}]
set ports [get_ports {out_data* out_frame}]

proc edges {name} {
    return [join [lmap edge [[get_clocks $name] waveform] {format %.3f [expr {$edge * 1e9}]}]]
}

# Worst slack of one check over the output port
proc port_slack {delay} {
    global ports
    set paths [find_timing_paths -to $ports -path_delay $delay -sort_by_slack \
        -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return [list "" "" 0 ""]
    }
    set worst [lindex $paths 0]
    set clocks [lsort -unique [lmap path $paths {get_name [get_property $path endpoint_clock]}]]
    return [list [get_property $worst slack] [get_full_name [get_property $worst endpoint]] \
        [llength $paths] [join $clocks ,]]
}

set channel [open $report_file w]
foreach {end high_time} $::env(HIGH_TIMES) {
    # Move the falling edge of clk and nothing else
    create_clock -name clk -period $clk_period -waveform [list 0.0 $high_time] [get_ports clk]
    set changed_file [file rootname $report_file]_$end.sdc
    write_sdc $changed_file
    set changed_lines [sdc_lines $changed_file]
    set others {}
    foreach line $read_lines {
        if {$line ni $changed_lines} { lappend others $line }
    }
    foreach line $changed_lines {
        if {$line ni $read_lines} { lappend others $line }
    }
    set others [lsearch -all -inline -not -glob $others "create_clock -name clk *"]
    foreach line $others {
        puts "output_window: $corner $end: changed besides clk: $line"
    }
    set line [format "output_window: %s %s high time %.3f ns, period %.3f ns, clk edges %s, out_clk edges %s, %d other constraints changed" \
        $corner $end $high_time $clk_period [edges clk] [edges out_clk] [llength $others]]
    puts $line
    puts $channel $line

    # Report setup and hold of the output port
    foreach {check delay} {setup max hold min} {
        lassign [port_slack $delay] slack endpoint count clocks
        if {$count == 0} {
            set line [format "output_window: %s %s %s no path to the %d output ports" \
                $corner $end $check [llength $ports]]
        } else {
            set line [format "output_window: %s %s %s slack %.3f ns at %s, %d of %d output ports timed against %s" \
                $corner $end $check $slack $endpoint $count [llength $ports] $clocks]
        }
        puts $line
        puts $channel $line
    }
}
close $channel
