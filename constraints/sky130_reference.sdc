# clocks
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# functional mode only, since the reference is not scanned
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# clk: mask and vector streams
set stream_inputs [get_ports {s_mask_tvalid s_mask_tdata[*] s_mask_tuser[*] s_mask_tlast s_vec_tvalid s_vec_tdata[*] s_vec_tuser[*] s_vec_tlast}]
set stream_outputs [get_ports {s_mask_tready s_vec_tready}]
set_input_delay -clock clk -max 4.4 $stream_inputs
set_input_delay -clock clk -min 0.0 $stream_inputs
set_output_delay -clock clk -max 4.4 $stream_outputs
set_output_delay -clock clk -min 0.0 $stream_outputs

# clk: readout
set_input_delay -clock clk -max 3.9 [get_ports m_map_tready]
set_input_delay -clock clk -min 0.0 [get_ports m_map_tready]
set readout_outputs [get_ports {m_map_tvalid m_map_tdata[*] m_map_tuser m_map_tlast}]
set_output_delay -clock clk -max 3.9 $readout_outputs
set_output_delay -clock clk -min 0.0 $readout_outputs

# pclk: APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay -clock pclk -max 9.0 $apb_inputs
set_input_delay -clock pclk -min 0.0 $apb_inputs
set_output_delay -clock pclk -max 9.0 $apb_outputs
set_output_delay -clock pclk -min 0.0 $apb_outputs

# test ports, at 40% of the clk period
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay -clock clk -max 5.0 $test_inputs
set_input_delay -clock clk -min 0.0 $test_inputs
set_output_delay -clock clk -max 5.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# resets
# Each reset is asserted asynchronously and released through its own two-stage
# synchronizer, so the port gets no hold check and one period of its clock to
# the synchronizer's two flops. The clear through the second stage is left untimed.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 12.5
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] 20.0
set_false_path -hold -from [get_ports presetn]

# crossings
# clk and pclk are asynchronous. Every signal between them passes a two-stage synchronizer
# or is held by the four-phase handshake while it is sampled, so each path is bounded by one
# period of the capturing clock and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 20.0
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 12.5
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
