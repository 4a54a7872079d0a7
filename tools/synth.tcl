source flow/settings.tcl
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# libraries at SS
source flow/liberty.tcl
source flow/lefs.tcl
# scan flops come in after the floorplan
set_dont_use SDF*
set_tie_cells -per_port

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# The reset synchronizer keeps its border, so that its instantiated test_mode bypass stays
# at the synchronizer's output and does not dissolve into the reset logic of every register.
set_keep_hierarchy reset_sync

read_rtl -top $design -include $::env(RTL_DIR) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# Synthesis does not carry case analysis through cells, so the test_mode bypass of each
# reset synchronizer would be timed as in shift against the one-period reset bound, and the
# reset trees of every register sized for it. The functional constraints close the bypass
# by case analysis in layout and sign-off. Here the reset bounds are taken back and the
# bypass gets ten periods.
unset_path_exceptions -from [get_ports {core_rst_n apb_rst_n}]
set_multicycle_path 10 -setup -from [get_ports {core_rst_n apb_rst_n}] -through [get_pins {u_core_reset/rst u_apb_reset/rst}]

synthesize -effort high -stages $out/stages

report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_self_check > $out/self_check.rpt
write_netlist -flat -paths $out/$design.v
