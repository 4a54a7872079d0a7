include = ["signoff/ldpc_decoder_rectangle.limits.toml", "signoff/ldpc_decoder.common.toml", "signoff/ldpc_decoder.modes.toml"]

# the rectangle derivative at 889 ps (release 2.0), shared by the closed and the recovered layout

# The floorplan step fixes the die at 539 rows (291.060 x 145.530 um) from the synthesized
# netlist, so the die area is held to it within the locked range.
[[goal]]
figure = "die_area_um2"
min = 42357
max = 42359
