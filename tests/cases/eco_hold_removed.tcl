# Hold buffers taken out of a routed layout

# Bypass ten hold buffers
# Each one's loads move to its input net, so that hold is missed and the
# touched nets lose their routes' ends.
set block [ord::get_db_block]
set names [lsort [lmap inst [$block getInsts] {
    expr {[string match hold* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $names] < 10} { error "eco_hold_removed: only [llength $names] hold buffers found" }
foreach name [lrange $names 0 9] {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    puts "eco_hold_removed: bypassed $name"
}
