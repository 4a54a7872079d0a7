set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set corner $::env(TIMING_CORNER)
set session_db $::env(TIMING_DB)
set session_modes $timing_modes
source $flow_dir/corner_session.tcl
read_spef $::env(TIMING_SPEF)

set report [open $::env(TIMING_REPORT) w]
foreach scene [get_scenes] {
    puts $report [format "timing %-3s %-6s setup %8.1f hold %8.1f" $corner [regsub "_$corner\$" [$scene name] {}] \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
close $report
