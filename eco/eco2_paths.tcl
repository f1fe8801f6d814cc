# ECO 2: slack of the paths through the spare cells

foreach name {LAYOUT_ODB LIBS SDC CORNER SPARE_MAP PATHS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco2_paths: $name is not set"
    }
}

# Read one corner, the layout and its extracted wires
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef_file [file rootname $::env(PATHS_REPORT)].spef
source flow/parasitics.tcl

# Endpoints: the new flops and the read result bits that they feed
set endpoints {}
set channel [open $::env(SPARE_MAP)]
foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line flop register
    regexp {busy_seen\[(\d+)\]} $register -> bit
    lappend endpoints "busy_seen\[$bit\]" $flop/D
    lappend endpoints "result\[[expr {24 + $bit}]\]" "u_core.u_config_regs.result\\\[[expr {24 + $bit}]\\\]\$_DFF_PN0_/D"
}
close $channel

# Report the worst setup and hold path to each endpoint
set report [open $::env(PATHS_REPORT) w]
puts $report [format "%-14s %-44s %10s %10s" Register Pin "Setup ns" "Hold ns"]
set worst_setup 1e9
set worst_hold 1e9
foreach {label pin_name} $endpoints {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} { error "eco2_paths: no pin $pin_name" }
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    puts $report [format "%-14s %-44s %10.3f %10.3f" $label [get_full_name $pin] $setup $hold]
}
close $report
puts [format "eco2_paths: %s: worst setup %.3f ns, worst hold %.3f ns over %d endpoints of the change" \
    $::env(CORNER) $worst_setup $worst_hold [expr {[llength $endpoints] / 2}]]
