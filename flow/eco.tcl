set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $platform_dir/setRC.tcl
set_thread_count $layout_threads
set_dont_touch [get_cells $reset_sync_cells]
set extraction_rules $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
set log [open $reports/eco.rpt w]

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return [$term getNet] }
    }
    error "eco: [$inst getName] has no output"
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    error "eco: net [$net getName] has no driving cell"
}

proc input_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend nets [[$term getNet] getName] }
    }
    return $nets
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: register $name is missing" }
    return $inst
}

# the first gate behind a register's D pin, past repair and hold buffers, and the buffers
proc next_state_gate {flop} {
    set chain {}
    set net [[$flop findITerm D] getNet]
    set gate [driver_of $net]
    while {[is_buffer $gate]} {
        set chain [linsert $chain 0 $gate]
        set gate [driver_of [[$gate findITerm A] getNet]]
    }
    return [list $gate $chain]
}

# the request port's registers
set valid_flop [register {u_engine.u_control.sreq_valid$_SDFF_PP0_}]
lassign [next_state_gate $valid_flop] valid_gate valid_chain
set valid_next [output_net $valid_gate]
set valid_inverted [[$valid_flop findITerm QN] getNet]

# the end of a decode, inverted: the one input that the next-state gates of the request
# wait and of the flip pipeline's valid flags share, apart from reset
set shared {}
foreach name {u_engine.u_control.waiting$_SDFF_PP0_ u_engine.u_pipeline.flip_valid$_SDFF_PP0_ \
        u_engine.u_pipeline.s_valid$_SDFF_PP0_ u_engine.u_pipeline.p_valid$_SDFF_PP0_} {
    set nets [input_nets [lindex [next_state_gate [register $name]] 0]]
    if {$shared eq {}} {
        set shared $nets
    } else {
        set shared [lmap net $shared { expr {$net in $nets ? $net : [continue]} }]
    }
}
proc reset_tree {net depth} {
    set inst [driver_of $net]
    if {[string match u_core_reset.* [$inst getName]]} { return 1 }
    if {$depth == 0 || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return 0 }
    return [reset_tree [[$inst findITerm A] getNet] [expr {$depth - 1}]]
}
set shared [lmap net $shared { expr {[reset_tree [$block findNet $net] 8] ? [continue] : $net} }]
if {[llength $shared] != 1} { error "eco: the inverted decode end is not found ($shared)" }
set decode_running [$block findNet [lindex $shared 0]]

# the request port's ready input behind its port and hold buffers, where the logic takes it
set ready [[$block findBTerm sreq_ready] getNet]
while {[llength [$ready getITerms]] == 1 && [is_buffer [[lindex [$ready getITerms] 0] getInst]]} {
    set ready_buffer [[lindex [$ready getITerms] 0] getInst]
    set ready [output_net $ready_buffer]
}

# Where sreq_valid and sreq_ready already have inverted copies by the register, the held term
# is made from those short nets, so that the long net from the port keeps its wires.
proc inverted_copy {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal]} continue
            if {[regexp {^INV} [[$inst getMaster] getName]]} { return [output_net $inst] }
            if {[is_buffer $inst]} { lappend nets [output_net $inst] }
        }
    }
    return NULL
}
set valid_copy [inverted_copy $valid_inverted]
set ready_copy [inverted_copy $ready]

puts $log "sreq_valid next state: [$valid_gate getName] ([[$valid_gate getMaster] getName]) on [$valid_next getName], then [llength $valid_chain] buffers"
puts $log "decode end, inverted: [$decode_running getName] from [[driver_of $decode_running] getName] ([[[driver_of $decode_running] getMaster] getName])"
puts $log "sreq_ready: [$ready getName] from [$ready_buffer getName]"

# The route session opens ahead of the edit, so that it follows every change.
source $::env(ECO_OPEN_TCL)

# the edit
# A waiting request rises only while its decode goes on, and a held one stays, so the next
# state of sreq_valid becomes next & (running | held), where held is the request on the port
# that is not taken in this cycle (sreq_valid & ~sreq_ready).
set held_net [odb::dbNet_create $block eco_request_held]
if {$valid_copy ne "NULL" && $ready_copy ne "NULL"} {
    set held_gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] eco_held]
    [$held_gate findITerm A] connect $valid_copy
    [$held_gate findITerm B] connect $ready_copy
} else {
    set held_gate [odb::dbInst_create $block [[ord::get_db] findMaster NOR2x1_ASAP7_75t_R] eco_held]
    [$held_gate findITerm A] connect $valid_inverted
    [$held_gate findITerm B] connect $ready
}
[$held_gate findITerm Y] connect $held_net
puts $log "held term: [[$held_gate getMaster] getName] of [[[$held_gate findITerm A] getNet] getName] and [[[$held_gate findITerm B] getNet] getName]"

set kept_net [odb::dbNet_create $block eco_request_kept]
set kept_gate [odb::dbInst_create $block [[ord::get_db] findMaster OA21x2_ASAP7_75t_R] eco_kept]
[$kept_gate findITerm A1] connect $decode_running
[$kept_gate findITerm A2] connect $held_net
[$kept_gate findITerm B] connect $valid_next
[$kept_gate findITerm Y] connect $kept_net

set valid_load [expr {[llength $valid_chain] ? [[lindex $valid_chain 0] findITerm A] : [$valid_flop findITerm D]}]
$valid_load disconnect
$valid_load connect $kept_net

