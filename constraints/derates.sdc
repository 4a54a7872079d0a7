# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]
