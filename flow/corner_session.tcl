# one corner's libraries in a session of its own, as sign-off times them: the caller sets
# corner, session_db and session_modes
source $flow_dir/liberty_files.tcl
set corner_liberty_files [lmap file $liberty_files { string map [list _SS_ _${corner}_] $file }]
foreach file $corner_liberty_files {
    read_liberty $file
}
read_db $session_db
source $platform_dir/setRC.tcl
set_thread_count $layout_threads
set ::clock_tree_built 1
set constraints_dir [file dirname $::env(SDC_FILE)]
foreach mode $session_modes {
    read_sdc -mode $mode $constraints_dir/$mode.sdc
    define_scene ${mode}_$corner -mode $mode -liberty $corner_liberty_files
}
foreach mode $session_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
