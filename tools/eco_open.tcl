# the router's incremental session follows every edit of the ECO from here
set edits [follow_edits]
puts $log "start, on estimated wires: $edits"
