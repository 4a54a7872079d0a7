# Worst setup paths by class at SS in the functional mode, for one layout: the flip loop,
# the P stage's broadcast inputs, the SRAM read and input paths, each core_clk interface,
# the APB interface, the bounded crossings and resets, and the whole of core_clk.
# CLASS_DB: the database; CLASS_SPEF: its SS parasitics, or none for a placed layout, whose
# wires are estimated from the placement and whose clocks are ideal; CLASS_REPORT: the table.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/liberty_files.tcl
foreach file $liberty_files {
    read_liberty $file
}
read_db $::env(CLASS_DB)
source $platform_dir/setRC.tcl
set_thread_count $layout_threads
set routed [expr {$::env(CLASS_SPEF) ne "none"}]
# After the tree the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built $routed
read_sdc [file dirname $::env(SDC_FILE)]/func.sdc
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(CLASS_SPEF)
} else {
    estimate_parasitics -placement
}

set macros [get_cells -hierarchical -filter "ref_name == $macro_master"]
set macro_clocks [get_pins -of_objects $macros -filter "name == $macro_clock_pin"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != $macro_clock_pin"]
set flips [get_cells u_engine.u_pipeline.flips*]
set flip_clocks [get_pins -of_objects $flips -filter "name == CLK"]
set flip_data [get_pins -of_objects $flips -filter "name == D"]
set p_stage [get_pins -of_objects [get_cells u_engine.u_pipeline.p_*] -filter "name == D"]

# class name, the clock whose period it shares, then the options that select its paths
set classes [list \
    "flip loop" core_clk [list -from $flip_clocks -to $flip_data] \
    "P stage inputs" core_clk [list -to $p_stage] \
    "SRAM read" core_clk [list -from $macro_clocks] \
    "SRAM inputs" core_clk [list -to $macro_inputs] \
    "ingest inputs" core_clk [list -from [get_ports {ing_axis_tdata* ing_axis_tuser* ing_axis_tlast ing_axis_tvalid}]] \
    "ingest ready output" core_clk [list -to [get_ports ing_axis_tready]] \
    "egress outputs" core_clk [list -to [get_ports {egr_axis_tdata* egr_axis_tuser* egr_axis_tlast egr_axis_tvalid}]] \
    "egress ready input" core_clk [list -from [get_ports egr_axis_tready]] \
    "soft-read request outputs" core_clk [list -to [get_ports {sreq_data* sreq_valid}]] \
    "soft-read ready input" core_clk [list -from [get_ports sreq_ready]] \
    "APB inputs" apb_clk [list -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]] \
    "APB outputs" apb_clk [list -to [get_ports {apb_prdata* apb_pready apb_pslverr}]] \
    "crossings and resets (bounded)" - [list -path_group [list {path delay}]] \
    "all of core_clk" core_clk [list -path_group [list core_clk]] \
]

set out [open $::env(CLASS_REPORT) w]
puts $out [format "worst setup paths by class, func SS, %s, %s, core_clk period %.0f ps" \
    [file tail $::env(CLASS_DB)] [expr {$routed ? "extracted parasitics, propagated clocks" : "placement estimate, ideal clocks"}] \
    [get_property [get_clocks core_clk] period]]
puts $out "used: the clock's period less the slack, the share of the period that the path takes with its budget"
puts $out [format "%-32s %9s %9s %9s  %s" class slack used failing "worst path"]
foreach {name clock options} $classes {
    set worst [find_timing_paths {*}$options -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
        error "path_classes: class $name has no constrained path"
    }
    set path [lindex $worst 0]
    set slack [expr {[get_property $path slack]}]
    set failing [find_timing_paths {*}$options -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    # the share of the period that the path takes: what it leaves to the clock, less its slack
    set used [expr {$clock eq "-" ? "-" : [format %.1f [expr {[get_property [get_clocks $clock] period] - $slack}]]}]
    puts $out [format "%-32s %9.1f %9s %9d  %s -> %s" $name $slack $used [llength $failing] $start $end]
}

# the flip loop's cells: each cell that drives a pin of the worst path into each flip
# register, after the launching register, by threshold flavour and drive
set loop_cells {}
foreach path_end [find_timing_paths -to $flip_data -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set started 0
    # the pins run from the endpoint back to the clock source
    foreach pin [lreverse [[$path_end path] pins]] {
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {!$started && [regexp {^S?DFF|^SDFH} [get_property $cell ref_name]]} {
            set started 1
            continue
        }
        if {$started} {
            dict set loop_cells [get_full_name $cell] [get_property $cell ref_name]
        }
    }
}
if {![dict size $loop_cells]} {
    error "path_classes: no cell on the flip loop's paths"
}
set flavours {}
set drives {}
dict for {cell master} $loop_cells {
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
    dict incr flavours [dict get {R RVT L LVT SL SLVT} $flavour]
    regexp {x(\d+p?\d*)[a-z]*_ASAP7} $master -> drive
    dict incr drives "x$drive"
}
set total [dict size $loop_cells]
puts $out ""
puts $out [format "flip loop: %d cells drive the worst paths into the %d flip registers" $total [llength $flip_data]]
foreach flavour {SLVT LVT RVT} {
    set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
    puts $out [format "  %-5s %5d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $out "  drives: [lsort -dictionary -index 0 -stride 2 $drives]"
close $out
puts "path_classes: wrote $::env(CLASS_REPORT)"
