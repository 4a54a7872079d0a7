kind = "block"
kit = "asap7"

# derivative of the same block without the eFuse keep-out: same macros, clocks and budgets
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
period_ns = 0.889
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

# port budgets by interface
[[timing.port]]
name = "ing_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "egr_axis_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "sreq_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# user-data throughput at four iterations, from the workload run
[[goal]]
figure = "bench_throughput_mbps"
min = 24500

# plain 2:1 rectangle, the smallest on the grid at 48% starting utilization: 538 to 540 rows
# (42,201 to 42,516 um2) until the first synthesis of the patched netlist fixes it
[[goal]]
figure = "die_area_um2"
min = 42200
max = 42516
