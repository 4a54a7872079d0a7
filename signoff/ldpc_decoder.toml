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
