set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design ldpc_decoder

# libraries
set vt_flavours {LVT RVT SLVT}
set macro_master fakeram7_64x256
# DFFHQx4 has no scan twin, so no step may map or size a flop to it
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# floorplan
set start_utilization 0.48
set aspect_ratio 2.0
set site_width 0.054
set row_height 0.27
set macro_channel 14.04
set macro_row_halo 1.08

# keep-out for the eFuse bank, one third of the die height on a side
set keepout_fraction [expr {1.0 / 3.0}]
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# pins
set pin_hor_layer M4
set pin_ver_layer M5

# routing
set signal_layers M2-M7

# power grid
set rail_pitch 0.54
set m5_pitch 5.4
set m6_pitch 5.4
set m7_pitch 10.8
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
