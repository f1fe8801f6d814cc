# Scan flop swap

# Map each flop to its scan twin
set twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set block [ord::get_db_block]

# Find the core side of the scan_en pad
set scan_enable "NULL"
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} { set scan_enable [[$pad findITerm p2c] getNet] }
}
if {$scan_enable eq "NULL"} { error "scan_swap: no core net behind the scan_en pad" }

# Replace every flop by its twin under the same name, and join its scan enable
# The twin has two more pins, which swapMaster refuses, so a new instance
# takes over the connections. The scan data pins stay open until the chains
# are stitched by location after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] scan_swap_$swapped]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$twin findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && [$master findMTerm CLK] ne "NULL"
        && [$master findMTerm D] ne "NULL"} {
        incr plain
        puts "scan_swap: plain flop left: [$inst getName] ([$master getName])"
    }
}
puts "scan_swap: $swapped flops swapped for their scan twins, scan enable on [$scan_enable getName]"
if {$plain > 0} { error "scan_swap: $plain flops have no scan twin" }
