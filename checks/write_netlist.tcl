# Netlist of a layout for the scan shift simulation

foreach name {LAYOUT_ODB NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "write_netlist: $name is not set"
    }
}

read_db $::env(LAYOUT_ODB)

# Write the logic without the cells that only the layout needs
write_verilog -remove_cells {bondpad_* sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*} $::env(NETLIST)
puts "write_netlist: wrote $::env(NETLIST) from $::env(LAYOUT_ODB)"
