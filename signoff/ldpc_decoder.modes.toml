# the modes and scan and shift port budgets at 889 ps, shared by the block with the keep-out and the
# rectangle derivative

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports, both modes; the apb chain is timed on apb_clk
[[timing.port]]
name = "scan_in[15]"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[15]"
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# the shift mode keeps the functional port delays
[[timing.port]]
name = "ing_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "egr_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "sreq_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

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

