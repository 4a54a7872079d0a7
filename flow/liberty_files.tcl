source [file join [file dirname [info script]] settings.tcl]
set liberty_files {}
foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend liberty_files [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# the SRAM view is in ns and pF, so it comes after the cells that set the units
lappend liberty_files $platform_dir/lib/NLDM/$macro_master.lib

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
    puts [join $liberty_files]
}
