kind = "block"
kit = "asap7"

# 1.2 GHz speed grade of the same block: same RTL, outline and macros
# planned size about 50,000 placed cells, held as a ceiling
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 2.0

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# port budgets by interface, the core_clk ones at the same share of the period as at 889 ps
[[timing.port]]
name = "ing_axis_*"
modes = ["func"]
input_ns = [0.0, 0.422]
output_ns = [0.0, 0.422]

[[timing.port]]
name = "egr_axis_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "sreq_*"
modes = ["func"]
input_ns = [0.0, 0.328]
output_ns = [0.0, 0.328]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# user-data throughput at four iterations, from the workload run at 0.833 ns
[[goal]]
figure = "bench_throughput_mbps"
min = 26200

# the outline of release 1.0: 299.700 x 149.850 um
[[goal]]
figure = "die_area_um2"
min = 44909
max = 44911
