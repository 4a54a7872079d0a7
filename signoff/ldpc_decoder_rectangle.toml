include = "signoff/ldpc_decoder_rectangle.grade.toml"
design = "designs/ldpc_decoder_rectangle.json"

# the closed layout of the derivative, from the patched RTL of release 1.2
[files]
synth = "build/eco/synth/ldpc_decoder.v"
def = "build/rectangle/results/6_route.def"
gds = "build/rectangle/results/6_route.gds"
