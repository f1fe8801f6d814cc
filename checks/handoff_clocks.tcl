# Clocks of a hand-off SDC read on its own

set mode $::env(MODE)

# Read one corner, the hand-off netlist and its SPEF
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design bivalve_roc
read_spef $::env(SPEF)
puts "handoff_clocks: $mode: read $::env(NETLIST) and $::env(SPEF)"

# Read the SDC as a timer at integration does, with no variable set
if {[info exists ::clock_tree_built]} {
    error "handoff_clocks: clock_tree_built is set before the SDC is read"
}
read_sdc $::env(SDC)
puts "handoff_clocks: $mode: read $::env(SDC)"

# Find each generated clock's master in the constraints as the timer holds them
write_sdc $::env(CLOCKS_SDC)
set channel [open $::env(CLOCKS_SDC)]
set masters [dict create]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^create_generated_clock\s+-name\s+(\S+)\s.*-master_clock\s+\[get_clocks\s+\{?([^\s\}\]]+)\}?\]} \
             $line -> name master]} {
        dict set masters $name $master
    }
}
close $channel

# Print every clock
set count 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set generated [get_property $clock is_generated]
    set master [expr {[dict exists $masters $name] ? [dict get $masters $name] : "-"}]
    if {$generated && $master eq "-"} {
        error "handoff_clocks: no master found for the generated clock $name"
    }
    set waveform [lmap edge [$clock waveform] {format %.3f [expr {$edge * 1e9}]}]
    puts [format "handoff_clocks: %s: clock %s propagated %d generated %d master %s waveform %s" \
        $mode $name [get_property $clock is_propagated] $generated $master [join $waveform ,]]
    incr count
}
puts "handoff_clocks: $mode: $count clocks"
