set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design ldpc_decoder

# libraries
set vt_flavours {LVT RVT SLVT}
set macro_master fakeram7_64x256
# DFFHQx4 has no scan twin, so no step may map or size a flop to it
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# floorplan
# The outline is frozen at RTL freeze, so a new netlist changes the utilization, not the die.
set die_width 299.700
set die_height 149.850
set keepout_side 49.950
set start_utilization 0.48
set aspect_ratio 2.0
set site_width 0.054
set row_height 0.27
set macro_channel 15.9
set macro_row_halo 1.08
set macro_pin_layer M4
# macro row, west to east: plane and orientation, and the planes that a channel follows
set plane_order {u_decision MY u_hard R0 u_weight1 MY u_weight0 R0}
set channel_after {u_decision u_weight1}
# frozen keeps the die as set; smallest also stops if one row fewer would hold the netlist
set outline_fit frozen

# keep-out for the eFuse bank, one third of the die height on a side
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# pins
set pin_hor_layer M4
set pin_ver_layer M5
# a file in flow/ that fixes each pin's place, or one that fixes only their order along
# each edge; with neither, the pin placer chooses
set pin_place_file pin_places_release_1_0.txt
set pin_order_file ""

# routing
set signal_layers M2-M7

# power grid
set rail_pitch 0.54
set m5_pitch 5.4
set m5_offset 0.3
set m6_pitch 5.4
set m7_pitch 10.8
set m7_offset 1.2
set mesh_pitch 21.6

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_core_chains 15
set scan_apb_chain 15
set scan_band 10.8
set reset_sync_cells {u_core_reset.* u_apb_reset.*}
set scan_excluded $reset_sync_cells

# placement
set place_threads 8
set place_density 0.62
set place_seed 1
set scan_buffer BUFx4_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R
set routability_target 0.8
set channel_density 30
set mouth_depth 5.4
set mouth_overhang 2.16

# timing
set timing_modes {func shift}
set layout_threads 8

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_skew 25
set clock_buffer_distance 60
set clock_ports {core_clk apb_clk}
set macro_clock_pin clk
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set setup_margin 10
set hold_margin 10
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set sram_clock_gap 1.08
set sram_clock_advance 40
set sram_wire_delay 1.5
set sram_clock_tries 6
# widest group of port registers on one clock buffer, in um; 0 keeps the groups of a
# one-axis sort as they are
# The placement spreads the ingest registers over a band about 145 um wide, and a group of
# 24 on one buffer read 74 to 78 ps of clock slew at SS (limit 60 ps) in the 1.2 GHz grade,
# on the derivative's die and on the 889 ps layout of the mended RTL.
set port_group_span 60

# global route
set case_ports {scan_en test_mode}
set slew_margin 20
set groute_adjustments {M2-M3 0.3 M4 0.15 M5 0.12 M6 0.15 M7 0.12}

# detailed route and fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# leakage recovery
# a tighter slew limit in ps that the recovery holds every pin to, or 0 for the cells' own
set recover_max_transition 0

# speed grades
# A grade other than release 1.0 sets the few figures that differ in its own
# flow/grade_NAME.tcl, read last; make passes the grade's name as FLOW_GRADE.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source [file join [file dirname [info script]] grade_$::env(FLOW_GRADE).tcl]
}

# outlines
# A derivative with another outline sets its figures in flow/outline_NAME.tcl, read last;
# make passes the outline's name as FLOW_OUTLINE.
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) ne ""} {
    source [file join [file dirname [info script]] outline_$::env(FLOW_OUTLINE).tcl]
}
