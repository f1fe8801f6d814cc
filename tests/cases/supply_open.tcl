# Cut the VSS! pin of the output FIFO from its net

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        [$inst findITerm VSS!] disconnect
    }
}
