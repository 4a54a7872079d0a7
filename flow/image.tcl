set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/lefs.tcl
read_def $::env(IMAGE_DEF)

# the place and route tool draws no picture, so openroad saves it without a window
# supply nets hide the cells, so they are left out
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
