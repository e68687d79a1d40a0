{
  "top": "susak_cls",
  "files": [
    "rtl/susak_cls_tables.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/stall_ctrl.sv",
    "rtl/hit_intake.sv",
    "rtl/bank_mux.sv",
    "rtl/rasterizer.sv",
    "rtl/window_buffer.sv",
    "rtl/bypass_packer.sv",
    "rtl/layer_buffer.sv",
    "rtl/mac_lane.sv",
    "rtl/mac_sequencer.sv",
    "rtl/requantizer.sv",
    "rtl/reorder_buffer.sv",
    "rtl/config_ring.sv",
    "rtl/config_regs.sv",
    "rtl/bist_mux.sv",
    "rtl/susak_cls.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "ring_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "susak_cls_tb",
    "files": [
      "tb/susak_cls_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ready_random",
      "+test=links_full",
      "+test=valid_wait",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=weights_live",
      "+test=clusters",
      "+test=corners",
      "+test=ring_refuse",
      "+test=bist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/susak_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "window_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Smart pixels 28 nm ASIC characterization"
    ]
  }
}
