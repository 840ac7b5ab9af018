set flow_dir [file dirname [file dirname [file normalize [info script]]]]

# the tree's buffers into the channels of the flops that they drive
source [file join $flow_dir channels.tcl]
detailed_placement
estimate_parasitics -placement

# macros' clock branch against the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
source [file join $flow_dir m512 clock_macros.tcl]

# Port budgets count from the registers' mean clock arrival, so the
# constraints are read once more on the finished tree.
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
source [file join $flow_dir channels.tcl]
detailed_placement
estimate_parasitics -placement

# setup and hold
repair_timing_helper
source [file join $flow_dir channels.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
