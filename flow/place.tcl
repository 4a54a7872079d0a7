set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/liberty.tcl
read_db $::env(RESULTS_DIR)/2_scan.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_thread_count $place_threads

# The reset synchronizers keep their cells: the test_mode bypass is an instantiated OAI22,
# which case analysis closes, and repair is not to restructure or resize it.
set_dont_touch [get_cells $reset_sync_cells]

# channel blockages
# The placer packs pin logic into the SRAM channels and in front of their mouths, where
# every pin of the two facing macros must also get out, so global placement is held to a
# lower density over each channel and a strip of the band in front of it. The blockages
# are taken out again before legalization, which would count the taps under them as faults.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set channel_blockages {}
foreach left $macros {
    set left_box [$left getBBox]
    foreach right $macros {
        set right_box [$right getBBox]
        set gap [expr {([$right_box xMin] - [$left_box xMax]) / double($dbu)}]
        if {[$right_box yMin] != [$left_box yMin] || $gap <= 0 || $gap > 2 * $macro_channel} continue
        set x0 [expr {[$left_box xMax] / double($dbu) - $mouth_overhang}]
        set x1 [expr {[$right_box xMin] / double($dbu) + $mouth_overhang}]
        if {[$left_box yMin] == 0} {
            set y0 0.0
            set y1 [expr {[$left_box yMax] / double($dbu) + $mouth_depth}]
        } else {
            set y0 [expr {[$left_box yMin] / double($dbu) - $mouth_depth}]
            set y1 $die_height
        }
        lappend channel_blockages [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $channel_density]
        puts [format "place: channel blockage %.3f %.3f %.3f %.3f at %d%%" $x0 $y0 $x1 $y1 $channel_density]
    }
}

# port buffers
# The reset pins feed only the synchronizers' cells, which are untouchable, so the port
# buffering would leave them without a buffer. They get one with the cells freed for it.
unset_dont_touch [get_cells $reset_sync_cells]
buffer_ports -buffer_cell $port_buffer
set_dont_touch [get_cells $reset_sync_cells]

# first placement
global_placement -timing_driven -routability_target_rc_metric $routability_target -density $place_density -random_seed $place_seed

source $flow_dir/scan_stitch.tcl

# scan_en reaches every scan flop and sits under case analysis, so it needs -case_ports
repair_design -case_ports

# placement with the chains
global_placement -incremental -timing_driven -routability_target_rc_metric $routability_target -density $place_density -random_seed $place_seed

foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

# The placement is legalized so that the keep-out, the rails and the supply check see
# every cell on a site; the timing report is taken on these places.
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/placement.rpt

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

source $flow_dir/reports.tcl
