foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

# every endpoint constrained
with_output_to_variable setup {check_setup -unconstrained_endpoints -verbose}
puts $setup
if {[regexp {There are (\d+) unconstrained endpoints} $setup -> count]} {
    utl::error FLW 941 "$count unconstrained endpoints under $::env(CHECK_SDC)."
}

# Only the two reset ports may go without an input delay: each is asynchronous
# and bounded by set_max_delay instead.
with_output_to_variable setup {check_setup -verbose}
set missing {}
set reading 0
foreach line [split $setup "\n"] {
    if {[regexp {input ports missing set_input_delay} $line]} {
        set reading 1
    } elseif {$reading && [regexp {^\s+(\S+)$} $line -> port]} {
        lappend missing $port
    } else {
        set reading 0
    }
}
set unexpected [lsearch -all -inline -not -regexp $missing {^(rst_n|presetn)$}]
if {[llength $unexpected]} {
    utl::error FLW 942 "Inputs without a delay under $::env(CHECK_SDC): $unexpected"
}
utl::info FLW 943 "$::env(CHECK_SDC): every endpoint is constrained."
