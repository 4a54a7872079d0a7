set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $platform_dir/setRC.tcl
set reports $::env(REPORTS_DIR)
set slew_limit $::env(CHECK_CLOCK_SLEW)
set skew_share $::env(CHECK_SKEW_SHARE)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -exact -for_timing

# the limit on every pin of the clock networks, in each mode
foreach mode $timing_modes {
    set_mode $mode
    set_max_transition $slew_limit -clock_path [all_clocks]
}

set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_pins [$inst getName]/$macro_clock_pin }
}

proc late_arrival {pin scene clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r \[-\\d.\]+:(\[-\\d.\]+)" $text -> late]} { return "" }
    return $late
}

set out [open $reports/clock_tree.rpt w]
set misses 0
foreach scene [get_scenes] {
    set scene [$scene name]
    set_mode [lindex [split $scene _] 0]

    # insertion delay and skew over the register and SRAM clock pins
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set latencies {}
        set sram {}
        # the SRAMs are clocked early on purpose, so they are reported apart from the skew
        foreach pin [all_registers -clock $name -clock_pins] {
            if {[get_full_name $pin] in $macro_pins} continue
            set late [late_arrival [get_full_name $pin] $scene $name]
            if {$late eq ""} {
                puts $out "MISS  $scene $name: no rising arrival at [get_full_name $pin]"
                incr misses
                continue
            }
            lappend latencies $late
        }
        foreach pin $macro_pins {
            set late [late_arrival $pin $scene $name]
            if {$late ne ""} { lappend sram $late }
        }
        if {![llength $latencies]} {
            puts $out "MISS  $scene $name: no register clock pin"
            incr misses
            continue
        }
        set low [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set skew_limit [expr {[get_property $clock period] * $skew_share}]
        puts $out [format "%-10s %-8s %5d sinks  insertion %6.1f to %6.1f ps, mean %6.1f  skew %5.1f ps (at most %.1f)" \
            $scene $name [llength $latencies] $low $high $mean [expr {$high - $low}] $skew_limit]
        if {[llength $sram]} {
            puts $out [format "%-10s %-8s %5d SRAMs  insertion %6.1f to %6.1f ps" $scene $name [llength $sram] \
                [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram]]
        }
        if {$high - $low > $skew_limit} {
            puts $out "MISS  $scene $name: skew over its limit"
            incr misses
        }
    }

    # slew at every pin of the clock networks
    with_output_to_variable worst [list report_check_types -max_slew -scenes $scene -max_count 3]
    puts $out [string trim $worst]
    with_output_to_variable over [list report_check_types -max_slew -scenes $scene -violators]
    set count 0
    foreach line [split $over \n] {
        if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
            puts $out "MISS  $scene $pin slew $slew ps, at most $limit"
            incr count
        }
    }
    if {![regexp {Slew} $worst]} {
        puts $out "MISS  $scene: no slew report"
        incr misses
    }
    incr misses $count
}
close $out
puts "check_clock_tree: $misses misses, see $reports/clock_tree.rpt"
if {$misses} { exit 1 }
