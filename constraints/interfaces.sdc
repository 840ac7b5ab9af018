# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]
set clk_period [get_property [get_clocks clk] period]
set pclk_period [get_property [get_clocks pclk] period]

# clk: mask and vector streams
set stream_inputs [get_ports {s_mask_tvalid s_mask_tdata[*] s_mask_tuser[*] s_mask_tlast s_vec_tvalid s_vec_tdata[*] s_vec_tuser[*] s_vec_tlast}]
set stream_outputs [get_ports {s_mask_tready s_vec_tready}]
set_input_delay {*}$clk_edge -max $stream_budget $stream_inputs
set_input_delay {*}$clk_edge -min 0.0 $stream_inputs
set_output_delay {*}$clk_edge -max $stream_budget $stream_outputs
set_output_delay {*}$clk_edge -min 0.0 $stream_outputs

# clk: readout
set readout_inputs [get_ports m_map_tready]
set readout_outputs [get_ports {m_map_tvalid m_map_tdata[*] m_map_tuser m_map_tlast}]
set_input_delay {*}$clk_edge -max $readout_budget $readout_inputs
set_input_delay {*}$clk_edge -min 0.0 $readout_inputs
set_output_delay {*}$clk_edge -max $readout_budget $readout_outputs
set_output_delay {*}$clk_edge -min 0.0 $readout_outputs

# pclk: APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$pclk_edge -max $apb_budget $apb_inputs
set_input_delay {*}$pclk_edge -min 0.0 $apb_inputs
set_output_delay {*}$pclk_edge -max $apb_budget $apb_outputs
set_output_delay {*}$pclk_edge -min 0.0 $apb_outputs

# test: scan chains 0 to 6 shift on clk and chain 7 on pclk
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_outputs
set_input_delay {*}$pclk_edge -max [expr {0.4 * $pclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_edge -max [expr {0.4 * $pclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports {scan_out[7]}]

# test: scan_en and test_mode are timed on clk, and the few pclk flops they reach
# fall under the crossing bound below
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] $test_controls
set_input_delay {*}$clk_edge -min 0.0 $test_controls

# resets
# rst_n is asserted asynchronously and released through its own two-stage
# synchronizer, so it gets no input delay. The bound of one clk period reaches
# only the synchronizer's two flops. Every other register is cleared through
# the second stage's clear arc, which timing leaves out, and a check of the
# routed layout in its delays bounds that path to one period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# the synchronizer times the release of rst_n, so its removal at the port is not checked
set_false_path -hold -from [get_ports rst_n]
# presetn likewise, with one pclk period
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
# the synchronizer times the release of presetn, so its removal at the port is not checked
set_false_path -hold -from [get_ports presetn]

# crossings
# clk and pclk are asynchronous. Every signal between them goes through a two-stage
# synchronizer or is held stable by the four-phase handshake while it is sampled, so each
# path is bounded by one period of the capturing clock.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $pclk_period
# hold between the asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# the handshake bounds pclk to clk paths the same way, with one clk period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
# hold between the asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
