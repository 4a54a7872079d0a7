set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/6_route.odb
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $platform_dir/setRC.tcl
set_thread_count 4
set extraction_rules $platform_dir/rcx_patterns.rules
set db [ord::get_db]
set block [ord::get_db_block]

# parasitics of the closed layout
# A swap between flavours of one footprint moves no pin and no wire, so this one
# extraction holds for every round. The recovered layout is extracted again at the end.
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/6_route.spef
read_spef $results/6_route.spef

# leakage at TT and delay at SS of every cell, from Liberty
# The leakage is the state-independent value of each cell, the delay the centre of its
# first rise table. Both serve only to rank the swaps; timing decides which stay.
proc read_cell_figures {file figure} {
    upvar #0 cell_figures figures
    set channel [open $file rb]
    if {[string match *.gz $file]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto
    set cell ""
    set group ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
            set group ""
            continue
        }
        if {$cell eq ""} continue
        if {$figure eq "leakage"} {
            if {[regexp {^\s*leakage_power\s*\(} $line]} {
                set group leakage
                set value ""
                set conditional 0
            } elseif {$group eq "leakage"} {
                if {[regexp {^\s*value\s*:\s*([-+0-9.eE]+)} $line -> value]} continue
                if {[regexp {^\s*when\s*:} $line]} { set conditional 1 }
                if {[regexp {^\s*\}} $line]} {
                    if {!$conditional && $value ne ""} {
                        set key $cell,leakage
                        if {![info exists figures($key)]} { set figures($key) 0.0 }
                        set figures($key) [expr {$figures($key) + $value}]
                    }
                    set group ""
                }
            }
        } elseif {![info exists figures($cell,delay)]} {
            if {[regexp {^\s*cell_rise\s*\(} $line]} {
                set group rise
                set rows {}
            } elseif {$group eq "rise" && [regexp {^\s*values\s*\(} $line]} {
                set group values
            }
            if {$group eq "values"} {
                foreach row [regexp -all -inline {"[^"]*"} $line] {
                    lappend rows [split [string map {\" "" " " ""} $row] ,]
                }
                if {[string first ")" $line] >= 0} {
                    set row [lindex $rows [expr {[llength $rows] / 2}]]
                    set figures($cell,delay) [lindex $row [expr {[llength $row] / 2}]]
                    set group ""
                }
            }
        }
    }
    close $channel
}

foreach file [lrange $slow_liberty_files 0 end-1] {
    set typical [string map {_SS_ _TT_} $file]
    if {![file exists $typical]} {
        puts "recover: no typical library beside $file"
        exit 1
    }
    read_cell_figures $file delay
    read_cell_figures $typical leakage
}

if {![array size cell_figures]} {
    puts "recover: no cell figures in the libraries"
    exit 1
}

# flavours and footprints
set vt_suffixes {RVT R LVT L SLVT SL}
set vt_order {SLVT LVT RVT}
set flavour_suffix [dict create {*}$vt_suffixes]

proc flavour_of {master_name} {
    foreach {flavour suffix} $::vt_suffixes {
        if {[string match *_$suffix $master_name]} { return $flavour }
    }
    return ""
}

proc twin_name {master_name flavour} {
    set suffix [dict get $::flavour_suffix [flavour_of $master_name]]
    return [string range $master_name 0 end-[string length $suffix]][dict get $::flavour_suffix $flavour]
}

proc footprint {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    set terms {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend terms [list [$mterm getName] [lsort $boxes]]
    }
    # the implant layers are what tells the flavours apart, so only metal and cuts count
    set blockages {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
        lappend blockages [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list $shapes [lsort $terms] [lsort $blockages]]
}

proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {([$iterm isOutputSignal] || [$iterm isInputSignal]) && [$iterm getNet] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

# held cells
# Cells that drive a clock network keep their flavour, because the tree was balanced with
# them and its slew has little margin. The scan_en and test_mode trees are held too, since
# case analysis hides their slew from the timer in both modes.
set held [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[$inst isDoNotTouch]} {
        dict set held [$inst getName] untouchable
        continue
    }
    foreach pin [output_pins $inst] {
        if {[llength [get_property $pin clocks]]} {
            dict set held [$inst getName] clock
            break
        }
    }
}
foreach cell [get_cells $reset_sync_cells] {
    dict set held [[sta::sta_to_db_inst $cell] getName] reset
}
set nets {}
foreach port $case_ports {
    lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
        if {[dict exists $held [$inst getName]]} continue
        dict set held [$inst getName] case
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
    }
}

# candidates and their options, highest threshold first
set footprints [dict create]
set skipped [dict create]
set candidates [dict create]

proc swap_options {inst} {
    upvar #0 cell_figures figures
    set master [$inst getMaster]
    set name [$master getName]
    set flavour [flavour_of $name]
    if {$flavour eq "" || ![info exists figures($name,leakage)] || ![info exists figures($name,delay)]} {
        return {}
    }
    if {![dict exists $::footprints $name]} { dict set ::footprints $name [footprint $master] }
    set options {}
    foreach target [lreverse [lrange $::vt_order [expr {[lsearch $::vt_order $flavour] + 1}] end]] {
        set twin [$::db findMaster [twin_name $name $target]]
        if {$twin eq "NULL"} continue
        set twin_name [$twin getName]
        if {![dict exists $::footprints $twin_name]} { dict set ::footprints $twin_name [footprint $twin] }
        if {[dict get $::footprints $twin_name] ne [dict get $::footprints $name]} continue
        if {![info exists figures($twin_name,leakage)] || ![info exists figures($twin_name,delay)]} continue
        set saved [expr {$figures($name,leakage) - $figures($twin_name,leakage)}]
        set cost [expr {max($figures($twin_name,delay) - $figures($name,delay), 0.5)}]
        if {$saved > 0} { lappend options [list $twin $saved $cost] }
    }
    return $options
}

set start_count [dict create]
set start_leakage 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [[$inst getMaster] getName]
    dict incr start_count [flavour_of $name]
    if {[info exists cell_figures($name,leakage)]} {
        set start_leakage [expr {$start_leakage + $cell_figures($name,leakage)}]
    }
    if {[dict exists $held [$inst getName]]} continue
    set options [swap_options $inst]
    if {[llength $options]} {
        dict set candidates [$inst getName] $options
    } elseif {[flavour_of $name] ne [lindex $vt_order end]} {
        dict incr skipped "no twin"
    }
}
puts "recover: [dict size $candidates] candidates, [dict size $held] held"

# kept-back slack
# Slack in ps that every path keeps, by corner: the flow's own margins, which also cover
# the 1 ps by which sign-off's extraction read hold worse than the flow's on the closed layout.
set recover_keep [dict create slow [dict create setup $setup_margin hold $hold_margin] \
    fast [dict create setup $setup_margin hold $hold_margin]]

proc keep_of {scene kind} {
    set corner [lindex [split [$scene name] _] end]
    return [dict get $::recover_keep $corner $kind]
}

set setup_keep 0
foreach corner [dict keys $recover_keep] {
    set setup_keep [expr {max($setup_keep, [dict get $recover_keep $corner setup])}]
}

proc short_ends {} {
    set ends {}
    foreach scene [get_scenes] {
        foreach {kind delay} {setup max hold min} {
            set keep [keep_of $scene $kind]
            foreach end [find_timing_paths -path_delay $delay -scenes $scene -slack_max $keep \
                    -group_path_count 100000 -endpoint_path_count 1] {
                lappend ends [list [$scene name] $kind [get_full_name [get_property $end endpoint]] \
                    [get_property $end slack] $keep $end]
            }
        }
    }
    return $ends
}

proc worst_slacks {} {
    set slacks {}
    foreach scene [get_scenes] {
        lappend slacks [$scene name] [list [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    return $slacks
}

# pins over a slew, capacitance or fanout limit, each with its worst slack
proc limit_violators {} {
    set pins [dict create]
    with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes [get_scenes]]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
            if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} { dict set pins $pin $slack }
        }
    }
    return $pins
}

# Sign-off extracts the layout again, and read 323.5 ps on a pin of the 1.2 GHz grade's
# recovered layout where this stage's own extraction had it under the cells' 320 ps.
# Where recover_max_transition is set, every pin is held to that tighter slew in each mode.
if {$recover_max_transition > 0} {
    foreach mode $timing_modes {
        set_mode $mode
        set_max_transition $recover_max_transition [current_design]
    }
    set_mode [lindex $timing_modes 0]
}

# Endpoints already short of their kept-back slack on the closed layout may not lose more.
set start_short [dict create]
foreach end [short_ends] {
    lassign $end scene kind endpoint slack
    dict set start_short $scene,$kind,$endpoint $slack
}
set start_violators [limit_violators]
set start_slacks [worst_slacks]

# Input pins count too, so that a flop's own setup time is seen at its D pin. So do the
# outputs of the cells that it drives: the timer takes the worst slew over a cell's inputs,
# so a slower driver on a side input also slows the paths that only pass its load.
proc slack_of {inst} {
    set worst 1e30
    set pins [signal_pins $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { lappend pins {*}[output_pins [$load getInst]] }
        }
    }
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# With side set, every cell that shares a net with a cell of the path is given as well:
# their pin capacitance and slew reach the path too.
proc path_instances {end {side 0}} {
    set names {}
    foreach point [get_property $end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} continue
        lappend names [$inst getName]
        if {!$side} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            foreach other [$net getITerms] { lappend names [[$other getInst] getName] }
        }
    }
    return [lsort -unique $names]
}

