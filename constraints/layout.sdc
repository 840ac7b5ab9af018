# synthesis's constraints
source [file join [file dirname [info script]] flow.sdc]

# reset assertion
# The testbench asserts rst_n half a core period before an edge and expects
# the stream readies and the readout valid at 0 on that edge, at the ports.
# Static timing leaves the clear arcs out, so the layout bounds the way from
# rst_n to the synchronizer and on from its second stage to the three
# registers that drive those outputs, which brings the assertion to them
# within about 3.9 ns of the port at the slow corner. Sign-off does not read
# this file. In the memory derivative rst_n enters at the south edge under
# the kept-free part of the south arm, 1 to 2 mm from the logic, and its
# first layout took 5.2 ns to the synchronizer alone at the slow corner.
set reset_sync [get_cells {u_reset_core.u_sync_reset.stage1_q* u_reset_core.u_sync_reset.stage2_q*}]
set reset_outputs [get_cells {u_mask_input.s_mask_tready* u_vector_buffer.s_vec_tready* u_map_readout.m_map_tvalid*}]
set_max_delay -ignore_clock_latency 1.2 -from [get_ports rst_n] -to $reset_sync
set_max_delay -ignore_clock_latency 1.7 -from [get_cells u_reset_core.u_sync_reset.stage2_q*] -to $reset_outputs
