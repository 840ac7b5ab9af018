source [file join [file dirname [info script]] parasitics.tcl]
set mode $::env(ECO_MODE)
set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_REPORT_DB)

set ::clock_tree_built 1
set folder [file join $::env(OBJECTS_DIR) [file rootname [file tail $::env(ECO_REPORT_FILE)]]]
read_corner_parasitics $folder
read_sdc $::env(ECO_REPORT_SDC)
set_propagated_clock [all_clocks]
load_corner_parasitics $folder

# worst slacks, then the paths behind them
set report [open $::env(ECO_REPORT_FILE) w]
foreach corner {slow fast} {
    puts $report [format "%s %-5s hold %7.4f ns  setup %7.4f ns" $mode $corner [worst_slack min $corner] [worst_slack max $corner]]
}
puts $report "[limit_misses] slew or capacitance misses"
with_output_to_variable paths {
    report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format end -digits 4
    report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format end -digits 4
    report_checks -path_delay min -corner fast -group_path_count 3 -fields {cap slew input_pin} -digits 4
    report_checks -path_delay max -corner slow -group_path_count 10 -fields {cap slew input_pin} -digits 4
}
puts $report $paths
close $report
utl::info FLW 1016 "$mode: timing of [file tail $::env(ECO_REPORT_DB)] written to [file tail $::env(ECO_REPORT_FILE)]."
