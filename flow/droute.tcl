set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
read_db $::env(RESULTS_DIR)/5_groute.odb
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $platform_dir/setRC.tcl
set_thread_count $layout_threads
set_dont_touch [get_cells $reset_sync_cells]
set reports $::env(REPORTS_DIR)
set extraction_rules $platform_dir/rcx_patterns.rules

set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
read_guides $::env(RESULTS_DIR)/5_groute.guide
detailed_route -output_drc $reports/droute_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

extract_parasitics -ext_model_file $extraction_rules
report_check_types -max_delay -min_delay -scenes [get_scenes] > $reports/droute_before_repair.rpt

# repair on extracted wires
# Hold moves from the estimates by up to a few tens of ps once the wires are extracted,
# so the routed layout is repaired again and its changed nets routed anew.
if {[info exists ::env(POST_ROUTE_TCL)]} {
    source $::env(POST_ROUTE_TCL)
}

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $reports/droute_placement.rpt

# checks on the routed layout
detailed_route -check_only -output_drc $reports/droute_check.rpt
check_wiring > $reports/droute_wiring.rpt
report_wire_length -summary > $reports/droute_wire_length.rpt

write_db $::env(RESULTS_DIR)/6_route.odb
write_def $::env(RESULTS_DIR)/6_route.def
write_verilog $::env(RESULTS_DIR)/6_route.v

extract_parasitics -ext_model_file $extraction_rules
report_check_types -max_delay -min_delay -scenes [get_scenes] > $reports/droute_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/droute_electrical.rpt
