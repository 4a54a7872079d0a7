set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/liberty.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb
read_sdc $::env(SDC_FILE)

# flops to scan flops
# scan_replace fails on asap7, so each DFFHQNx<n> is rebuilt as SDFHx<n> of the same
# flavour under its own name. The scan flop has the same QN polarity. SI stays open
# until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_excluded {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { error "scan: no scan twin for $master_name" }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept reset synchronizer flops kept"
if {$swapped == 0} { error "scan: no flop was swapped" }

global_connect

write_db $::env(RESULTS_DIR)/2_scan.odb
