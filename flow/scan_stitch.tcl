# chains by location
# Scan flops are ordered along a serpentine of horizontal bands and cut into equal
# chains per clock. A chain never ends on the first stage of a synchronizer, so the
# last flop is traded with the nearest earlier one that is not.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_root {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc data_register {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [string match DFFHQN* $master]} { return $inst }
        if {![string match BUF* $master] && ![string match INV* $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set flops {core_clk {} apb_clk {}}
set domain {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $root]} { error "scan: [$inst getName] is clocked from '$root'" }
    set location [$inst getLocation]
    set x [lindex $location 0]
    set band [expr {int([lindex $location 1] / ($scan_band * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    dict lappend flops $root [list $band $key $inst]
    dict set domain [$inst getName] $root
}

set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [data_register [[$inst findITerm D] getNet]]
    if {$source eq ""} continue
    set here [dict get $domain [$inst getName]]
    set there [expr {[dict exists $domain [$source getName]] ? [dict get $domain [$source getName]] : "none"}]
    if {$there ne $here} { dict set first_stages [$inst getName] 1 }
}
puts "scan: [dict size $first_stages] synchronizer first stages found"

proc chain_nets {inst pin name} {
    set block [$inst getBlock]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

set chains {}
set core_order [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 [dict get $flops core_clk]]] { lindex $entry 2 }]
set apb_order [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 [dict get $flops apb_clk]]] { lindex $entry 2 }]
set count [llength $core_order]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set from [expr {$chain * $count / $scan_core_chains}]
    set to [expr {($chain + 1) * $count / $scan_core_chains - 1}]
    dict set chains $chain [lrange $core_order $from $to]
}
dict set chains $scan_apb_chain $apb_order

set buffer_master [$db findMaster $port_buffer]
set report {}
dict for {chain members} $chains {
    if {![llength $members]} { error "scan: chain $chain is empty" }
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [[lindex $members $index] getName]]} break
    }
    if {$index < 0} { error "scan: chain $chain holds only synchronizer first stages" }
    if {$index != $last} {
        set held [lindex $members $index]
        lset members $index [lindex $members $last]
        lset members $last $held
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous

    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [chain_nets $inst QN "scan_chain_${chain}_$position"]
        incr position
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} { error "scan: scan_out\[$chain\] is driven by [$tie getName]" }
        odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lappend report [list $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}

global_connect

set out [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $out "chain\tlength\tfirst\tlast"
foreach line $report { puts $out [join $line \t] }
close $out
