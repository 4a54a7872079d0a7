set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)
# the files are named after the speed grade; the macro and module keep the block's name
set view $::env(HANDOFF_VIEW)
read_db $::env(HANDOFF_DB)

# Every layer that the block uses is closed over the whole outline, and only the pins
# are open.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$view.lef
write_verilog $handoff_dir/$view.v
