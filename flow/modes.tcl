# Modes func and shift at every corner

# Read func behind the tree as the mode of the corners' scenes
# The first read with -mode renames the session's only mode, so the scenes
# of the flow's corners time func, and shift gets scenes of its own.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set_mode func

# Report the worst slack of each scene
proc report_scene_slacks {stage} {
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        set mode [expr {[string match shift_* $name] ? "shift" : "func"}]
        set corner [regsub {^shift_} $name {}]
        foreach {check delay} {setup max hold min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $name -sort_by_slack -group_path_count 1] 0]
            if {$path eq ""} {
                puts [format "%s: %-5s %-4s %-5s no path" $stage $mode $corner $check]
                continue
            }
            puts [format "%s: %-5s %-4s %-5s %8.3f ns at %s" $stage $mode $corner $check \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
}
