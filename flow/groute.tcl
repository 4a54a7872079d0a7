set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_thread_count $layout_threads
set_dont_touch [get_cells $reset_sync_cells]
set reports $::env(REPORTS_DIR)

set_routing_layers -signal $signal_layers
# Pin access needs the reserve on M2 and M3. Above them the reserve is smaller, because M6
# is the only horizontal layer over the SRAMs and M4 carries their pins on every track.
dict for {layers adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

global_route -congestion_iterations 100 -congestion_report_file $reports/groute_congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
report_check_types -max_delay -min_delay -scenes [get_scenes] > $reports/groute_before_repair.rpt
global_route -start_incremental
# scan_en and test_mode sit under case analysis in both modes, which hides the slew of
# their buffer trees from the timer, so the cases are lifted for the electrical repair
# and the constraints read again after it.
foreach mode $timing_modes {
    set_mode $mode
    unset_case_analysis [get_ports $case_ports]
}
repair_design -case_ports -slew_margin $slew_margin
source $flow_dir/modes.tcl

# setup and hold repair, by the hook where there is one
# The plain setup repair resizes every cell for slack and area, which moved many ends that
# had met hold into the band that the hold repair pads. The hook keeps setup repair to the
# cells of failing paths and hold repair to the ends under the margin. In one run 33 ends
# were under it, 70 ps short in all, and the padding of the others took 372 hold buffers.
if {[info exists ::env(GROUTE_REPAIR_TCL)]} {
    source $::env(GROUTE_REPAIR_TCL)
} else {
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use [get_lib_cells $hold_cells]
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt
check_placement -verbose -report_file_name $reports/groute_placement.rpt

# ASAP7's technology LEF has no antenna rules and the kit no diode cell, so the check
# runs for the record and finds nothing to repair.
check_antennas -report_file $reports/groute_antennas.rpt

estimate_parasitics -global_routing
report_check_types -max_delay -min_delay -scenes [get_scenes] > $reports/groute_after_repair.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt

write_db $::env(RESULTS_DIR)/5_groute.odb
write_def $::env(RESULTS_DIR)/5_groute.def
write_guides $::env(RESULTS_DIR)/5_groute.guide
