run,rule,register,check,count,reset_pin_after_check_ns,reason
103-fast-p1-config_cdc,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,72,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p1-config_cdc,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,46,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p1-early_tuser,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,15,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p1-early_tuser,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,10,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p1-overlap,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,17,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p1-overlap,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,11,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p1-registers,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,1,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p1-reset_edges,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,40,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p1-reset_edges,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,29,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p1-stalls,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,48,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p1-stalls,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,33,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p1-workload,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,24,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p1-workload,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,17,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p2-config_cdc,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,65,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p2-config_cdc,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,50,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p2-early_tuser,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,15,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p2-early_tuser,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,9,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p2-overlap,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,16,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p2-overlap,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,11,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p2-reset_edges,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,42,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p2-reset_edges,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,29,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p2-stalls,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,47,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p2-stalls,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,31,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p2-workload,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,24,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-fast-p2-workload,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,16,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-slow-p1-config_cdc,reset assertion,gen_lane[2].u_cg_lane.u_icg,setup,1,-1.486 to -1.486,"rst_n asserted at 51.013 ns resets 5 of the 5 registers that feed this clock gate, 2.354 ns at the latest; of the 356 registers behind it 356 have no reset and the others are reset by rst_n"
103-slow-p1-config_cdc,reset assertion,u_apb_registers.prdata[5]$_DFFE_PP0P_,setup,1,-1.817 to -1.817,presetn asserted at 51.013 ns reaches this register's reset pin 1.441 to 1.445 ns later
103-slow-p1-config_cdc,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,132,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-slow-p1-early_tuser,reset assertion,gen_lane[2].u_cg_lane.u_icg,setup,1,-1.486 to -1.486,"rst_n asserted at 51.013 ns resets 5 of the 5 registers that feed this clock gate, 2.354 ns at the latest; of the 356 registers behind it 356 have no reset and the others are reset by rst_n"
103-slow-p1-early_tuser,reset assertion,u_apb_registers.prdata[5]$_DFFE_PP0P_,setup,1,-1.817 to -1.817,presetn asserted at 51.013 ns reaches this register's reset pin 1.441 to 1.445 ns later
103-slow-p1-early_tuser,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,28,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-slow-p1-overlap,reset assertion,gen_lane[2].u_cg_lane.u_icg,setup,1,-1.486 to -1.486,"rst_n asserted at 51.013 ns resets 5 of the 5 registers that feed this clock gate, 2.354 ns at the latest; of the 356 registers behind it 356 have no reset and the others are reset by rst_n"
103-slow-p1-overlap,reset assertion,u_apb_registers.prdata[5]$_DFFE_PP0P_,setup,1,-1.817 to -1.817,presetn asserted at 51.013 ns reaches this register's reset pin 1.441 to 1.445 ns later
103-slow-p1-overlap,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,32,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-slow-p1-registers,reset assertion,gen_lane[2].u_cg_lane.u_icg,setup,1,-1.486 to -1.486,"rst_n asserted at 51.013 ns resets 5 of the 5 registers that feed this clock gate, 2.354 ns at the latest; of the 356 registers behind it 356 have no reset and the others are reset by rst_n"
103-slow-p1-registers,reset assertion,u_apb_registers.prdata[5]$_DFFE_PP0P_,setup,1,-1.817 to -1.817,presetn asserted at 51.013 ns reaches this register's reset pin 1.441 to 1.445 ns later
103-slow-p1-registers,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,3,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-slow-p1-reset_edges,reset assertion,gen_lane[2].u_cg_lane.u_icg,setup,1,-1.486 to -1.486,"rst_n asserted at 130002.301 ns resets 5 of the 5 registers that feed this clock gate, 2.354 ns at the latest; of the 356 registers behind it 356 have no reset and the others are reset by rst_n"
103-slow-p1-reset_edges,reset assertion,gen_lane[2].u_cg_lane.u_icg,setup,1,-1.486 to -1.486,"rst_n asserted at 51.013 ns resets 5 of the 5 registers that feed this clock gate, 2.354 ns at the latest; of the 356 registers behind it 356 have no reset and the others are reset by rst_n"
103-slow-p1-reset_edges,reset assertion,u_apb_registers.prdata[5]$_DFFE_PP0P_,setup,1,-1.817 to -1.817,presetn asserted at 51.013 ns reaches this register's reset pin 1.441 to 1.445 ns later
103-slow-p1-reset_edges,reset assertion,u_pair3.u_bank_b.u_macro_lower,setup,1,-1.939 to -1.939,"rst_n asserted at 130002.301 ns resets 5 of the 105 registers that feed this SRAM, 2.374 ns at the latest; its words are discarded, as the core reset marks both buffers empty"
103-slow-p1-reset_edges,reset assertion,u_warp_address.last_address_q[2][1]$_DFFE_PP_,setup,1,-2.266 to -2.266,"rst_n asserted at 130002.301 ns resets 3 of the 30 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
103-slow-p1-reset_edges,reset assertion,u_warp_address.last_address_q[2][2]$_DFFE_PP_,setup,1,-2.266 to -2.266,"rst_n asserted at 130002.301 ns resets 3 of the 31 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
103-slow-p1-reset_edges,reset assertion,u_warp_address.last_address_q[2][3]$_DFFE_PP_,setup,1,-2.266 to -2.266,"rst_n asserted at 130002.301 ns resets 3 of the 30 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
103-slow-p1-reset_edges,reset assertion,u_warp_address.last_address_q[3][0]$_DFFE_PP_,setup,1,-2.280 to -2.280,"rst_n asserted at 130002.301 ns resets 3 of the 29 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
103-slow-p1-reset_edges,reset assertion,u_warp_address.last_address_q[3][2]$_DFFE_PP_,setup,1,-2.266 to -2.266,"rst_n asserted at 130002.301 ns resets 3 of the 30 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
103-slow-p1-reset_edges,reset assertion,u_warp_address.last_address_q[3][3]$_DFFE_PP_,setup,1,-2.279 to -2.279,"rst_n asserted at 130002.301 ns resets 3 of the 30 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
103-slow-p1-reset_edges,reset assertion,u_warp_address.last_address_q[3][5]$_DFFE_PP_,setup,1,-2.264 to -2.264,"rst_n asserted at 130002.301 ns resets 3 of the 29 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
103-slow-p1-reset_edges,reset assertion,u_warp_address.last_valid_q[3]$_DFFE_PP0P_,setup,1,-3.110 to -3.110,rst_n asserted at 130002.301 ns reaches this register's reset pin 1.682 to 1.687 ns later
103-slow-p1-reset_edges,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,80,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-slow-p1-stalls,reset assertion,gen_lane[2].u_cg_lane.u_icg,setup,1,-1.486 to -1.486,"rst_n asserted at 51.013 ns resets 5 of the 5 registers that feed this clock gate, 2.354 ns at the latest; of the 356 registers behind it 356 have no reset and the others are reset by rst_n"
103-slow-p1-stalls,reset assertion,u_apb_registers.prdata[5]$_DFFE_PP0P_,setup,1,-1.817 to -1.817,presetn asserted at 51.013 ns reaches this register's reset pin 1.441 to 1.445 ns later
103-slow-p1-stalls,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,92,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-slow-p1-workload,reset assertion,gen_lane[2].u_cg_lane.u_icg,setup,1,-1.486 to -1.486,"rst_n asserted at 51.013 ns resets 5 of the 5 registers that feed this clock gate, 2.354 ns at the latest; of the 356 registers behind it 356 have no reset and the others are reset by rst_n"
103-slow-p1-workload,reset assertion,u_apb_registers.prdata[5]$_DFFE_PP0P_,setup,1,-1.817 to -1.817,presetn asserted at 51.013 ns reaches this register's reset pin 1.441 to 1.445 ns later
103-slow-p1-workload,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,46,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-slow-p2-config_cdc,reset assertion,gen_lane[2].u_cg_lane.u_icg,setup,1,-1.486 to -1.486,"rst_n asserted at 51.013 ns resets 5 of the 5 registers that feed this clock gate, 2.354 ns at the latest; of the 356 registers behind it 356 have no reset and the others are reset by rst_n"
103-slow-p2-config_cdc,synchronizer,u_config_transfer.u_sync_config_request.stage1_q$_DFF_PP0_,setup,1,,"first stage of the synchronizer on u_config_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-slow-p2-config_cdc,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,129,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-slow-p2-early_tuser,reset assertion,gen_lane[2].u_cg_lane.u_icg,setup,1,-1.486 to -1.486,"rst_n asserted at 51.013 ns resets 5 of the 5 registers that feed this clock gate, 2.354 ns at the latest; of the 356 registers behind it 356 have no reset and the others are reset by rst_n"
103-slow-p2-early_tuser,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,28,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-slow-p2-overlap,reset assertion,gen_lane[2].u_cg_lane.u_icg,setup,1,-1.486 to -1.486,"rst_n asserted at 51.013 ns resets 5 of the 5 registers that feed this clock gate, 2.354 ns at the latest; of the 356 registers behind it 356 have no reset and the others are reset by rst_n"
103-slow-p2-overlap,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,32,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-slow-p2-registers,reset assertion,gen_lane[2].u_cg_lane.u_icg,setup,1,-1.486 to -1.486,"rst_n asserted at 51.013 ns resets 5 of the 5 registers that feed this clock gate, 2.354 ns at the latest; of the 356 registers behind it 356 have no reset and the others are reset by rst_n"
103-slow-p2-registers,synchronizer,u_config_transfer.u_sync_config_request.stage1_q$_DFF_PP0_,setup,1,,"first stage of the synchronizer on u_config_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-slow-p2-registers,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,2,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-slow-p2-reset_edges,reset assertion,gen_lane[2].u_cg_lane.u_icg,setup,1,-1.486 to -1.486,"rst_n asserted at 130002.301 ns resets 5 of the 5 registers that feed this clock gate, 2.354 ns at the latest; of the 356 registers behind it 356 have no reset and the others are reset by rst_n"
103-slow-p2-reset_edges,reset assertion,gen_lane[2].u_cg_lane.u_icg,setup,1,-1.486 to -1.486,"rst_n asserted at 51.013 ns resets 5 of the 5 registers that feed this clock gate, 2.354 ns at the latest; of the 356 registers behind it 356 have no reset and the others are reset by rst_n"
103-slow-p2-reset_edges,reset assertion,u_pair3.u_bank_b.u_macro_lower,setup,1,-1.939 to -1.939,"rst_n asserted at 130002.301 ns resets 5 of the 105 registers that feed this SRAM, 2.374 ns at the latest; its words are discarded, as the core reset marks both buffers empty"
103-slow-p2-reset_edges,reset assertion,u_warp_address.last_address_q[2][1]$_DFFE_PP_,setup,1,-2.266 to -2.266,"rst_n asserted at 130002.301 ns resets 3 of the 30 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
103-slow-p2-reset_edges,reset assertion,u_warp_address.last_address_q[2][2]$_DFFE_PP_,setup,1,-2.266 to -2.266,"rst_n asserted at 130002.301 ns resets 3 of the 31 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
103-slow-p2-reset_edges,reset assertion,u_warp_address.last_address_q[2][3]$_DFFE_PP_,setup,1,-2.266 to -2.266,"rst_n asserted at 130002.301 ns resets 3 of the 30 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
103-slow-p2-reset_edges,reset assertion,u_warp_address.last_address_q[3][0]$_DFFE_PP_,setup,1,-2.280 to -2.280,"rst_n asserted at 130002.301 ns resets 3 of the 29 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
103-slow-p2-reset_edges,reset assertion,u_warp_address.last_address_q[3][2]$_DFFE_PP_,setup,1,-2.266 to -2.266,"rst_n asserted at 130002.301 ns resets 3 of the 30 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
103-slow-p2-reset_edges,reset assertion,u_warp_address.last_address_q[3][3]$_DFFE_PP_,setup,1,-2.279 to -2.279,"rst_n asserted at 130002.301 ns resets 3 of the 30 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
103-slow-p2-reset_edges,reset assertion,u_warp_address.last_address_q[3][5]$_DFFE_PP_,setup,1,-2.264 to -2.264,"rst_n asserted at 130002.301 ns resets 3 of the 29 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
103-slow-p2-reset_edges,reset assertion,u_warp_address.last_valid_q[3]$_DFFE_PP0P_,setup,1,-3.110 to -3.110,rst_n asserted at 130002.301 ns reaches this register's reset pin 1.682 to 1.687 ns later
103-slow-p2-reset_edges,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,83,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-slow-p2-stalls,reset assertion,gen_lane[2].u_cg_lane.u_icg,setup,1,-1.486 to -1.486,"rst_n asserted at 51.013 ns resets 5 of the 5 registers that feed this clock gate, 2.354 ns at the latest; of the 356 registers behind it 356 have no reset and the others are reset by rst_n"
103-slow-p2-stalls,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,92,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
103-slow-p2-workload,reset assertion,gen_lane[2].u_cg_lane.u_icg,setup,1,-1.486 to -1.486,"rst_n asserted at 51.013 ns resets 5 of the 5 registers that feed this clock gate, 2.354 ns at the latest; of the 356 registers behind it 356 have no reset and the others are reset by rst_n"
103-slow-p2-workload,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,46,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p1-config_cdc,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,81,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p1-config_cdc,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,90,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p1-early_tuser,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,18,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p1-early_tuser,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,19,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p1-overlap,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,20,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p1-overlap,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,22,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p1-registers,synchronizer,u_config_transfer.u_sync_config_request.stage1_q$_DFF_PP0_,setup,1,,"first stage of the synchronizer on u_config_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p1-registers,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,2,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p1-reset_edges,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,51,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p1-reset_edges,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,59,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p1-stalls,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,57,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p1-stalls,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,63,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p1-workload,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,29,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p1-workload,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,33,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p2-config_cdc,synchronizer,u_config_transfer.u_sync_config_request.stage1_q$_DFF_PP0_,setup,1,,"first stage of the synchronizer on u_config_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p2-config_cdc,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,75,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p2-config_cdc,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,89,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p2-early_tuser,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,18,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p2-early_tuser,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,18,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p2-overlap,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,19,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p2-overlap,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,22,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p2-registers,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,2,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p2-reset_edges,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,43,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p2-reset_edges,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,53,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p2-stalls,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,56,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p2-stalls,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,64,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p2-workload,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,28,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-fast-p2-workload,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,32,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p1-config_cdc,reset assertion,u_pair0.u_cg_capture_b.u_icg,setup,1,-0.280 to -0.280,"rst_n asserted at 44.143 ns resets 1 of the 1 registers that feed this clock gate, 2.846 ns at the latest; of the 64 registers behind it 64 have no reset and the others are reset by rst_n"
120-slow-p1-config_cdc,reset assertion,u_vector_buffer.s_vec_tready$_DFF_PP0_,setup,1,-1.998 to -1.998,rst_n asserted at 44.143 ns reaches this register's reset pin 2.126 to 2.130 ns later
120-slow-p1-config_cdc,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,238,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p1-config_cdc,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,292,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p1-early_tuser,reset assertion,u_pair0.u_cg_capture_b.u_icg,setup,1,-0.280 to -0.280,"rst_n asserted at 44.143 ns resets 1 of the 1 registers that feed this clock gate, 2.846 ns at the latest; of the 64 registers behind it 64 have no reset and the others are reset by rst_n"
120-slow-p1-early_tuser,reset assertion,u_vector_buffer.s_vec_tready$_DFF_PP0_,setup,1,-1.998 to -1.998,rst_n asserted at 44.143 ns reaches this register's reset pin 2.126 to 2.130 ns later
120-slow-p1-early_tuser,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,46,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p1-early_tuser,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,60,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p1-overlap,reset assertion,u_pair0.u_cg_capture_b.u_icg,setup,1,-0.280 to -0.280,"rst_n asserted at 44.143 ns resets 1 of the 1 registers that feed this clock gate, 2.846 ns at the latest; of the 64 registers behind it 64 have no reset and the others are reset by rst_n"
120-slow-p1-overlap,reset assertion,u_vector_buffer.s_vec_tready$_DFF_PP0_,setup,1,-1.998 to -1.998,rst_n asserted at 44.143 ns reaches this register's reset pin 2.126 to 2.130 ns later
120-slow-p1-overlap,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,52,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p1-overlap,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,67,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p1-registers,reset assertion,u_pair0.u_cg_capture_b.u_icg,setup,1,-0.280 to -0.280,"rst_n asserted at 44.143 ns resets 1 of the 1 registers that feed this clock gate, 2.846 ns at the latest; of the 64 registers behind it 64 have no reset and the others are reset by rst_n"
120-slow-p1-registers,reset assertion,u_vector_buffer.s_vec_tready$_DFF_PP0_,setup,1,-1.998 to -1.998,rst_n asserted at 44.143 ns reaches this register's reset pin 2.126 to 2.130 ns later
120-slow-p1-registers,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,4,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p1-registers,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,5,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p1-reset_edges,reset assertion,u_pair0.u_cg_capture_b.u_icg,setup,1,-0.280 to -0.280,"rst_n asserted at 309627.241 ns resets 1 of the 1 registers that feed this clock gate, 2.846 ns at the latest; of the 64 registers behind it 64 have no reset and the others are reset by rst_n"
120-slow-p1-reset_edges,reset assertion,u_pair0.u_cg_capture_b.u_icg,setup,1,-0.280 to -0.280,"rst_n asserted at 44.143 ns resets 1 of the 1 registers that feed this clock gate, 2.846 ns at the latest; of the 64 registers behind it 64 have no reset and the others are reset by rst_n"
120-slow-p1-reset_edges,reset assertion,u_vector_buffer.s_vec_tready$_DFF_PP0_,setup,1,-1.998 to -1.998,rst_n asserted at 111786.415 ns reaches this register's reset pin 2.126 to 2.130 ns later
120-slow-p1-reset_edges,reset assertion,u_vector_buffer.s_vec_tready$_DFF_PP0_,setup,1,-1.998 to -1.998,rst_n asserted at 44.143 ns reaches this register's reset pin 2.126 to 2.130 ns later
120-slow-p1-reset_edges,reset assertion,u_warp_address.last_address_q[1][1]$_DFFE_PP_,setup,1,-1.589 to -1.589,"rst_n asserted at 111786.415 ns resets 3 of the 31 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
120-slow-p1-reset_edges,reset assertion,u_warp_address.last_address_q[2][8]$_DFFE_PP_,setup,1,-1.585 to -1.585,"rst_n asserted at 111786.415 ns resets 3 of the 30 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
120-slow-p1-reset_edges,reset assertion,u_warp_address.last_address_q[3][8]$_DFFE_PP_,setup,1,-1.581 to -1.581,"rst_n asserted at 111786.415 ns resets 3 of the 30 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
120-slow-p1-reset_edges,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,145,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p1-reset_edges,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,176,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p1-stalls,reset assertion,u_pair0.u_cg_capture_b.u_icg,setup,1,-0.280 to -0.280,"rst_n asserted at 44.143 ns resets 1 of the 1 registers that feed this clock gate, 2.846 ns at the latest; of the 64 registers behind it 64 have no reset and the others are reset by rst_n"
120-slow-p1-stalls,reset assertion,u_vector_buffer.s_vec_tready$_DFF_PP0_,setup,1,-1.998 to -1.998,rst_n asserted at 44.143 ns reaches this register's reset pin 2.126 to 2.130 ns later
120-slow-p1-stalls,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,157,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p1-stalls,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,204,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p1-workload,reset assertion,u_pair0.u_cg_capture_b.u_icg,setup,1,-0.280 to -0.280,"rst_n asserted at 44.143 ns resets 1 of the 1 registers that feed this clock gate, 2.846 ns at the latest; of the 64 registers behind it 64 have no reset and the others are reset by rst_n"
120-slow-p1-workload,reset assertion,u_vector_buffer.s_vec_tready$_DFF_PP0_,setup,1,-1.998 to -1.998,rst_n asserted at 44.143 ns reaches this register's reset pin 2.126 to 2.130 ns later
120-slow-p1-workload,synchronizer,u_config_transfer.u_sync_config_request.stage1_q$_DFF_PP0_,setup,1,,"first stage of the synchronizer on u_config_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p1-workload,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,82,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p1-workload,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,100,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p2-config_cdc,reset assertion,u_pair0.u_cg_capture_b.u_icg,setup,1,-0.280 to -0.280,"rst_n asserted at 44.143 ns resets 1 of the 1 registers that feed this clock gate, 2.846 ns at the latest; of the 64 registers behind it 64 have no reset and the others are reset by rst_n"
120-slow-p2-config_cdc,reset assertion,u_vector_buffer.s_vec_tready$_DFF_PP0_,setup,1,-1.998 to -1.998,rst_n asserted at 44.143 ns reaches this register's reset pin 2.126 to 2.130 ns later
120-slow-p2-config_cdc,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,250,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p2-config_cdc,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,293,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p2-early_tuser,reset assertion,u_pair0.u_cg_capture_b.u_icg,setup,1,-0.280 to -0.280,"rst_n asserted at 44.143 ns resets 1 of the 1 registers that feed this clock gate, 2.846 ns at the latest; of the 64 registers behind it 64 have no reset and the others are reset by rst_n"
120-slow-p2-early_tuser,reset assertion,u_vector_buffer.s_vec_tready$_DFF_PP0_,setup,1,-1.998 to -1.998,rst_n asserted at 44.143 ns reaches this register's reset pin 2.126 to 2.130 ns later
120-slow-p2-early_tuser,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,56,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p2-early_tuser,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,67,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p2-overlap,reset assertion,u_pair0.u_cg_capture_b.u_icg,setup,1,-0.280 to -0.280,"rst_n asserted at 44.143 ns resets 1 of the 1 registers that feed this clock gate, 2.846 ns at the latest; of the 64 registers behind it 64 have no reset and the others are reset by rst_n"
120-slow-p2-overlap,reset assertion,u_vector_buffer.s_vec_tready$_DFF_PP0_,setup,1,-1.998 to -1.998,rst_n asserted at 44.143 ns reaches this register's reset pin 2.126 to 2.130 ns later
120-slow-p2-overlap,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,60,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p2-overlap,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,72,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p2-registers,reset assertion,u_pair0.u_cg_capture_b.u_icg,setup,1,-0.280 to -0.280,"rst_n asserted at 44.143 ns resets 1 of the 1 registers that feed this clock gate, 2.846 ns at the latest; of the 64 registers behind it 64 have no reset and the others are reset by rst_n"
120-slow-p2-registers,reset assertion,u_vector_buffer.s_vec_tready$_DFF_PP0_,setup,1,-1.998 to -1.998,rst_n asserted at 44.143 ns reaches this register's reset pin 2.126 to 2.130 ns later
120-slow-p2-registers,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,6,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p2-registers,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,5,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p2-reset_edges,reset assertion,u_pair0.u_cg_capture_b.u_icg,setup,1,-0.280 to -0.280,"rst_n asserted at 44.143 ns resets 1 of the 1 registers that feed this clock gate, 2.846 ns at the latest; of the 64 registers behind it 64 have no reset and the others are reset by rst_n"
120-slow-p2-reset_edges,reset assertion,u_vector_buffer.s_vec_tready$_DFF_PP0_,setup,1,-1.998 to -1.998,rst_n asserted at 111728.077 ns reaches this register's reset pin 2.126 to 2.130 ns later
120-slow-p2-reset_edges,reset assertion,u_vector_buffer.s_vec_tready$_DFF_PP0_,setup,1,-1.998 to -1.998,rst_n asserted at 44.143 ns reaches this register's reset pin 2.126 to 2.130 ns later
120-slow-p2-reset_edges,reset assertion,u_warp_address.last_address_q[1][1]$_DFFE_PP_,setup,1,-1.589 to -1.589,"rst_n asserted at 111728.077 ns resets 3 of the 31 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
120-slow-p2-reset_edges,reset assertion,u_warp_address.last_address_q[2][8]$_DFFE_PP_,setup,1,-1.585 to -1.585,"rst_n asserted at 111728.077 ns resets 3 of the 30 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
120-slow-p2-reset_edges,reset assertion,u_warp_address.last_address_q[3][8]$_DFFE_PP_,setup,1,-1.581 to -1.581,"rst_n asserted at 111728.077 ns resets 3 of the 30 registers that feed this register, 2.530 ns at the latest; it has no reset, so its value after the reset is as arbitrary as at power-up"
120-slow-p2-reset_edges,synchronizer,u_config_transfer.u_sync_config_need.stage1_q$_DFF_PP0_,setup,1,,"first stage of the synchronizer on u_config_transfer.need_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p2-reset_edges,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,137,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p2-reset_edges,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,169,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p2-stalls,reset assertion,u_pair0.u_cg_capture_b.u_icg,setup,1,-0.280 to -0.280,"rst_n asserted at 44.143 ns resets 1 of the 1 registers that feed this clock gate, 2.846 ns at the latest; of the 64 registers behind it 64 have no reset and the others are reset by rst_n"
120-slow-p2-stalls,reset assertion,u_vector_buffer.s_vec_tready$_DFF_PP0_,setup,1,-1.998 to -1.998,rst_n asserted at 44.143 ns reaches this register's reset pin 2.126 to 2.130 ns later
120-slow-p2-stalls,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,171,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p2-stalls,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,209,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p2-workload,reset assertion,u_pair0.u_cg_capture_b.u_icg,setup,1,-0.280 to -0.280,"rst_n asserted at 44.143 ns resets 1 of the 1 registers that feed this clock gate, 2.846 ns at the latest; of the 64 registers behind it 64 have no reset and the others are reset by rst_n"
120-slow-p2-workload,reset assertion,u_vector_buffer.s_vec_tready$_DFF_PP0_,setup,1,-1.998 to -1.998,rst_n asserted at 44.143 ns reaches this register's reset pin 2.126 to 2.130 ns later
120-slow-p2-workload,synchronizer,u_status_transfer.u_sync_status_acknowledge.stage1_q$_DFF_P_,setup,87,,"first stage of the synchronizer on u_status_transfer.acknowledge_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
120-slow-p2-workload,synchronizer,u_status_transfer.u_sync_status_request.stage1_q$_DFF_PP0_,setup,105,,"first stage of the synchronizer on u_status_transfer.request_q: the request, acknowledge and need flags of the four-phase handshakes, each through a two-stage sync_cell"
