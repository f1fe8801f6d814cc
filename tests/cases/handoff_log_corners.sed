# Add a fast library to a copy of the slow session's log
$a handoff: corner slow reads /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
