set flow_dir [file dirname [info script]]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Global route before repair:"
report_worst_slack -max
report_worst_slack -min

# repair on the global routes, legalized with the channel fences kept
global_route -start_incremental
repair_design_helper
repair_timing_helper
source [file join $flow_dir channels.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
puts "Global route after repair:"
report_worst_slack -max
report_worst_slack -min
report_tns

# antennas, with diodes that join the channel where they land in one
global_route -start_incremental
repair_antennas -iterations 5 -ratio_margin 30
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# timing on the global routes, by corner
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3
}
set report [open $::env(REPORTS_DIR)/5_1_grt_timing.rpt w]
puts $report $paths
close $report