# room for the new cells
# Each new cell takes the run of fill nearest to its place, and only the fill under it goes.
# The rest of the fill is fixed while the router's session runs, so that none of it moves.
set fill_rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
    $inst setPlacementStatus FIRM
}
set rows [dict create]
foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] $row
}

proc make_room {inst near} {
    global fill_rows rows
    set width [[$inst getMaster] getWidth]
    lassign [$near getLocation] near_x near_y
    set best {}
    dict for {y fills} $fill_rows {
        if {abs($y - $near_y) > 20 * [[$inst getMaster] getHeight]} continue
        set site [[[dict get $rows $y] getSite] getWidth]
        set origin [lindex [[dict get $rows $y] getOrigin] 0]
        set run_start {}
        set run_end {}
        foreach fill [concat [lsort -integer -index 0 $fills] [list {{} 0 {}}]] {
            lassign $fill x fill_width
            if {$run_end ne {} && $x eq $run_end} {
                set run_end [expr {$x + $fill_width}]
                continue
            }
            if {$run_end ne {} && $run_end - $run_start >= $width} {
                set spot [expr {max($run_start, min($run_end - $width, $near_x))}]
                set spot [expr {$origin + (($spot - $origin) / $site) * $site}]
                if {$spot < $run_start} { incr spot $site }
                set cost [expr {abs($spot - $near_x) + abs($y - $near_y)}]
                if {$spot + $width <= $run_end && ($best eq {} || $cost < [lindex $best 0])} {
                    set best [list $cost $spot $y]
                }
            }
            if {$x eq {}} break
            set run_start $x
            set run_end [expr {$x + $fill_width}]
        }
    }
    if {$best eq {}} { error "eco: no room for [$inst getName]" }
    lassign $best cost spot y
    set kept {}
    foreach fill [dict get $fill_rows $y] {
        lassign $fill x fill_width fill_inst
        if {$x < $spot + $width && $spot < $x + $fill_width} {
            odb::dbInst_destroy $fill_inst
        } else {
            lappend kept $fill
        }
    }
    dict set fill_rows $y $kept
    $inst setOrient [[dict get $rows $y] getOrient]
    $inst setLocation $spot $y
    $inst setPlacementStatus PLACED
}

# The end of a decode is the late input, so its gate stands by the driver of that net and
# adds little wire to its other paths. The held term is made beside the register.
set new_cells [list $held_gate $kept_gate]
foreach inst $new_cells near [list [lindex [concat $valid_chain [list $valid_flop]] 0] [driver_of $decode_running]] {
    make_room $inst $near
}
global_connect

# The nets that the edit makes, and the one whose load it moves away, keep below M7, so that
# the reroute leaves M7 and the layers above as they were signed off. The nets that only gain
# a load beside their own cells are routed as before.
set eco_layers M2-M6
set eco_nets [list [$held_net getName] [$kept_net getName] [$valid_next getName]]
puts $log "nets routed on $eco_layers: [join $eco_nets {, }]"

# placement of the new cells, their routes and timing before the detailed route
set stage placed
source $::env(ECO_ROUTE_TCL)
proc path_slacks {label} {
    set line [format "%-28s" $label]
    foreach {scene kind} {func_slow max func_fast min} {
        set path [lindex [find_timing_paths -through [get_pins eco_kept/Y] -path_delay $kind -scenes $scene] 0]
        append line [format "  %s %s %7.1f ps" $scene [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack]]
    }
    return $line
}
puts $log "paths through the edit, on estimated wires after placement:"
puts $log [path_slacks "  placed"]

# detailed route of the changed nets
set stage routed
source $::env(ECO_ROUTE_TCL)
filler_placement $filler_cells
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { $inst setPlacementStatus PLACED }
}
global_connect
check_placement -verbose -report_file_name $reports/eco_placement.rpt

# timing on the extracted layout
extract_parasitics -ext_model_file $extraction_rules
puts $log [path_slacks "  routed"]

# The edit loads the late decode end. Where that takes the paths through its driver under
# the recovery's setup margin, the driver goes back one threshold flavour, with the same
# footprint and pins.
set end_driver [driver_of $decode_running]
proc driver_setup {inst} {
    set path [lindex [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay max -scenes func_slow] 0]
    get_property $path slack
}
set faster [dict create R L L SL]
set before [driver_setup $end_driver]
set flavour [regsub {.*_ASAP7_75t_} [[$end_driver getMaster] getName] {}]
if {$before < $setup_margin && [dict exists $faster $flavour]} {
    set name [[$end_driver getMaster] getName]
    set twin [regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_[dict get $faster $flavour]]
    $end_driver swapMaster [[ord::get_db] findMaster $twin]
    puts $log [format "decode end driver %s: %s to %s, setup through it %.1f to %.1f ps" [$end_driver getName] $name $twin         $before [driver_setup $end_driver]]
} else {
    puts $log [format "decode end driver %s: kept, setup through it %.1f ps" [$end_driver getName] $before]
}

# ECO layout
write_db $results/8_eco.odb
write_def $results/8_eco.def
write_verilog $results/8_eco.v
foreach corner {SS FF TT} {
    write_spef $results/8_eco_$corner.spef
}
detailed_route -check_only -output_drc $reports/eco_drc.rpt
check_wiring > $reports/eco_wiring.rpt

puts $log ""
puts $log "worst slack by scene on the extracted layout, setup and hold (ps):"
foreach scene [get_scenes] {
    puts $log [format "  %-16s %8.1f %8.1f" [$scene name] [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
puts $log "new cells:"
foreach inst $new_cells {
    puts $log [format "  %-18s %-22s %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}
close $log
