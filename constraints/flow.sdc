# clocks: the core clock's period follows the speed grade
source [file join [file dirname [info script]] grade.tcl]
create_clock -name clk -period $clk_grade_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Synthesis and layout read the functional clocks with scan_en and test_mode
# left free, so that the shift and reset bypass paths are timed and get hold repair too.

# port budgets
set stream_budget 4.4
set readout_budget 3.9
set apb_budget 9.0
source [file join [file dirname [info script]] interfaces.sdc]
