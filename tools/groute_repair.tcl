repair_timing -setup -setup_margin $setup_margin -few_cells
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use [get_lib_cells $hold_cells]