# Slew carries a change several cells on, so the last resort is the cone a few cells back.
proc cone_instances {pins} {
    set names {}
    if {[llength $pins]} {
        foreach cell [get_fanin -to $pins -only_cells -levels 6] {
            set inst [sta::sta_to_db_inst $cell]
            if {$inst ne "NULL"} { lappend names [$inst getName] }
        }
    }
    return $names
}

proc swapped_on {names} {
    upvar #0 round round
    set swapped {}
    foreach name $names {
        if {[dict exists $round $name] && [lindex [dict get $round $name] 3] eq "kept"} {
            lappend swapped [list [lindex [dict get $round $name] 2] $name]
        }
    }
    return $swapped
}

proc revert {name} {
    upvar #0 round round
    [$::block findInst $name] swapMaster [lindex [dict get $round $name] 0]
    dict set round $name [lreplace [dict get $round $name] 3 3 back]
}

# One pass of the check after a round: every endpoint short of its limit, and every new
# limit violation, takes back swaps of this round on its path until its deficit is met,
# or, with all set, every swap of the round on the path and beside it.
# The paths are all read before the first swap is taken back, which retimes the design
# and leaves the timer's path objects stale.
proc take_back {all} {
    upvar #0 round round
    set failures 0
    set unplaced 0
    set short {}
    foreach end [short_ends] {
        lassign $end scene kind endpoint slack keep path
        set limit $keep
        if {[dict exists $::start_short $scene,$kind,$endpoint]} {
            set limit [expr {min($keep, [dict get $::start_short $scene,$kind,$endpoint])}]
        }
        if {$slack >= $limit - 0.001} continue
        incr failures
        set swapped [swapped_on [path_instances $path $all]]
        if {![llength $swapped]} {
            set swapped [swapped_on [path_instances $path 1]]
        }
        if {![llength $swapped]} {
            set swapped [swapped_on [cone_instances [get_property $path endpoint]]]
        }
        if {![llength $swapped]} {
            puts "recover: no swap of this round on the $kind path to $endpoint in $scene ([format %.2f $slack] ps)"
            incr unplaced
            continue
        }
        lappend short [list $kind [expr {$limit - $slack}] $swapped]
    }
    foreach item $short {
        lassign $item kind deficit swapped
        foreach swap [lsort -real -index 0 $swapped] {
            set name [lindex $swap 1]
            if {[lindex [dict get $round $name] 3] ne "kept"} continue
            revert $name
            set deficit [expr {$deficit - [lindex [dict get $round $name] 4]}]
            if {!$all && $kind eq "setup" && $deficit <= 0} break
        }
    }
    # A limit seen at a pin is set by the drivers of its net and, through their input slew,
    # by the cells one net further back. A pin over its limit on the closed layout may not
    # get worse.
    dict for {pin slack} [limit_violators] {
        if {[dict exists $::start_violators $pin] && $slack >= [dict get $::start_violators $pin] - 0.001} continue
        incr failures
        set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]]]]
        set names {}
        foreach cell $cells {
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL"} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
                foreach other [$net getITerms] { lappend names [[$other getInst] getName] }
            }
        }
        set swapped [swapped_on [lsort -unique $names]]
        if {![llength $swapped]} {
            set swapped [swapped_on [cone_instances [get_pins -quiet $pin]]]
        }
        if {![llength $swapped]} {
            puts "recover: no swap of this round near $pin"
            incr unplaced
        }
        foreach swap $swapped {
            if {[lindex [dict get $round [lindex $swap 1]] 3] eq "kept"} { revert [lindex $swap 1] }
        }
    }
    return [list $failures $unplaced]
}

