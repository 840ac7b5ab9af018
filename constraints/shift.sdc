# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# scan shift: scan_en at 1 selects the scan input of every flop and opens every
# clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode at 1 bypasses both reset synchronizers, so the reset ports reach the flops directly
set_case_analysis 1 [get_ports test_mode]

# port budgets, 40% of the period everywhere
set stream_budget 16.0
set readout_budget 16.0
set apb_budget 16.0
source [file join [file dirname [info script]] interfaces.sdc]
