set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $flow_dir/modes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_thread_count $layout_threads
set_dont_touch [get_cells $reset_sync_cells]

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, far earlier than
# the registers around them, so their clock pins wait until the register tree stands.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $macro_clock_pin]
    dict set macro_clocks $inst [$pin getNet]
    $pin disconnect
}
puts "cts: [dict size $macro_clocks] SRAM clock pins held off the tree"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
report_cts -out_file $::env(REPORTS_DIR)/cts.rpt

# SRAM clock pins onto the register tree
# Each pin gets a buffer on the net of the ungated register tree of its clock that brings
# the edge closest to the mean register latency less sram_clock_advance. The advance eases hold at
# the SRAM inputs, whose hold time is 50 ps, and gives the read data the same time back.
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc tree_root {net} {
    while {![llength [$net getBTerms]]} {
        set driver [tree_driver $net]
        if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}

proc late_arrival {pin} {
    set scene [lindex [get_scenes] 0]
    with_output_to_variable text [list report_arrival -scene [$scene name] -digits 3 $pin]
    if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { error "cts: no rising arrival at $pin" }
    return $late
}

set tree {}
set latencies {}
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {![string match {SDFH*} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set root [tree_root $net]
    if {$root eq ""} continue
    dict lappend latencies $root [late_arrival [$inst getName]/CLK]
    while {![llength [$net getBTerms]] && ![dict exists $tree $net]} {
        dict set tree $net $root
        set net [[[tree_driver $net] findITerm A] getNet]
    }
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $sram_clock_buffer]
dict for {inst clock} $macro_clocks {
    set pin [$inst findITerm $macro_clock_pin]
    set pin_name [$inst getName]/$macro_clock_pin
    lassign [$pin getAvgXY] found pin_x pin_y
    set registers [dict get $latencies [$clock getName]]
    set target [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - $sram_clock_advance}]

    # Two buffers of its own carry the edge from the tree net: one beside the tree net's
    # driver, so the registers there see only one more input, and one in the channel beside
    # the pin, so the long wire between them has a light load and the pin a short wire.
    set name [string map {. _} [$inst getName]]_clock
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set buffer_net [odb::dbNet_create $block $name]
    $pin connect $buffer_net
    [$buffer findITerm Y] connect $buffer_net
    set feed [odb::dbInst_create $block $buffer_master ${name}_feed]
    set feed_net [odb::dbNet_create $block ${name}_branch]
    [$buffer findITerm A] connect $feed_net
    [$feed findITerm Y] connect $feed_net
    $feed setPlacementStatus PLACED
    set box [$inst getBBox]
    set buffer_x [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ?
        [$box xMax] + round($sram_clock_gap * $dbu) : [$box xMin] - round($sram_clock_gap * $dbu) - [$buffer_master getWidth]}]
    $buffer setLocation $buffer_x [expr {$pin_y - [$buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED

    # rank by the driver's arrival and the distance, then time the best few
    set ranked {}
    dict for {net root} $tree {
        if {$root ne [$clock getName]} continue
        set driver [tree_driver $net]
        lassign [$driver getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
        set guess [expr {[late_arrival [$driver getName]/Y] + $sram_wire_delay * $distance}]
        lappend ranked [list [expr {abs($guess - $target)}] $net]
    }
    set best ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 $sram_clock_tries-1] {
        set net [lindex $entry 1]
        [$feed findITerm A] connect $net
        $feed setLocation {*}[[tree_driver $net] getLocation]
        estimate_parasitics -placement
        set arrival [late_arrival $pin_name]
        if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
            set best $net
            set best_arrival $arrival
        }
        [$feed findITerm A] disconnect
    }
    if {$best eq ""} { error "cts: no tree net of [$clock getName] for [$inst getName]" }
    [$feed findITerm A] connect $best
    $feed setLocation {*}[[tree_driver $best] getLocation]
    puts [format "cts: %s on %s, latency %.1f ps against %.1f ps" [$inst getName] [$best getName] $best_arrival $target]
}
global_connect
estimate_parasitics -placement
dict for {inst clock} $macro_clocks {
    puts [format "cts: %s latency %.1f ps" [$inst getName] [late_arrival [$inst getName]/$macro_clock_pin]]
}

# timing with the tree
set ::clock_tree_built 1
source $flow_dir/modes.tcl
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/cts_skew.rpt
report_check_types -max_delay -min_delay -scenes [get_scenes] > $::env(REPORTS_DIR)/cts_before_repair.rpt

# setup and hold repair
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/cts_placement.rpt

report_check_types -max_delay -min_delay -scenes [get_scenes] > $::env(REPORTS_DIR)/cts_after_repair.rpt
report_clock_skew > $::env(REPORTS_DIR)/cts_skew.rpt

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
