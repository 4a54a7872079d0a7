# chains in clock tree order
# Stitched by location before the tree, 810 shift paths missed the hold margin at FF before
# hold repair, all but 4 of them between flops on different clock nets, where the capture
# edge came later (28 ps in the worst path read) and the common path credit ended high in
# the tree. The flops are gathered by the clock net at their CLK pin and cut anew into the
# same chains, so that a chain crosses from one clock net to the next once for each net.
set block [ord::get_db_block]

proc chain_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return [$inst getName] }
        if {![string match BUF* $master] && ![string match INV* $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# the pin on the last flop's QN net that leads to scan_out, a buffer input or the port,
# and whether the inverters left behind it invert
# Repair can share an inverter of that path with functional loads, so the walk stops below
# any net that feeds more than the path, and only the part that serves scan_out alone moves.
proc chain_tail {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set tail $bterm
    set net [$bterm getNet]
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} { error "scan order: $port has no driver" }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} { return [list $tail 0] }
        if {![string match BUF* $master] && ![string match INV* $master]} { error "scan order: $port is driven by $master" }
        set sinks [llength [$net getBTerms]]
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} { incr sinks }
        }
        if {$sinks > 1} { return [list $tail [left_inversion $driver]] }
        set tail [$driver findITerm A]
        set net [$tail getNet]
    }
}

# inverters from a flop's QN to the output of a buffer or inverter
proc left_inversion {inst} {
    set odd 0
    while {![string match SDFH* [[$inst getMaster] getName]]} {
        if {[string match INV* [[$inst getMaster] getName]]} { set odd [expr {!$odd}] }
        set driver ""
        foreach pin [[[$inst findITerm A] getNet] getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} { error "scan order: no flop behind [$inst getName]" }
        set inst $driver
    }
    return $odd
}

proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

# unused buffers behind a cut link
proc drop_dangling {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] } else { incr loads }
        }
        if {$loads || $driver eq ""} { return }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} { return }
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# present chains, traced from the scan_in buffers
set next_flop {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [chain_source [$inst findITerm SI]]
    if {$source eq ""} { error "scan order: no chain source at [$inst getName]/SI" }
    dict set next_flop $source $inst
}
set chain_count [expr {$scan_core_chains + 1}]
set placed_order {}
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    set name "scan_in\[$chain\]"
    while {[dict exists $next_flop $name]} {
        set inst [dict get $next_flop $name]
        lappend members $inst
        set name [$inst getName]
    }
    dict set placed_order $chain $members
    dict set heads $chain [[[lindex $members 0] findITerm SI] getNet]
    dict set tails $chain [chain_tail "scan_out\[$chain\]"]
}

# synchronizer first stages, which may not end a chain
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master] || [string match DFFHQN* $master]} {
            if {[clock_source [$driver findITerm CLK]] ne [clock_source [$inst findITerm CLK]]} {
                dict set first_stages [$inst getName] 1
            }
            break
        }
        if {![string match BUF* $master] && ![string match INV* $master]} break
        set net [[$driver findITerm A] getNet]
    }
}

# groups by clock net, ordered along the serpentine of the stitch by their centres
proc tree_order {members} {
    global scan_band
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set groups {}
    set index 0
    foreach inst $members {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
        incr index
    }
    set ranked {}
    dict for {net entries} $groups {
        set x 0.0
        set y 0.0
        foreach entry $entries {
            lassign [[lindex $entry 1] getLocation] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
        }
        set x [expr {$x / [llength $entries]}]
        set band [expr {int($y / [llength $entries] / ($scan_band * $dbu))}]
        lappend ranked [list $band [expr {$band % 2 ? -$x : $x}] [lmap entry $entries { lindex $entry 1 }]]
    }
    set order {}
    foreach group [lsort -integer -index 0 [lsort -real -index 1 $ranked]] {
        lappend order {*}[lindex $group 2]
    }
    return $order
}

set core_flops {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    lappend core_flops {*}[dict get $placed_order $chain]
}
set core_order [tree_order $core_flops]
set count [llength $core_order]
set chains {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set from [expr {$chain * $count / $scan_core_chains}]
    set to [expr {($chain + 1) * $count / $scan_core_chains - 1}]
    dict set chains $chain [lrange $core_order $from $to]
}
dict set chains $scan_apb_chain [tree_order [dict get $placed_order $scan_apb_chain]]

# links cut, then made in the new order
# The head net of each chain, behind the scan_in port and its buffers, stays.
set cut_nets {}
dict for {chain members} $placed_order {
    foreach inst $members {
        set pin [$inst findITerm SI]
        lappend cut_nets [$pin getNet]
        $pin disconnect
    }
    set tail [lindex [dict get $tails $chain] 0]
    lappend cut_nets [$tail getNet]
    $tail disconnect
}
set kept [dict values $heads]
foreach net [lsort -unique $cut_nets] {
    if {$net ni $kept} { drop_dangling $net }
}

set tail_inverter INVx2_ASAP7_75t_R
set report {}
set cross_links 0
dict for {chain members} $chains {
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [[lindex $members $index] getName]]} break
    }
    if {$index < 0} { error "scan order: chain $chain holds only synchronizer first stages" }
    if {$index != $last} {
        set held [lindex $members $index]
        lset members $index [lindex $members $last]
        lset members $last $held
    }
    set previous [dict get $heads $chain]
    set previous_clock ""
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set clock [[$inst findITerm CLK] getNet]
        if {$previous_clock ne "" && $clock ne $previous_clock} { incr cross_links }
        set previous_clock $clock
    }
    # an inverter in place of one left behind on a shared net keeps the chain's inversion
    lassign [dict get $tails $chain] tail odd
    if {$odd} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $tail_inverter] scan_tail_inverter_$chain]
        set net [odb::dbNet_create $block scan_tail_$chain]
        [$inverter findITerm A] connect $previous
        [$inverter findITerm Y] connect $net
        $inverter setLocation {*}[[lindex $members end] getLocation]
        $inverter setPlacementStatus PLACED
        set previous $net
    }
    $tail connect $previous
    lappend report [list $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts "scan order: [dict size $first_stages] synchronizer first stages, $cross_links links between clock nets"

set out [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $out "chain\tlength\tfirst\tlast"
foreach line $report { puts $out [join $line \t] }
close $out
