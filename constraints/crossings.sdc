# clock domain crossings
# Every path between the clocks ends on a sync_2ff first stage or on a register that
# loads handshake data held stable while its request is high. The request needs two
# receiving edges to pass the synchronizer, so data that arrives within one core period
# of its launch is settled when it is loaded. Hold is not checked across the boundary.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
