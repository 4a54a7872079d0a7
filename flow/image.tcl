set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/lefs.tcl
read_def $::env(IMAGE_DEF)

# On a routed block only the clock nets are drawn, so that the cells and macros show.
set options {}
if {[info exists ::env(IMAGE_ROUTED)]} {
    foreach nets {Power Ground Signal} {
        lappend options -display_option [list Nets/$nets false]
    }
}

# the place and route tool draws no picture, so openroad saves it without a window
save_image -resolution 0.1 {*}$options $::env(IMAGE_FILE)
