# Hold slack of every endpoint in the functional mode at one corner, on the flow's own
# extraction of a routed database, for comparing endpoint by endpoint with sign-off.
# HOLD_DB: the routed database; HOLD_CORNER: SS, TT or FF; HOLD_TABLE: endpoint and slack
# in the libraries' time unit, ps for the kit.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set corner $::env(HOLD_CORNER)
set session_db $::env(HOLD_DB)
set session_modes func
source $flow_dir/corner_session.tcl

# the flow's extraction, as the routed repair and the recovery extract
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set table [open $::env(HOLD_TABLE) w]
puts $table "# hold slack in ps, func at $corner, [file tail $::env(HOLD_DB)] on the flow's extraction"
set count 0
foreach path [find_timing_paths -path_delay min -scenes func_$corner -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    puts $table [format "%s\t%.3f" [get_full_name $pin] [get_property $path slack]]
    incr count
}
close $table
puts "hold_ends: $count endpoints"
