# Signal nets that cross vertical cuts through the band between the macro rows, for
# comparing macro rows at placement: each cut at the middle of a macro column, at the
# rows' east end and at CUT_X um if given, by the kind of SRAM pin that a net reaches.
# CUT_DB: the placed database; CUT_REPORT: the table.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
read_db $::env(CUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# cuts, from the south row
set cuts {}
set row_end 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] != 0} continue
    set plane [lindex [split [$inst getName] .] 1]
    lappend cuts [list "middle of $plane" [expr {([$box xMin] + [$box xMax]) / 2}]]
    set row_end [expr {max($row_end, [$box xMax])}]
}
lappend cuts [list "east end of the rows" $row_end]
if {[info exists ::env(CUT_X)]} {
    lappend cuts [list "x $::env(CUT_X) um" [expr {round($::env(CUT_X) * $dbu)}]]
}
set cuts [lsort -integer -index 1 $cuts]

# nets by their SRAM pins
set counts [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set kind other
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { set x [lindex [[$iterm getInst] getLocation] 0] }
        lappend xs $x
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set plane [lindex [split [$inst getName] .] 1]
            set direction [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? "read" : "input"}]
            set kind "$plane $direction"
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend xs $x }
    }
    if {[llength $xs] < 2} continue
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    foreach cut $cuts {
        lassign $cut name x
        if {$low < $x && $x < $high} { dict incr counts [list $name $kind] }
    }
}

set out [open $::env(CUT_REPORT) w]
puts $out "signal nets across vertical cuts, [file tail $::env(CUT_DB)], row [regsub -all {\s+} $plane_order { }]"
set kinds {}
foreach key [dict keys $counts] { lappend kinds [lindex $key 1] }
set kinds [lsort -unique $kinds]
puts $out [format "%-26s %7s %6s  %s" cut x_um nets "by SRAM pin reached"]
foreach cut $cuts {
    lassign $cut name x
    set total 0
    set parts {}
    foreach kind $kinds {
        if {[dict exists $counts [list $name $kind]]} {
            set count [dict get $counts [list $name $kind]]
            incr total $count
            if {$kind ne "other"} { lappend parts "$kind $count" }
        }
    }
    set other [expr {[dict exists $counts [list $name other]] ? [dict get $counts [list $name other]] : 0}]
    puts $out [format "%-26s %7.1f %6d  %s, other %d" $name [expr {$x / double($dbu)}] $total [join $parts ", "] $other]
}
close $out
