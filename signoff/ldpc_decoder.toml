include = "signoff/ldpc_decoder.grade.toml"
design = "design.json"

# the closed layout
[files]
synth = "build/synth/ldpc_decoder.v"
def = "build/results/6_route.def"
gds = "build/results/6_route.gds"
