# ECO 2: route the changed nets with every other wire held

foreach name {PATCHED_DEF CHANGED_NETS ROUTED_CHANGES TECH_LEF CELL_LEFS MIN_ROUTING_LAYER TOP_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco2_route: $name is not set"
    }
}

# Read the patched layout from its DEF
# The router would rip up and move neighbours of a changed net, so this
# session turns every other net into special wiring, which it keeps as it is.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

set changed {}
set handle [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $handle]] "\n"] { dict set changed $name 1 }
close $handle

# Hold every other net's wires as special wires
set held 0
set held_nets {}
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]]} {
        if {[$net getWire] ne "NULL"} { error "eco2_route: changed net [$net getName] still has wires" }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { error "eco2_route: net [$net getName] holds a via that is no tech via" }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "eco2_route: $held nets held with $shapes shapes, [llength [dict keys $changed]] nets to route"

# Route the changed nets below the held layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_LAYER) \
    -output_drc $::env(ROUTED_CHANGES).drc.rpt -verbose 1
check_antennas -report_file $::env(ROUTED_CHANGES).antenna.rpt

# Write the changed nets' wires alone
# The held wires go back from the patched DEF, so they are dropped here.
foreach net $held_nets {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
write_def $::env(ROUTED_CHANGES)
puts "eco2_route: wrote $::env(ROUTED_CHANGES)"
