{
 "top": "diveq_top",
 "files": [
  "build/release_2_1/source/rtl/diveq_top.sv",
  "build/release_2_1/source/rtl/top_combiner.sv",
  "build/release_2_1/source/rtl/top_core_bridge.sv",
  "build/release_2_1/source/rtl/top_feeder.sv",
  "build/release_2_1/source/rtl/top_fifo_read.sv",
  "build/release_2_1/source/rtl/top_fifo_write.sv",
  "build/release_2_1/source/rtl/top_mse.sv",
  "build/release_2_1/source/rtl/top_nearest_point.sv",
  "build/release_2_1/source/rtl/top_reset_sync.sv",
  "build/release_2_1/source/rtl/top_ring_node.sv",
  "build/release_2_1/source/rtl/top_slicer.sv",
  "build/release_2_1/source/rtl/top_station.sv",
  "build/release_2_1/source/rtl/top_switch_ctrl.sv",
  "build/release_2_1/source/rtl/sram_2p_512x32.sv",
  "build/release_2_1/source/rtl/slice_pkg.sv",
  "build/release_2_1/source/rtl/eq_slice.sv",
  "build/release_2_1/source/rtl/slice_crossing.sv",
  "build/release_2_1/source/rtl/slice_filter.sv",
  "build/release_2_1/source/rtl/slice_lms.sv",
  "build/release_2_1/source/rtl/slice_mac_lane.sv",
  "build/release_2_1/source/rtl/slice_ring_node.sv",
  "build/release_2_1/source/rtl/slice_taps.sv",
  "build/release_2_1/source/rtl/sram_1p_64x64.sv",
  "build/release_2_1/source/rtl/clock_gate.sv",
  "build/release_2_1/source/rtl/sync_cell.sv"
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
   "build/release_2_1/source/tb/diveq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases_2_1",
   "tests/cases_2_0"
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
 "model": "build/release_2_1/source/model/diveq/design.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "eq_slice"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/diveq_top/config.tcl",
  "sdc": [
   "constraints/diveq_top_2_0.sdc"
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
