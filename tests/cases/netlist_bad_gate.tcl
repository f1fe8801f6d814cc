# Netlist with one gate changed

lassign $argv source target
if {$target eq ""} {
    puts stderr "netlist_bad_gate.tcl: usage: tclsh netlist_bad_gate.tcl NETLIST COPY"
    exit 2
}

set channel [open $source]
set text [read $channel]
close $channel

# Turn the first two-input NAND of the netlist into a NOR
if {![regexp -line -indices {^\s*(sg13g2_nand2_1)\s+(\S+)} $text -> cell name]} {
    puts stderr "netlist_bad_gate.tcl: no sg13g2_nand2_1 in $source"
    exit 1
}
set instance [string range $text {*}$name]
set text [string replace $text {*}$cell sg13g2_nor2_1]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "netlist_bad_gate.tcl: $instance changed from sg13g2_nand2_1 to sg13g2_nor2_1 in $target"
