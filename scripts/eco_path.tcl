# worst path into one pin of the routed layout, on sign-off's parasitics of
# one corner, with 5% derates on cell and wire delays
foreach lef $::env(PATH_LEFS) {
    read_lef $lef
}
read_def $::env(PATH_DEF)
foreach lib $::env(PATH_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATH_SPEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set pin [get_pins $::env(PATH_PIN)]
if {[llength $pin] != 1} {
    puts "FAIL no pin $::env(PATH_PIN)"
    exit 1
}
report_checks -path_delay $::env(PATH_SIDE) -to $pin -fields {cap slew fanout} -digits 3
