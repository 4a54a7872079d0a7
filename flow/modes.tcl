set constraints_dir [file dirname $::env(SDC_FILE)]
foreach mode $timing_modes {
    read_sdc -mode $mode $constraints_dir/$mode.sdc
}
if {"[lindex $timing_modes 0]_slow" ni [lmap scene [get_scenes] { $scene name }]} {
    foreach mode $timing_modes {
        define_scene ${mode}_slow -mode $mode -liberty $slow_liberty_files
        define_scene ${mode}_fast -mode $mode -liberty $fast_liberty_files
    }
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode $timing_modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $timing_modes 0]
}
