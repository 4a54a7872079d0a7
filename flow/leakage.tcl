set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/liberty_files.tcl
set database $::env(LEAKAGE_DB)
set parasitics $::env(LEAKAGE_SPEF)
set activity $::env(LEAKAGE_SAIF)
set report $::env(LEAKAGE_REPORT)

# typical corner, the SRAM view last for its units
set typical_liberty_files {}
foreach file [lrange $liberty_files 0 end-1] {
    lappend typical_liberty_files [string map {_SS_ _TT_} $file]
}
lappend typical_liberty_files [lindex $liberty_files end]
foreach file $typical_liberty_files {
    read_liberty $file
}
read_db $database
set ::clock_tree_built 1
read_sdc -mode func [file dirname $::env(SDC_FILE)]/func.sdc
define_scene typical -mode func -liberty $typical_liberty_files
set_propagated_clock [all_clocks]
read_spef $parasitics

# activity of the workload run, by the names of the closed netlist
read_saif -scope $::env(LEAKAGE_SCOPE) $activity
set pins 0
set annotated 0
foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output}} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "saif"} { incr annotated }
    }
}

with_output_to_variable power [list report_power -scene typical -digits 6]
set out [open $report w]
puts $out "database $database"
puts $out "parasitics $parasitics"
puts $out "activity $activity"
puts $out "pins $pins annotated $annotated"
puts $out [string trim $power]
close $out
