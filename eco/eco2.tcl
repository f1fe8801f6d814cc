# ECO 2: spare cells joined to the layout of release 2.0

foreach name {START_ODB ECO_CHANGES PATCHED_DEF CHANGED_NETS TOP_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco2: $name is not set"
    }
}

read_db $::env(START_ODB)
set block [ord::get_db_block]
source $::env(ECO_CHANGES)

# Layers that the changed nets must keep off
set stack {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set held_layers [lrange $stack [expr {[lsearch $stack $::env(TOP_LAYER)] + 1}] end]

proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $layers }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            foreach layer [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]] {
                dict set layers $layer 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

# Create the new nets
foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco2: net $name exists already"
    }
    odb::dbNet_create $block $name
}

# Move each pin onto its net
set changed {}
set spares {}
foreach {inst_name pin_name net_name} $eco_connections {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco2: no cell $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "eco2: no pin $inst_name/$pin_name" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "eco2: no net $net_name" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} continue
        $old setDoNotTouch 0
        dict set changed [$old getName] 1
    }
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {[string match spare_* $inst_name]} { dict set spares $inst_name 1 }
    $iterm disconnect
    $iterm connect $net
    dict set changed $net_name 1
}
puts "eco2: [llength [dict keys $spares]] spare cells joined, [expr {[llength $eco_connections] / 3}] pin moves in all"

# Keep the used spares and their tie nets as fixed as before
foreach inst_name [dict keys $spares] {
    [$block findInst $inst_name] setDoNotTouch 1
}

# Take the wires of every changed net out
# A changed net must not hold wires above the layers of the change, since
# the router gives it new ones below them.
set above {}
foreach net_name [dict keys $changed] {
    set net [$block findNet $net_name]
    foreach layer [wire_layers $net] {
        if {[lsearch $held_layers $layer] >= 0} { lappend above "$net_name ($layer)" }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
if {[llength $above] > 0} {
    error "eco2: changed nets with wires above $::env(TOP_LAYER): $above"
}

# Tie nets left without loads
set freed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tielo" && [[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] == 1} {
            incr freed
        }
    }
}
puts "eco2: $freed tie cells drive no load now"

# Write the changed nets and the layout without their wires
set handle [open $::env(CHANGED_NETS) w]
foreach net_name [lsort [dict keys $changed]] { puts $handle $net_name }
close $handle
puts "eco2: [llength [dict keys $changed]] nets changed, listed in $::env(CHANGED_NETS)"
write_def $::env(PATCHED_DEF)
if {[info exists ::env(PATCHED_ODB)]} { write_db $::env(PATCHED_ODB) }
