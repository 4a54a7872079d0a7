set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/liberty_files.tcl
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set constraints_dir [file dirname $::env(SDC_FILE)]
# the speed grade's period and port budgets
source $constraints_dir/grade.sdc
# views are named after the grade, so that one grade's cannot be taken for another's
set view $::env(HANDOFF_VIEW)
# func views, or shift views for the chip's scan: scan_en and test_mode high, both clocks
# at 10 ns and the reset pins synchronous inputs
set mode $::env(HANDOFF_MODE)
set spef $handoff_dir/${view}_[string tolower $corner].spef
if {$mode eq "func"} {
    set name ${view}_[string tolower $corner]
    set integration_sdc $constraints_dir/integration.sdc
    set clock_report $handoff_dir/clocks_[string tolower $corner].rpt
} elseif {$mode eq "shift"} {
    set name ${view}_shift_[string tolower $corner]
    set integration_sdc $constraints_dir/integration_shift.sdc
    set clock_report $handoff_dir/clocks_shift_[string tolower $corner].rpt
} else {
    error "handoff: mode $mode is neither func nor shift"
}
set stem $handoff_dir/$name

# Only this corner's libraries are loaded, since with several the fast view gets the
# slow clock-to-output.
foreach file $liberty_files {
    read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_db $::env(HANDOFF_DB)
source $platform_dir/setRC.tcl
set_thread_count $::env(HANDOFF_THREADS)

# parasitics, extracted in the func session; the shift session reads them
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}

# The load is set ahead of the parasitics, since a later set_load is timed wrongly until
# they are read again.
read_sdc $integration_sdc
read_sdc $constraints_dir/derates.sdc
read_spef $spef

# clock arrival at the registers
# The SRAMs are clocked early on purpose and the clock gates are no sinks, so both are
# left out of the registers and the SRAMs are reported apart.
proc clock_arrivals {clock kind} {
    set found {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set is_sram [string match $::macro_master $master]
        if {[string match ICG* $master] || $is_sram != ($kind eq "sram")} continue
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
            lappend found [list $early $late]
        }
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set report [open $clock_report w]
foreach clock {core_clk apb_clk} {
    foreach kind {register sram} {
        set arrivals [clock_arrivals $clock $kind]
        if {![llength $arrivals]} {
            if {$kind eq "register"} { error "handoff: no register clock pin of $clock has a rising arrival" }
            continue
        }
        set early [lmap pair $arrivals { lindex $pair 0 }]
        set late [lmap pair $arrivals { lindex $pair 1 }]
        if {$kind eq "register"} {
            dict set early_mean $clock [mean $early]
            dict set late_mean $clock [mean $late]
        }
        puts $report [format "%s %-8s %4d %ss  early %6.1f to %6.1f ps, mean %6.1f  late %6.1f to %6.1f ps, mean %6.1f  latency %6.1f ps" \
            $corner $clock [llength $arrivals] $kind [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [mean $early] \
            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [mean $late] [expr {([mean $early] + [mean $late]) / 2}]]
    }
}
close $report

# port budgets
# They must follow constraints/interfaces.sdc with the grade's budgets and, in shift mode,
# the reset budgets of constraints/shift.sdc, which count them from the registers' mean clock arrival through
# at_mean_arrival. Here the measured means go in as numbers, the late one where the timer
# takes a late clock arrival and the early one elsewhere. make check-handoff-sdc compares
# the written budgets with those files.
set budgets {
    core_clk ingest input {ing_axis_tdata* ing_axis_tuser* ing_axis_tlast ing_axis_tvalid} $ingest_budget 0
    core_clk ingest output {ing_axis_tready} $ingest_budget 0
    core_clk egress output {egr_axis_tdata* egr_axis_tuser* egr_axis_tlast egr_axis_tvalid} $egress_budget 0
    core_clk egress input {egr_axis_tready} $egress_budget 0
    core_clk {soft-read request} output {sreq_data* sreq_valid} $request_budget 0
    core_clk {soft-read request} input {sreq_ready} $request_budget 0
    core_clk scan input {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                         scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]} $request_budget 0
    core_clk scan output {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                          scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]} $request_budget 0
    apb_clk APB input {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} 2000 0
    apb_clk APB output {apb_prdata* apb_pready apb_pslverr} 2000 0
    apb_clk scan input {scan_in[15]} 2000 0
    apb_clk scan output {scan_out[15]} 2000 0
}
set budgets [subst -nocommands -nobackslashes $budgets]
if {$mode eq "shift"} {
    lappend budgets core_clk {core reset} input {core_rst_n} 2000 0 apb_clk {APB reset} input {apb_rst_n} 2000 0
}

# The committed part is copied up to its note on the budgets, which this file replaces, with
# the grade's figures written in for its variables and without the source of grade.sdc.
set source_sdc [open $integration_sdc]
set static_part [read $source_sdc]
close $source_sdc
set static_part [string trimright [string range $static_part 0 [string first "# port budgets" $static_part]-1]]
set grade_source "source \[file join \[file dirname \[info script\]\] grade.sdc\]\n"
if {[string first $grade_source $static_part] != 0} {
    error "handoff: $integration_sdc does not start with the source of grade.sdc"
}
set static_part [string trimleft [string range $static_part [string length $grade_source] end]]
set static_part [subst -nocommands -nobackslashes $static_part]
set sdc [open $stem.sdc w]
puts $sdc "# Written by flow/handoff.tcl from [file tail $integration_sdc] of $constraints_dir and the layout"
puts $sdc "# [file tail $::env(HANDOFF_DB)] at $corner, whose clock arrivals the port delays include."
puts $sdc "# Speed grade: core_clk period $core_period ps."
puts $sdc ""
puts $sdc $static_part
puts $sdc ""
puts $sdc "# port budgets"
puts $sdc "# An input arrives at most its budget after the registers' mean late clock arrival and"
puts $sdc "# at the earliest at their mean early arrival. An output is required its budget before"
puts $sdc "# the mean early arrival and held past the mean late arrival."
set current ""
foreach {clock interface direction ports max min} $budgets {
    if {$clock ne $current} {
        set current $clock
        puts $sdc ""
        puts $sdc [format "# %s, mean late arrival %.1f ps, mean early arrival %.1f ps" \
            $clock [dict get $late_mean $clock] [dict get $early_mean $clock]]
    }
    if {$direction eq "input"} {
        set delay_max [expr {$max + [dict get $late_mean $clock]}]
        set delay_min [expr {$min + [dict get $early_mean $clock]}]
    } else {
        set delay_max [expr {$max - [dict get $early_mean $clock]}]
        set delay_min [expr {$min - [dict get $late_mean $clock]}]
    }
    set names [concat {*}[split $ports \n]]
    puts $sdc "# $interface ${direction}s, budget $max ps"
    foreach {side delay} [list -max [format %.1f $delay_max] -min [format %.1f $delay_min]] {
        puts $sdc "set_${direction}_delay -clock $clock $side $delay \[get_ports {$names}\]"
        set_${direction}_delay -clock $clock $side $delay [get_ports $names]
    }
}
close $sdc

# views
write_timing_model -library_name $name -cell_name $::env(HANDOFF_CELL) $stem.lib
