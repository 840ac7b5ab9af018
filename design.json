{
  "top": "region_stabilizer",
  "files": [
    "rtl/ihp/sync_cell.sv",
    "rtl/ihp/clock_gate.sv",
    "rtl/ihp/map_sram.sv",
    "rtl/reset_sync.sv",
    "rtl/mask_input.sv",
    "rtl/vector_buffer.sv",
    "rtl/warp_address.sv",
    "rtl/bank_pair.sv",
    "rtl/window_shifter.sv",
    "rtl/fusion_lane.sv",
    "rtl/writeback_packer.sv",
    "rtl/buffer_control.sv",
    "rtl/map_readout.sv",
    "rtl/event_counters.sv",
    "rtl/apb_registers.sv",
    "rtl/config_transfer.sv",
    "rtl/status_transfer.sv",
    "rtl/region_stabilizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "region_stabilizer_tb",
    "files": [
      "model/region_model.sv",
      "tb/region_stabilizer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overlap",
      "+test=early_tuser",
      "+test=framing",
      "+test=reset_edges",
      "+test=config_cdc",
      "+test=borders",
      "+test=resets +verilator+rand+reset+2",
      "+test=registers",
      "+test=stalls",
      "+test=frame_pairing",
      "+test=fusion_rules"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/region_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}