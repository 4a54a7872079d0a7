include = "signoff/ldpc_decoder.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ldpc_decoder.v"
def = "build/route/ldpc_decoder.def"
gds = "build/route/ldpc_decoder.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# drivers and loads of every port, from the specification's interface budgets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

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
