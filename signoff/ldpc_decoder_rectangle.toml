include = "signoff/ldpc_decoder_rectangle.grade.toml"
design = "design.json"

# the closed layout of the derivative
[files]
synth = "build/synth/ldpc_decoder.v"
def = "build/rectangle/results/6_route.def"
gds = "build/rectangle/results/6_route.gds"
