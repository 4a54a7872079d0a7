set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/liberty.tcl
read_db $::env(RESULTS_DIR)/2_scan.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_thread_count $place_threads

# The reset synchronizers keep their cells: repair would otherwise fold the test_mode
# bypass into a wider gate, which case analysis can no longer close.
set_dont_touch [get_cells $reset_sync_cells]

# port buffers
buffer_ports -buffer_cell $port_buffer

# first placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

source $flow_dir/scan_stitch.tcl

# scan_en reaches every scan flop and sits under case analysis, so it needs -case_ports
repair_design -case_ports

# placement with the chains
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# The placement is legalized so that the keep-out, the rails and the supply check see
# every cell on a site; the timing report is taken on these places.
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/placement.rpt

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

source $flow_dir/reports.tcl
