set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)
# The files are named after the speed grade or outline. A grade's macro and module keep
# the block's name, and an outline's take the view's, since a chip holds both outlines.
set view $::env(HANDOFF_VIEW)
set cell $::env(HANDOFF_CELL)
read_db $::env(HANDOFF_DB)

# Every layer that the block uses is closed over the whole outline, and only the pins
# are open.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$view.lef
write_verilog $handoff_dir/$view.v

# the macro and the module renamed to the cell's name
proc rename_in_file {file pattern replacement} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regsub -all -line $pattern $text $replacement text]} {
        error "abstract: nothing matches $pattern in $file"
    }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}
if {$cell ne $design} {
    rename_in_file $handoff_dir/$view.lef "^(MACRO|END) $design\$" "\\1 $cell"
    rename_in_file $handoff_dir/$view.v "^module $design " "module $cell "
}
