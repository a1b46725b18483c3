{
  "top": "diveq_top",
  "files": [
    "rtl/diveq_top.sv",
    "rtl/top_combiner.sv",
    "rtl/top_core_bridge.sv",
    "rtl/top_feeder.sv",
    "rtl/top_fifo_read.sv",
    "rtl/top_fifo_write.sv",
    "rtl/top_mse.sv",
    "rtl/top_nearest_point.sv",
    "rtl/top_reset_sync.sv",
    "rtl/top_ring_node.sv",
    "rtl/top_slicer.sv",
    "rtl/top_station.sv",
    "rtl/top_switch_ctrl.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/slice_pkg.sv",
    "rtl/eq_slice.sv",
    "rtl/slice_crossing.sv",
    "rtl/slice_filter.sv",
    "rtl/slice_lms.sv",
    "rtl/slice_mac_lane.sv",
    "rtl/slice_ring_node.sv",
    "rtl/slice_taps.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "diveq_tb",
    "files": [
      "tb/diveq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=deskew",
      "+test=snapshots",
      "+test=force_reset",
      "+test=limits",
      "+test=qam",
      "+test=dead_branch",
      "+test=slip",
      "+test=deskew_change",
      "+test=ring_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/diveq/design.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "eq_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/diveq_top/config.tcl",
    "sdc": [
      "constraints/diveq_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
