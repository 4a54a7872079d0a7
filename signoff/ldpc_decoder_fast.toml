include = "signoff/ldpc_decoder_fast.grade.toml"
design = "designs/ldpc_decoder_fast.json"

# the closed layout of the 1.2 GHz grade, from the 889 ps synthesized netlist
[files]
synth = "build/synth/ldpc_decoder.v"
def = "build/fast/results/6_route.def"
gds = "build/fast/results/6_route.gds"
