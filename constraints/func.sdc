source [file join [file dirname [info script]] grade.sdc]

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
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
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# reset bypass
# Each synchronizer's bypass is an OAI22 of kit cells, ~((~test_mode | rst_n) & (test_mode | q2)).
# With test_mode held at 0 the first sum is 1, so case analysis closes every path from a reset
# pin through the bypass and no exception is needed there.

source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] derates.sdc]
