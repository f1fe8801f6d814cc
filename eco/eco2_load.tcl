# ECO 2: database of the spliced layout

foreach name {LAYOUT_DEF LAYOUT_ODB TECH_LEF CELL_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco2_load: $name is not set"
    }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)
write_db $::env(LAYOUT_ODB)
puts "eco2_load: wrote $::env(LAYOUT_ODB)"
