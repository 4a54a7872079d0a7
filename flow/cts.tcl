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

# port registers on buffers of their own
# Input ports are timed from the mean register latency, with the early derate on that
# reference, the late one on the capture clock and no common path credit. Registers that
# take an input port into D sat on deep leaves and missed hold by up to 38 ps at FF before
# repair (ing_axis_tdata[50] to u_ingest.beat_data[50]). They are hung in groups on buffers
# of their own, each fed from the tree net that brings its edge closest to port_clock_advance
# before the mean register latency.
set port_clock_advance 15
set port_group_size 24

# A group cut from a one-axis sort can span the die where its registers lie in a wide band:
# in the 1.2 GHz grade, 24 ingest registers 145 um apart read 74 ps of clock slew at SS on
# one buffer. Where port_group_span is set, a group wider or taller than that many microns
# is halved along its longer side until it fits.
proc split_wide_groups {groups span dbu} {
    set result {}
    foreach flops $groups {
        set xs [lmap inst $flops { lindex [$inst getLocation] 0 }]
        set ys [lmap inst $flops { lindex [$inst getLocation] 1 }]
        set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
        set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {[llength $flops] < 2 || max($width, $height) <= $span} {
            lappend result $flops
            continue
        }
        set axis [expr {$width >= $height ? 0 : 1}]
        set flops [lsort -command [list apply {{axis a b} {
            expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
        }} $axis] $flops]
        set half [expr {[llength $flops] / 2}]
        lappend result {*}[split_wide_groups [list [lrange $flops 0 $half-1] [lrange $flops $half end]] $span $dbu]
    }
    return $result
}
set port_skip [concat $clock_ports $case_ports {scan_in* *_rst_n}]
set port_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [tree_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} continue
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            set port [[lindex [$net getBTerms] 0] getName]
            if {![llength [lmap pattern $port_skip { if {[string match $pattern $port]} { set pattern } else continue }]]} {
                dict lappend port_flops $root $inst
            }
            break
        }
        set driver [tree_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
}

set group_index 0
set emptied {}
dict for {root members} $port_flops {
    set registers [dict get $latencies $root]
    set target [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - $port_clock_advance}]
    set xs [lmap inst $members { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $members { lindex [$inst getLocation] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set members [lsort -command [list apply {{axis a b} {
        expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
    }} $axis] $members]
    set group_count [expr {int(ceil([llength $members] / double($port_group_size)))}]
    set groups {}
    for {set group 0} {$group < $group_count} {incr group} {
        set from [expr {$group * [llength $members] / $group_count}]
        set to [expr {($group + 1) * [llength $members] / $group_count - 1}]
        lappend groups [lrange $members $from $to]
    }
    if {$port_group_span > 0} {
        set groups [split_wide_groups $groups $port_group_span $dbu]
    }
    foreach flops $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap inst $flops { lindex [$inst getLocation] 0 }]] / double([llength $flops]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap inst $flops { lindex [$inst getLocation] 1 }]] / double([llength $flops]))}]
        set name port_clock_$group_index
        incr group_index
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
        set buffer_net [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $buffer_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set old_nets {}
        foreach inst $flops {
            set pin [$inst findITerm CLK]
            lappend old_nets [$pin getNet]
            $pin disconnect
            $pin connect $buffer_net
        }

        # rank the tree nets within reach by the driver's arrival and the distance, then time the best few
        set ranked {}
        dict for {net net_root} $tree {
            if {$net_root ne $root} continue
            set driver [tree_driver $net]
            lassign [$driver getLocation] driver_x driver_y
            set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
            if {$distance > $clock_buffer_distance} continue
            set guess [expr {[late_arrival [$driver getName]/Y] + $sram_wire_delay * $distance}]
            lappend ranked [list [expr {abs($guess - $target)}] $net]
        }
        set best ""
        foreach entry [lrange [lsort -real -index 0 $ranked] 0 $sram_clock_tries-1] {
            set net [lindex $entry 1]
            [$buffer findITerm A] connect $net
            estimate_parasitics -placement
            set arrivals [lmap inst $flops { late_arrival [$inst getName]/CLK }]
            set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
                set best $net
                set best_arrival $arrival
            }
            [$buffer findITerm A] disconnect
        }
        if {$best eq ""} { error "cts: no tree net of $root within reach of $name" }
        [$buffer findITerm A] connect $best
        puts [format "cts: %s drives %d port registers from %s, latency %.1f ps against %.1f ps" $name \
            [llength $flops] [$best getName] $best_arrival $target]
        lappend emptied {*}$old_nets
    }
}

# leaf buffers left with no load
foreach net [lsort -unique $emptied] {
    if {[llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy [tree_driver $net]
    odb::dbNet_destroy $net
}
global_connect

# stronger drivers on clock nets near the slew limit
# A BUFx12f drove nine leaf buffers spread over 55 um, and an ICGx1 drove the root buffer of
# its gated tree. After routing their loads read 59.5 and 59.0 ps at SS against the 60 ps
# limit of the clock network. Each driver of a clock net with a pin over clock_slew_target at
# the slow corner takes the next size of its kind, for a few rounds.
set clock_gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set clock_slew_target 45
set clock_slew_rounds 3
set driver_steps {}
foreach family [list $clock_buffers $clock_gate_sizes] {
    foreach smaller [lrange $family 0 end-1] larger [lrange $family 1 end] {
        dict set driver_steps $smaller $larger
    }
}
set_mode [lindex $timing_modes 0]
for {set round 1} {$round <= $clock_slew_rounds} {incr round} {
    estimate_parasitics -placement
    set upsized 0
    set nets [lmap port $clock_ports { [$block findBTerm $port] getNet }]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin]} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
            set load [$iterm getInst]
            set output [expr {[string match ICG* [[$load getMaster] getName]] ? "GCLK" : "Y"}]
            if {[$load findITerm $output] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}
                && [string match {[BI][UC]*} [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm $output] getNet]
            }
        }
        set driver [tree_driver $net]
        if {$driver eq "" || $worst <= $clock_slew_target} continue
        set master [[$driver getMaster] getName]
        lassign [split $master _] size
        set suffix [string range $master [string length $size] end]
        if {[dict exists $driver_steps $master]} {
            set larger [dict get $driver_steps $master]
        } elseif {[dict exists $driver_steps $size]} {
            set larger [dict get $driver_steps $size]$suffix
        } else {
            continue
        }
        $driver swapMaster [$db findMaster $larger]
        puts [format "cts: round %d, %s from %s to %s, %.1f ps at its loads" $round [$driver getName] $master $larger $worst]
        incr upsized
    }
    if {!$upsized} break
}

# timing with the tree
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $flow_dir/scan_order.tcl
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
