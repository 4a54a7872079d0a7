source [file join [file dirname [info script]] grade.sdc]

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# mode
# scan flops take scan_in and the reset pins reach the logic directly
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# outputs
set_load 4 [all_outputs]

# clock domain crossings
# Every path between the clocks ends on a sync_2ff first stage or on a register that
# loads handshake data held stable while its request is high, so it is bounded to one
# core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# port budgets
# They count from the mean clock arrival at the registers, which differs by corner and
# layout. flow/handoff.tcl measures it and writes this file with the port delays added,
# one copy for each corner, into build/handoff/. With test_mode high the reset pins are
# synchronous inputs of their own clock and get budgets too.
