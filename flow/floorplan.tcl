set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/lefs.tcl
source $flow_dir/liberty.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_thread_count $place_threads

# area of the synthesized netlist
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# frozen outline
set core_width $die_width
set core_height $die_height
set keepout $keepout_side
foreach {name value pitch} [list die_width $core_width $site_width die_height $core_height $row_height keepout_side $keepout $row_height] {
    if {abs($value / $pitch - round($value / $pitch)) > 1e-6} {
        error "floorplan: $name $value um is off the $pitch um grid"
    }
}
set free [expr {$core_width * $core_height - $keepout ** 2}]
set utilization [expr {($cell_area + $macro_area) / $free}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2 (%d), core %.3f x %.3f um, keep-out %.3f um, free %.1f um2, utilization %.2f%% (at most %.0f%%)" \
    $cell_area $macro_area [llength $macros] $core_width $core_height $keepout $free [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
if {$utilization > $start_utilization} {
    error "floorplan: the netlist fills [format %.2f [expr {100 * $utilization}]]% of the frozen core, over [expr {100 * $start_utilization}]%"
}

# A derivative's die is the smallest on the grid at the aspect ratio that holds the netlist,
# so the outline with one row fewer must be over the limit.
if {$outline_fit eq "smallest"} {
    set rows [expr {round($core_height / $row_height)}]
    set lower_height [expr {($rows - 1) * $row_height}]
    set lower_width [expr {round($aspect_ratio * $lower_height / $site_width) * $site_width}]
    set lower [expr {($cell_area + $macro_area) / ($lower_width * $lower_height - $keepout ** 2)}]
    puts [format "floorplan: %d rows; with %d rows the core is %.3f x %.3f um at %.2f%%" \
        $rows [expr {$rows - 1}] $lower_width $lower_height [expr {100 * $lower}]]
    if {$lower <= $start_utilization} {
        error "floorplan: [expr {$rows - 1}] rows would also hold the netlist at [format %.2f [expr {100 * $lower}]]%"
    }
}

initialize_floorplan -die_area "0 0 $core_width $core_height" -core_area "0 0 $core_width $core_height" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# macro rows
# Each slot fills one long edge. fakeram7 pins sit on the left edge in R0, so MY turns
# them right, and every pin edge faces a channel or the logic east of the row.
set slot_edge {u_slot0 south u_slot1 north}
set macro_x {}
set x 0.0
foreach {plane orient} $plane_order {
    dict set macro_x $plane $x
    set width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
    set x [expr {$x + $width}]
    if {$plane in $channel_after} {
        set x [expr {ceil(($x + $macro_channel) / $site_width - 1e-9) * $site_width}]
    }
}
set macro_row_end $x
# The SRAM pins are on M4 at the track pitch from the macro's origin, so a macro must
# stand on a multiple of that pitch. The north row is lowered to the nearest one below
# the core edge, which can leave it up to one pitch short of flush.
set pin_pitch [expr {[[$tech findLayer $macro_pin_layer] getPitch] / double($dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set parts [split $name .]
    set slot [lindex $parts 0]
    set plane [lindex $parts 1]
    if {![dict exists $slot_edge $slot] || ![dict exists $macro_x $plane]} {
        error "floorplan: macro $name is in no slot row"
    }
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {[dict get $slot_edge $slot] eq "south" ? 0.0 : floor(($core_height - $height) / $pin_pitch + 1e-9) * $pin_pitch}]
    set orient [dict get $plane_order $plane]
    place_macro -macro_name $name -location [list [dict get $macro_x $plane] $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-28s %s at %.3f %.3f" $name $orient [dict get $macro_x $plane] $y]
}
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]

# keep-out for the eFuse bank
set keepout_x [expr {$core_width - $keepout}]
set keepout_y [expr {$core_height - $keepout}]
if {$keepout > 0} {
    create_blockage -region [list $keepout_x $keepout_y $core_width $core_height]
    foreach layer $keepout_layers {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] \
            [expr {round($core_width * $dbu)}] [expr {round($core_height * $dbu)}]
    }
    # Rows that reach the keep-out, and the row just under it whose rail runs along its
    # edge, are shortened to end at it so that no rail enters it.
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] < round($keepout_y * $dbu) || [$box xMax] <= round($keepout_x * $dbu)} continue
        set sites [expr {(round($keepout_x * $dbu) - [$box xMin]) / [[$row getSite] getWidth]}]
        set name [$row getName]
        set origin [$row getOrigin]
        set site [$row getSite]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
        }
    }
}

# pins by interface
set band_low [expr {$macro_height + $macro_row_halo}]
set band_high [expr {$core_height - $macro_height - $macro_row_halo}]
set south_start [expr {$macro_row_end + $macro_row_halo}]
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}
set_io_pin_constraint -region left:$band_low-$band_high \
    -pin_names [port_names {ing_axis_*}]
