# placement and global route of the changed cells and nets, then their detailed route
lassign [split $signal_layers -] bottom_layer top_layer
if {$stage eq "placed"} {
    set_net_routing -layers $eco_layers [get_nets $eco_nets]
    set edits [follow_edits]
} else {
    set edits [follow_edits -detailed -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer] \
        -extract_args [list -ext_model_file $extraction_rules]]
    if {[dict get $edits violations] != 0} { error "eco: the detailed route leaves [dict get $edits violations] violations" }
}
puts $log "$stage: $edits"
