include = ["signoff/ldpc_decoder.limits.toml", "signoff/ldpc_decoder.common.toml", "signoff/ldpc_decoder.modes.toml"]

# the block at 889 ps, shared by the closed and the recovered layout
