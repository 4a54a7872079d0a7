set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/liberty_files.tcl
set corner $::env(CHECK_CORNER)
set view $::env(CHECK_VIEW)
set constraints_dir [file dirname $::env(SDC_FILE)]

# flat: the routed database, freshly extracted
# model: the Liberty view alone, instantiated in a wrapper
if {$view eq "flat"} {
    foreach file $liberty_files {
        read_liberty [string map [list _SS_ _${corner}_] $file]
    }
    read_db $::env(CHECK_DB)
    source $platform_dir/setRC.tcl
    set_thread_count $::env(CHECK_THREADS)
    read_sdc $::env(CHECK_SDC)
    read_sdc $constraints_dir/derates.sdc
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file rootname $::env(CHECK_TABLE)].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    read_liberty $::env(CHECK_LIB)
    read_verilog $::env(CHECK_WRAPPER)
    link_design $::env(CHECK_CELL)_wrapper
    read_sdc $::env(CHECK_SDC)
    # The view's setup and hold already hold the block's derates, and its delay arcs take
    # them here, as those of any cell.
    read_sdc $constraints_dir/derates.sdc
}

# sample ports of each interface, and in shift mode the reset pins, which are then
# synchronous inputs
set samples {
    ingest {ing_axis_tdata[0] ing_axis_tdata[127] ing_axis_tuser[10] ing_axis_tlast ing_axis_tvalid ing_axis_tready}
    egress {egr_axis_tdata[0] egr_axis_tdata[127] egr_axis_tuser[31] egr_axis_tlast egr_axis_tvalid egr_axis_tready}
    soft_read {sreq_data[0] sreq_data[15] sreq_valid sreq_ready}
    apb {apb_paddr[2] apb_pwdata[0] apb_psel apb_penable apb_prdata[0] apb_pready apb_pslverr}
    scan {scan_in[0] scan_in[14] scan_in[15] scan_out[0] scan_out[14] scan_out[15]}
}
if {$::env(CHECK_MODE) eq "shift"} {
    lappend samples reset {core_rst_n apb_rst_n}
}

# Inputs give the setup and hold slack of their worst path, outputs the slack of the
# latest and earliest clock-to-output. The constraints are the same in both views, so
# a difference in slack is a difference in the view's arc.
set out [open $::env(CHECK_TABLE) w]
foreach {interface ports} $samples {
    foreach name $ports {
        set port [get_ports $name]
        set direction [get_property $port direction]
        foreach side {max min} {
            if {$direction eq "input"} {
                with_output_to_variable text [list report_checks -from $port -path_delay $side -digits 3]
            } else {
                with_output_to_variable text [list report_checks -to $port -path_delay $side -digits 3]
            }
            if {![regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
                set slack none
            }
            puts $out "$interface $name $direction $side $slack"
        }
    }
}
close $out
