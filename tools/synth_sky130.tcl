lassign $argv out_dir file_list sdc_file

set_thread_count 4

# libraries
# the standard cells first, since the first Liberty file sets the units, and the SRAM last
read_liberty $::env(SKY130_CELL_LIB)
read_liberty $::env(SKY130_SRAM_LIB)
read_lef -tech $::env(SKY130_TECH_LEF)
set_dont_use $::env(SKY130_DONT_USE)

# design rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources, one path a line relative to the repository root
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list_file
read_rtl -top region_stabilizer {*}$sources

read_sdc $sdc_file

# instantiated clock gates stay, also one whose enable is constant
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates] == 0} {
    error "no clock gate cell found under the name u_icg"
}
set_dont_touch $clock_gates

synthesize
report_results
write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate -path_count 2 > $out_dir/estimate.rpt

# cells and area by kind
array set register {}
foreach cell [all_registers -cells] {
    set register([get_full_name $cell]) 1
}
set counts [dict create logic 0 registers 0 macros 0]
set areas [dict create logic 0.0 registers 0.0 macros 0.0]
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        set kind macros
    } elseif {[info exists register([get_full_name $cell])]} {
        set kind registers
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [get_property $cell area]}]
}
set cells [expr {[dict get $counts logic] + [dict get $counts registers]}]
set cell_area [expr {[dict get $areas logic] + [dict get $areas registers]}]
set report [open $out_dir/area.rpt w]
puts $report [format "%-20s %8s %14s" "kind" "cells" "area (um2)"]
puts $report [format "%-20s %8d %14.1f" "standard cells" $cells $cell_area]
puts $report [format "%-20s %8d %14.1f" "  of which registers" [dict get $counts registers] [dict get $areas registers]]
puts $report [format "%-20s %8d %14.1f" "macros" [dict get $counts macros] [dict get $areas macros]]
puts $report [format "%-20s %8d %14.1f" "total" [expr {$cells + [dict get $counts macros]}] [expr {$cell_area + [dict get $areas macros]}]]
close $report
