source [file join [file dirname [info script]] liberty_files.tcl]
foreach file $liberty_files {
    read_liberty $file
}
set_dont_use $dont_use_cells
