set reports $::env(REPORTS_DIR)
estimate_parasitics -placement

# timing at SS
report_worst_slack -max -digits 1 > $reports/setup_worst.rpt
report_tns -max -digits 1 > $reports/setup_tns.rpt
report_worst_slack -min -digits 1 > $reports/hold_worst.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full -fields {fanout} -digits 1 \
    > $reports/worst_paths.rpt
check_setup -verbose > $reports/check_setup.rpt
# an empty report would not show that the check ran
exec echo "check_setup done" >> $reports/check_setup.rpt
report_checks -unconstrained -path_delay max -format end > $reports/unconstrained.rpt

# cells
report_cell_usage -verbose > $reports/cell_usage.rpt
report_design_area > $reports/design_area.rpt

# supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/power_grid_$net.rpt
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} { error "reports: $unconnected supply pins are not on their nets" }

# congestion estimate
set_global_routing_layer_adjustment M2-M7 0.3
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
