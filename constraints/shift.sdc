source [file join [file dirname [info script]] grade.sdc]

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# scan flops take scan_in and the reset pins reach the logic directly
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]

# resets under test control
# With test_mode high the tester drives each reset as a synchronous input of its own domain.
set_input_delay {*}[at_mean_arrival core_clk] -max 2000 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival apb_clk] -max 2000 [get_ports apb_rst_n]
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 [get_ports apb_rst_n]

source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] derates.sdc]
