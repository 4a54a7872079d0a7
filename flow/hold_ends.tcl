# Hold slack of every endpoint in the functional mode at one corner, on the flow's own
# extraction of a routed database, for comparing endpoint by endpoint with sign-off.
# HOLD_DB: the routed database; HOLD_CORNER: SS, TT or FF; HOLD_TABLE: endpoint and slack
# in the libraries' time unit, ps for the kit.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/liberty_files.tcl
set corner $::env(HOLD_CORNER)

# one corner's libraries in a session of its own, as sign-off times them
set corner_liberty_files [lmap file $liberty_files { string map [list _SS_ _${corner}_] $file }]
foreach file $corner_liberty_files {
    read_liberty $file
}
read_db $::env(HOLD_DB)
source $platform_dir/setRC.tcl
set_thread_count $layout_threads
set ::clock_tree_built 1
read_sdc -mode func [file dirname $::env(SDC_FILE)]/func.sdc
define_scene func_$corner -mode func -liberty $corner_liberty_files
set_mode func
set_propagated_clock [all_clocks]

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