# rounds
# Each round ranks the candidates by leakage saved per ps of estimated delay, and swaps
# those whose slack covers the estimate times the round's share. A share above 1 leaves
# room for other swaps on the same paths; the last share, 1, fills what is left.
set recover_shares {8 4 2 1}
set recover_batch 6000
set recover_takeback_passes 14
set log [open $reports/recover.rpt w]
puts $log [format "%-5s %-5s %7s %7s %7s  %s" round share swapped back kept "worst setup / hold (ps) by scene"]
set number 0
set swaps [dict create]
foreach share $recover_shares {
    while {1} {
        set ranked {}
        dict for {name options} $candidates {
            set slack [slack_of [$block findInst $name]]
            foreach option $options {
                lassign $option twin saved cost
                if {$slack - $setup_keep >= $share * $cost} {
                    lappend ranked [list [expr {$saved / $cost}] $name $twin $saved $cost]
                    break
                }
            }
        }
        if {![llength $ranked]} break
        incr number
        set round [dict create]
        foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$recover_batch - 1}]] {
            lassign $item priority name twin saved cost
            set inst [$block findInst $name]
            set old [$inst getMaster]
            if {![$inst swapMaster $twin]} {
                dict set candidates $name [lrange [dict get $candidates $name] 1 end]
                continue
            }
            dict set round $name [list $old $twin $priority kept $cost]
        }

        # A failure with no swap of the round near it takes back the lower half of the
        # round's swaps, and the last pass takes back what is left.
        set pass 0
        while {1} {
            lassign [take_back [expr {$pass >= 3}]] failures unplaced
            incr pass
            puts "recover: round $number pass $pass, $failures failures, $unplaced without a swap of the round near"
            if {!$failures} break
            set standing {}
            dict for {name swap} $round {
                if {[lindex $swap 3] eq "kept"} { lappend standing [list [lindex $swap 2] $name] }
            }
            if {$pass >= $recover_takeback_passes} {
                foreach item $standing { revert [lindex $item 1] }
                break
            }
            if {$unplaced} {
                set standing [lsort -real -index 0 $standing]
                foreach item [lrange $standing 0 [expr {([llength $standing] - 1) / 2}]] { revert [lindex $item 1] }
            }
        }

        # A swap that was taken back keeps only its lower options, which cost less delay.
        set kept 0
        dict for {name swap} $round {
            lassign $swap old twin priority state
            set options [dict get $candidates $name]
            if {$state eq "kept"} {
                incr kept
                set first [flavour_of [$old getName]]
                if {[dict exists $swaps $name]} { set first [lindex [dict get $swaps $name] 0] }
                dict set swaps $name [list $first [flavour_of [$twin getName]]]
                set options [swap_options [$block findInst $name]]
            } else {
                set index [lsearch -exact -index 0 $options $twin]
                set options [lrange $options [expr {$index + 1}] end]
            }
            if {[llength $options]} {
                dict set candidates $name $options
            } else {
                dict unset candidates $name
            }
        }
        set slacks {}
        dict for {scene pair} [worst_slacks] {
            lappend slacks [format "%s %.1f / %.1f" $scene {*}$pair]
        }
        set line [format "%-5d %-5s %7d %7d %7d  %s" $number $share [dict size $round] \
            [expr {[dict size $round] - $kept}] $kept [join $slacks ", "]]
        puts $log $line
        puts "recover: $line"
        flush $log
        if {!$kept && $share == [lindex $recover_shares end]} break
    }
}

