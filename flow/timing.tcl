foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# setup at the slow corner, by path group: worst slack, total negative slack, failing endpoints
set report [open $::env(TIMING_REPORT) w]
foreach group {clk pclk asynchronous} {
    with_output_to_variable ends {report_checks -path_delay max -path_group $group -group_path_count 1000000 -format end -digits 4}
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $ends "\n"] {
        if {[regexp {\s(-?\d+\.\d+) \((VIOLATED|MET)\)$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
    }
    if {$worst eq ""} {
        utl::error FLW 961 "No timed path in group $group."
    }
    foreach channel [list stdout $report] {
        puts $channel [format "%s %-12s WNS %7.3f ns  TNS %9.3f ns  %d failing endpoints" \
            [file rootname [file tail $::env(TIMING_DB)]] $group $worst $total $failing]
    }
}
with_output_to_variable paths {report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3}
puts $report $paths
close $report
