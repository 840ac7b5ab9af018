rtl/ihp/sync_cell.sv
rtl/ihp/clock_gate.sv
rtl/ihp/map_sram_m512.sv
rtl/reset_sync.sv
rtl/mask_input.sv
rtl/vector_buffer.sv
rtl/warp_address.sv
rtl/bank_pair.sv
rtl/window_shifter.sv
rtl/fusion_lane.sv
rtl/writeback_packer.sv
rtl/buffer_control.sv
rtl/map_readout.sv
rtl/event_counters.sv
rtl/apb_registers.sv
rtl/config_transfer.sv
rtl/status_transfer.sv
rtl/region_stabilizer.sv
