# clocks
create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# scan and the reset bypass are idle in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]

# asynchronous resets
# Each reset pin feeds only the first flop of its own two-flop synchronizer while
# test_mode is low, so the path is bounded to one core period and has no hold check.
# The zero input delay only gives the bound a start, since OpenSTA times no path from
# an input that has none.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival apb_clk] 0 [get_ports apb_rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# reset bypass
# With test_mode low each bypass passes only q2, so no path from a reset pin through the
# synchronizer's gates is real. Synthesis builds the bypass glitch-free, with a consensus
# term that case analysis cannot close, so these paths are cut by name. The bound on the
# path into the first flop stays, since a register is a path's end, not a point it passes.
# Before synthesis the bypass has no gates yet and the cut is left out.
foreach {pin synchronizer} {core_rst_n u_core_reset apb_rst_n u_apb_reset} {
    set bypass [get_pins -quiet -of_objects [get_cells -quiet $synchronizer.*] -filter "direction == output"]
    if {[llength $bypass]} {
        set_false_path -from [get_ports $pin] -through $bypass
    }
}

source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] derates.sdc]
