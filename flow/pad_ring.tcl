# Pad ring

# Join the pads' own supply pins
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows inside the seal ring and bond pads
set ring_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset $ring_offset

# Find the pad of a port, or a supply pad by name
proc find_pad {kind name} {
    set block [ord::get_db_block]
    if {$kind eq "supply"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isPad]} { error "pad_ring: no supply pad $name" }
        return [$inst getName]
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pad_ring: no port $name" }
    set pads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { lappend pads [[$iterm getInst] getName] }
    }
    if {[llength $pads] != 1} { error "pad_ring: port $name reaches [llength $pads] pads" }
    return [lindex $pads 0]
}

# Read the pad list: north and south run west to east, east and west south to north
set pad_list [open $::env(PAD_LIST) r]
gets $pad_list
while {[gets $pad_list line] >= 0} {
    lassign [split $line ,] side position kind name
    lappend sides($side) [list $position [find_pad $kind $name]]
}
close $pad_list

# Place each side in its order, spread evenly
set placed {}
foreach side {north east south west} {
    set names [lmap entry [lsort -integer -index 0 $sides($side)] { lindex $entry 1 }]
    place_pads -row IO_[string toupper $side] {*}$names
    puts "pad_ring: [llength $names] pads on the $side side"
    lappend placed {*}$names
}

# Check that every pad of the netlist has a place
set pads 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isPad]} { incr pads }
}
if {$pads != [llength $placed]} { error "pad_ring: [llength $placed] of $pads pads are in the pad list" }

# Fill the ring: corners, fillers between pads, then bond pads
place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
    place_io_fill -row IO_$side {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) {*}$placed -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows
