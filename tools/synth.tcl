lassign $argv out_dir lanes file_list sdc_file

set_thread_count $::env(SYNTH_THREADS)

# libraries
# the standard cells come first, since the first Liberty file sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# design rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources, listed relative to the repository root
set sources {}
set include_dirs {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> dir]} {
        lappend include_dirs $dir
        continue
    }
    lappend sources $line
}
close $list_file
set include_options {}
foreach dir $include_dirs {
    lappend include_options -include $dir
}
read_rtl -top region_stabilizer -parameter LANES=$lanes {*}$include_options {*}$sources

# constraints
read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates stay, also one whose enable is constant
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/cell_usage.rpt

# cells and area, buffers apart
set counts [dict create all 0 buffers 0 macros 0 registers 0]
set areas [dict create all 0.0 buffers 0.0 macros 0.0 registers 0.0]
array set register {}
foreach cell [all_registers -cells] {
    set register([get_full_name $cell]) 1
}
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        set kind macros
    } elseif {[get_property $cell is_buffer]} {
        set kind buffers
    } elseif {[info exists register([get_full_name $cell])]} {
        set kind registers
    } else {
        set kind all
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set logic_cells [expr {[dict get $counts all] + [dict get $counts registers]}]
set logic_area [expr {[dict get $areas all] + [dict get $areas registers]}]
set report [open $out_dir/area.rpt w]
puts $report [format "%-28s %8s %14s" "kind" "cells" "area (um2)"]
puts $report [format "%-28s %8d %14.1f" "logic without buffers" $logic_cells $logic_area]
puts $report [format "%-28s %8d %14.1f" "  of which flip-flops" [dict get $counts registers] [dict get $areas registers]]
puts $report [format "%-28s %8d %14.1f" "buffers" [dict get $counts buffers] [dict get $areas buffers]]
puts $report [format "%-28s %8d %14.1f" "macros" [dict get $counts macros] [dict get $areas macros]]
puts $report [format "LANES %s" $lanes]
close $report
