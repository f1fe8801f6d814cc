# Placed netlist for the equivalence proof

foreach name {PLACED_ODB NETLIST PROOF_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "write_netlist: $name is not set"
    }
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# Leave out the cells that only the layout needs
set layout_cells {bondpad_* sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*}

# Write the netlist as placed
write_verilog -remove_cells $layout_cells $::env(NETLIST)
puts "write_netlist: wrote $::env(NETLIST)"

# Tie each open scan data pin to its own flop's output, in the proof copy only
# The checker refuses a cell input that nothing drives. Until the chains are
# stitched these pins are open, and with scan_en held low they select nothing.
# The database is not written back.
set tied 0
set scan_flops 0
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} continue
    incr scan_flops
    if {[$scan_data getNet] ne "NULL"} continue
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_hold"]
        $output connect $net
    }
    $scan_data connect $net
    incr tied
}
puts "write_netlist: $scan_flops scan flops, $tied open scan data pins tied to their own outputs"

# Give named cells the names of the registers they stand for, in the proof copy only
# A metal-only change uses spare flops for new registers, and the checker
# pairs registers by name.
if {[info exists ::env(RENAME_MAP)] && $::env(RENAME_MAP) ne ""} {
    set channel [open $::env(RENAME_MAP)]
    set renamed 0
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign $line old_name new_name
        set inst [$block findInst $old_name]
        if {$inst eq "NULL"} { error "write_netlist: no cell $old_name to rename" }
        $inst rename $new_name
        incr renamed
    }
    close $channel
    puts "write_netlist: $renamed cells renamed in the proof copy from $::env(RENAME_MAP)"
}

write_verilog -remove_cells $layout_cells $::env(PROOF_NETLIST)
puts "write_netlist: wrote $::env(PROOF_NETLIST)"
