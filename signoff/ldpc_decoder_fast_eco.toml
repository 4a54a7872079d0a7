include = "signoff/ldpc_decoder_fast.grade.toml"
design = "designs/ldpc_decoder_fast_eco.json"

# release 1.2: the recovered layout of the 1.2 GHz grade at 833 ps after the functional ECO of flow/eco.tcl,
# which withdraws a soft-read request whose decode ends before sreq_valid rises
[files]
synth = "build/eco/synth/ldpc_decoder.v"
def = "build/fast/results/8_eco.def"
gds = "build/fast/results/8_eco.gds"

# what the ECO may not change
[frozen]
start = "build/fast/results/7_recover.def"
reason = "the ECO adds two gates in free sites by the logic that they join, swaps one driver to a faster flavour and routes only the nets whose pins changed, with the neighbours that the router moves"
keep = [
    "ports",       # the interface is signed off
    "pins",        # pin shapes stay where the top level expects them
    "pin_order",   # edge and order of the pins likewise
    "outline",     # die and core are locked
    "placement",   # no start cell is moved or removed
    "clock_tree",  # no flop is added, and the tree keeps its cells, places and sinks
]
# the layers and cuts that the reroute leaves as they were
layers = ["V0", "V6", "M7", "V7", "M8", "V8", "M9"]
