source [file join [file dirname [info script]] liberty_files.tcl]
set slow_liberty_files $liberty_files
set fast_liberty_files [lmap file $liberty_files { string map {_SS_ _FF_} $file }]

# Each corner's cell libraries are read once, and the SRAM view last, since its units
# differ. The SRAM has a typical view only, so both corners share it.
set macro_liberty [lindex $liberty_files end]
foreach file [concat [lrange $slow_liberty_files 0 end-1] [lrange $fast_liberty_files 0 end-1] [list $macro_liberty]] {
    read_liberty $file
}
set_dont_use $dont_use_cells