set egress_top [expr {$keepout > 0 ? $keepout_y - $macro_row_halo : $core_height}]
set_io_pin_constraint -region right:0-$egress_top \
    -pin_names [port_names {egr_axis_*}]
set_io_pin_constraint -region bottom:$south_start-$core_width \
    -pin_names [port_names {apb_* sreq_* core_clk apb_clk core_rst_n apb_rst_n scan_* test_mode}]
# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

source $flow_dir/pdn.tcl

# The core reaches the die edge, so the M5 straps end where the south pins stand. The
# pins are placed after the grid, with each strap and two tracks on either side of it
# excluded from the south edge.
set pin_layer [$tech findLayer $pin_ver_layer]
set margin [expr {2 * [$pin_layer getPitch]}]
set excluded {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $pin_layer || [$box yMin] > round($row_height * $dbu)} continue
            lappend excluded -exclude [format "bottom:%.3f-%.3f" [expr {([$box xMin] - $margin) / double($dbu)}] \
                [expr {([$box xMax] + $margin) / double($dbu)}]]
        }
    }
}
puts "floorplan: [expr {[llength $excluded] / 2}] strap spans excluded from the south pins"
if {$pin_place_file ne ""} {
    # The block keeps release 1.0's pin places, so that a chip built around them takes a new
    # layout without a change at the top.
    set channel [open $flow_dir/$pin_place_file]
    set count 0
    foreach line [split [read $channel] \n] {
        if {[string match #* $line] || [llength $line] != 6} continue
        lassign $line name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr count
    }
    close $channel
    puts "floorplan: $count pins at release 1.0's places"
} elseif {$pin_order_file eq ""} {
    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer {*}$excluded
} else {
    # An outline keeps release 1.0's order of the pins along every edge: each edge's pins
    # are spread evenly, in that order, over the free tracks of the interface's span.
    set order [dict create west {} east {} south {}]
    set channel [open $flow_dir/$pin_order_file]
    foreach line [split [read $channel] \n] {
        if {[string match #* $line] || [llength $line] != 2} continue
        dict lappend order {*}$line
    }
    close $channel
    set strap_spans {}
    foreach {option span} $excluded {
        lappend strap_spans {*}[split [lindex [split $span :] 1] -]
    }
    foreach {edge low high spans} [list west $band_low $band_high {} east 0 $egress_top {} \
            south $south_start $core_width $strap_spans] {
        set vertical [expr {$edge eq "south"}]
        set layer [$tech findLayer [expr {$vertical ? $pin_ver_layer : $pin_hor_layer}]]
        set grid [$block findTrackGrid $layer]
        set free {}
        foreach track [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
            set position [expr {$track / double($dbu)}]
            set blocked [expr {$position < $low + 0.1 || $position > $high - 0.1}]
            foreach {from to} $spans {
                if {$position >= $from && $position <= $to} { set blocked 1 }
            }
            if {!$blocked} { lappend free $position }
        }
        set names [dict get $order $edge]
        set count [llength $names]
        if {[llength $free] < 2 * $count} {
            error "floorplan: $count pins on the $edge edge and [llength $free] free tracks"
        }
        set step [expr {([llength $free] - 1) / double(max($count - 1, 1))}]
        set index 0
        foreach name $names {
            set position [lindex $free [expr {round($index * $step)}]]
            switch $edge {
                west { place_pin -pin_name $name -layer $pin_hor_layer -location [list 0.042 $position] -pin_size {0.084 0.024} }
                east { place_pin -pin_name $name -layer $pin_hor_layer -location [list [expr {$core_width - 0.042}] $position] \
                    -pin_size {0.084 0.024} }
                south { place_pin -pin_name $name -layer $pin_ver_layer -location [list $position 0.042] -pin_size {0.024 0.084} }
            }
            incr index
        }
        puts [format "floorplan: %d %s pins in release 1.0's order over %.3f to %.3f um" $count $edge \
            [lindex $free 0] [lindex $free end]]
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt
}

# macro legality
# Only macros and taps are placed here, so the macros are checked directly: fixed in
# place, inside the core, on the site grid or abutting, clear of each other and of the keep-out,
# with the pin edge toward a channel or the logic.
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {$keepout > 0 && [$box xMax] > round($keepout_x * $dbu) && [$box yMax] > round($keepout_y * $dbu)} {
        lappend faults "$name enters the keep-out"
    }
    set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    if {$pin_edge == [$core xMin] || $pin_edge == [$core xMax]} { lappend faults "$name has its pins on the die edge" }
    set abutting 0
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
        if {[$box xMin] == [$other_box xMax]} { set abutting 1 }
        if {[$box yMin] == [$other_box yMin] && ($pin_edge == [$other_box xMin] || $pin_edge == [$other_box xMax])} {
            lappend faults "$name has its pins against [$other getName]"
        }
    }
    if {!$abutting && [$box xMin] % $site_dbu} { lappend faults "$name is off the site grid" }
}
if {[llength $faults]} { error "floorplan: [join $faults {, }]" }

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
