include = "signoff/ldpc_decoder_rectangle.grade.toml"
design = "design.json"

# the closed layout of the derivative after the leakage recovery of flow/recover.tcl
[files]
synth = "build/synth/ldpc_decoder.v"
def = "build/rectangle/results/7_recover.def"
gds = "build/rectangle/results/7_recover.gds"

# what the recovery may not change
[frozen]
start = "build/rectangle/results/6_route.def"
reason = "the recovery swaps cells between threshold flavours of the same footprint and pins, and moves or wires nothing"
keep = [
    "ports",       # the interface is signed off
    "pins",        # pin shapes stay where the top level expects them
    "pin_order",   # edge and order of the pins likewise
    "outline",     # die and core are locked
    "placement",   # no cell is added, moved or removed
    "clock_tree",  # the tree is held whole, cells, places and sinks, since its slew has little margin
    "logic",       # a flavour swap is a resize, so the logic is the closed one
]
# every routing layer and cut keeps its wires, vias and fill: no net is routed again
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