# recovered layout
global_connect
check_placement -verbose -report_file_name $reports/recover_placement.rpt
write_db $results/7_recover.odb
write_def $results/7_recover.def
write_verilog $results/7_recover.v

# The kit has one set of extraction rules, so the corners' files hold the same values.
extract_parasitics -ext_model_file $extraction_rules
foreach corner {SS FF TT} {
    write_spef $results/7_recover_$corner.spef
}
read_spef $results/7_recover_SS.spef
report_check_types -max_delay -min_delay -scenes [get_scenes] > $reports/recover_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/recover_electrical.rpt

# summary
set end_count [dict create]
set end_leakage 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [[$inst getMaster] getName]
    dict incr end_count [flavour_of $name]
    if {[info exists cell_figures($name,leakage)]} {
        set end_leakage [expr {$end_leakage + $cell_figures($name,leakage)}]
    }
}
puts $log ""
puts $log [format "%-24s %10s %10s" figure closed recovered]
foreach flavour $vt_order {
    puts $log [format "%-24s %10d %10d" "$flavour cells" [dict get $start_count $flavour] [dict get $end_count $flavour]]
}
puts $log [format "%-24s %10.1f %10.1f" "Liberty leakage (uW)" [expr {$start_leakage * 1e-6}] [expr {$end_leakage * 1e-6}]]
set end_slacks [worst_slacks]
foreach scene [dict keys $start_slacks] {
    foreach kind {setup hold} index {0 1} {
        puts $log [format "%-24s %10.1f %10.1f" "$kind $scene (ps)" [lindex [dict get $start_slacks $scene] $index] \
            [lindex [dict get $end_slacks $scene] $index]]
    }
}
set kinds [dict create]
dict for {name swap} $swaps {
    dict incr kinds [join $swap " to "]
}
puts $log ""
dict for {kind count} $kinds {
    puts $log [format "swapped %-16s %7d" $kind $count]
}
set reasons [dict create]
dict for {name reason} $held {
    dict incr reasons $reason
}
dict for {reason count} $reasons {
    puts $log [format "held %-19s %7d" $reason $count]
}
dict for {reason count} $skipped {
    puts $log [format "skipped %-16s %7d" $reason $count]
}
set new_violators 0
dict for {pin slack} [limit_violators] {
    if {![dict exists $start_violators $pin]} { incr new_violators }
}
puts $log "new limit violations: $new_violators"
close $log
