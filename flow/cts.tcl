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

# A first tree drove six buffers of one gated branch over 215 um of wire from its root
# buffer, and the farthest input, 90 um off, read 61.1 ps at SS against the 60 ps limit of
# the clock network. The tree's cells therefore stand at most clock_buffer_distance apart.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -distance_between_buffers $clock_buffer_distance
report_cts -out_file $::env(REPORTS_DIR)/cts.rpt

# root buffers beside their clock ports
# The port's driver, a BUFx2 in the interface budgets, drives the root buffer's input and
# the wire to it. The tree builder put the apb_clk root 43 um from its port, and the port
# read 61.3 ps at SS against the clock network's 60 ps.
foreach clock_port $clock_ports {
    set bterm [$block findBTerm $clock_port]
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
        set root [$iterm getInst]
        set width [[$root getMaster] getWidth]
        set height [[$root getMaster] getHeight]
        set core [$block getCoreArea]
        set x [expr {min(max($port_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($port_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        $root setLocation $x $y
        puts [format "cts: %s root %s moved beside its port" $clock_port [$root getName]]
    }
}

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

# the band between the macro rows, where the way from a tree net to an SRAM runs
set band_low 0
set band_high [[$block getDieArea] yMax]
foreach inst [dict keys $macro_clocks] {
    set box [$inst getBBox]
    if {[$box yMin] == 0} {
        set band_low [expr {max($band_low, [$box yMax])}]
    } else {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
}
set band_low [expr {$band_low + round($sram_clock_gap * $dbu)}]
set band_high [expr {$band_high - round($sram_clock_gap * $dbu)}]

# Repeaters between an SRAM's feed buffer and its pin buffer
# The first feeds hung SRAMs on tree nets up to 170 um from their pins, and the pin
# buffer's input read 68 ps at SS against the clock network's 60 ps. The way runs from the
# feed into the band, along it to the SRAM's channel and up or down the channel to the pin
# buffer, with a repeater wherever it passes clock_buffer_distance.
proc drop_repeaters {name feed feed_net} {
    set block [ord::get_db_block]
    for {set i 1} {[set repeater [$block findInst ${name}_repeater$i]] ne "NULL"} {incr i} {
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy [$block findNet ${name}_hop$i]
    }
    [$feed findITerm Y] connect $feed_net
}

proc place_repeaters {name feed buffer feed_net master} {
    global band_low band_high clock_buffer_distance dbu
    set block [ord::get_db_block]
    lassign [$feed getLocation] x0 y0
    lassign [$buffer getLocation] x1 y1
    set band_y [expr {min(max($y0, $band_low), $band_high)}]
    set points [list [list $x0 $y0] [list $x0 $band_y] [list $x1 $band_y] [list $x1 $y1]]
    set length 0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set count [expr {max(0, int(ceil($length / ($clock_buffer_distance * $dbu))) - 1)}]
    set previous $feed
    for {set i 1} {$i <= $count} {incr i} {
        # the point at share i/(count+1) of the way
        set left [expr {$length * $i / ($count + 1.0)}]
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
            set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
            if {$left <= $step} break
            set left [expr {$left - $step}]
        }
        set share [expr {$step > 0 ? $left / $step : 0.0}]
        set x [expr {round([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0]))}]
        set y [expr {round([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1]))}]
        set repeater [odb::dbInst_create $block $master ${name}_repeater$i]
        set hop [odb::dbNet_create $block ${name}_hop$i]
        [$previous findITerm Y] connect $hop
        [$repeater findITerm A] connect $hop
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        set previous $repeater
    }
    [$previous findITerm Y] connect $feed_net
    return $count
}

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
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set guess [expr {[late_arrival [$driver getName]/Y] + $sram_wire_delay * $distance}]
        lappend ranked [list [expr {abs($guess - $target)}] $net]
    }
    set best ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 $sram_clock_tries-1] {
        set net [lindex $entry 1]
        [$feed findITerm A] connect $net
        $feed setLocation {*}[[tree_driver $net] getLocation]
        place_repeaters $name $feed $buffer $feed_net $buffer_master
        estimate_parasitics -placement
        set arrival [late_arrival $pin_name]
        if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
            set best $net
            set best_arrival $arrival
        }
        drop_repeaters $name $feed $feed_net
        [$feed findITerm A] disconnect
    }
    if {$best eq ""} { error "cts: no tree net of [$clock getName] for [$inst getName]" }
    [$feed findITerm A] connect $best
    $feed setLocation {*}[[tree_driver $best] getLocation]
    set repeaters [place_repeaters $name $feed $buffer $feed_net $buffer_master]
    puts [format "cts: %s on %s with %d repeaters, latency %.1f ps against %.1f ps" [$inst getName] [$best getName] \
        $repeaters $best_arrival $target]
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
