include = ["signoff/ldpc_decoder_fast.limits.toml", "signoff/ldpc_decoder.common.toml"]

# the 1.2 GHz grade at 833 ps: the settings that follow the speed grade, shared
# by the closed and the recovered layout; each core_clk budget keeps its share of the period

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# scan ports, both modes; the apb chain is timed on apb_clk, the core chains take the
# soft-read request budget
[[timing.port]]
name = "scan_in[15]"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[15]"
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.328]
output_ns = [0.0, 0.328]

# the shift mode keeps the functional port delays
[[timing.port]]
name = "ing_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.422]
output_ns = [0.0, 0.422]

[[timing.port]]
name = "egr_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "sreq_*"
modes = ["shift"]
input_ns = [0.0, 0.328]
output_ns = [0.0, 0.328]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# in shift the tester drives both resets past the bypassed synchronizers
[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

