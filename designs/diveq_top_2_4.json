{
 "top": "diveq_top",
 "files": [
  "release_2_4/rtl/diveq_top.sv",
  "release_2_4/rtl/top_combiner.sv",
  "release_2_4/rtl/top_core_bridge.sv",
  "release_2_4/rtl/top_feeder.sv",
  "release_2_4/rtl/top_fifo_read.sv",
  "release_2_4/rtl/top_fifo_write.sv",
  "release_2_4/rtl/top_mse.sv",
  "release_2_4/rtl/top_nearest_point.sv",
  "release_2_4/rtl/top_reset_sync.sv",
  "release_2_4/rtl/top_ring_node.sv",
  "release_2_4/rtl/top_slicer.sv",
  "release_2_4/rtl/top_station.sv",
  "release_2_4/rtl/top_switch_ctrl.sv",
  "release_2_4/rtl/sram_2p_512x32.sv",
  "release_2_4/rtl/slice_pkg.sv",
  "release_2_4/rtl/eq_slice.sv",
  "release_2_4/rtl/slice_crossing.sv",
  "release_2_4/rtl/slice_filter.sv",
  "release_2_4/rtl/slice_lms.sv",
  "release_2_4/rtl/slice_mac_lane.sv",
  "release_2_4/rtl/slice_ring_node.sv",
  "release_2_4/rtl/slice_taps.sv",
  "release_2_4/rtl/sram_1p_64x64.sv",
  "release_2_4/rtl/clock_gate.sv",
  "release_2_4/rtl/sync_cell.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 6.666,
   "target_ns": 6.666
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
   "release_2_4/tb/diveq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases_2_4"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=snapshots",
   "+test=force_reset",
   "+test=limits",
   "+test=slip",
   "+test=deskew_change",
   "+test=switch_counts",
   "+test=revert",
   "+test=lockout",
   "+test=ident"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "release_2_4/model/diveq/design.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "eq_slice"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/diveq_top/config.tcl",
  "sdc": [
   "constraints/diveq_top_2_2.sdc"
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
