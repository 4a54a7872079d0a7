set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/liberty_files.tcl
set corner $::env(TIMING_CORNER)

# one corner's libraries in a session of its own, as sign-off times them
set corner_liberty_files [lmap file $liberty_files { string map [list _SS_ _${corner}_] $file }]
foreach file $corner_liberty_files {
    read_liberty $file
}
read_db $::env(TIMING_DB)
source $platform_dir/setRC.tcl
set_thread_count $layout_threads
set ::clock_tree_built 1
set constraints_dir [file dirname $::env(SDC_FILE)]
foreach mode $timing_modes {
    read_sdc -mode $mode $constraints_dir/$mode.sdc
    define_scene ${mode}_$corner -mode $mode -liberty $corner_liberty_files
}
foreach mode $timing_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
read_spef $::env(TIMING_SPEF)

set report [open $::env(TIMING_REPORT) w]
foreach scene [get_scenes] {
    puts $report [format "timing %-3s %-6s setup %8.1f hold %8.1f" $corner [regsub "_$corner\$" [$scene name] {}] \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
close $report
