{
 "top": "grassquit_eis",
 "files": [
  "rtl/common/eis_pkg.sv",
  "rtl/common/eis_clock_gate.sv",
  "rtl/common/eis_sram_256x256.sv",
  "rtl/common/eis_sram_256x64.sv",
  "rtl/common/eis_sync2.sv",
  "rtl/lane/eis_bank_array.sv",
  "rtl/lane/eis_coef_table.sv",
  "rtl/lane/eis_coord_input.sv",
  "rtl/lane/eis_fill_write.sv",
  "rtl/lane/eis_filter_horizontal.sv",
  "rtl/lane/eis_filter_vertical.sv",
  "rtl/lane/eis_hint_input.sv",
  "rtl/lane/eis_lane.sv",
  "rtl/lane/eis_lane_cache.sv",
  "rtl/lane/eis_lane_filter.sv",
  "rtl/lane/eis_lowest_line.sv",
  "rtl/lane/eis_miss_queue.sv",
  "rtl/lane/eis_output_buffer.sv",
  "rtl/lane/eis_tag_check.sv",
  "rtl/lane/eis_tag_store.sv",
  "rtl/lane/eis_window_select.sv",
  "rtl/top/eis_axi_read.sv",
  "rtl/top/eis_control.sv",
  "rtl/top/eis_datapath.sv",
  "rtl/top/eis_divider.sv",
  "rtl/top/eis_fetch_queue.sv",
  "rtl/top/eis_fill_engine.sv",
  "rtl/top/eis_fill_relay.sv",
  "rtl/top/eis_keyframe_store.sv",
  "rtl/top/eis_lane_frames.sv",
  "rtl/top/eis_lane_walker.sv",
  "rtl/top/eis_mesh_evaluator.sv",
  "rtl/top/eis_prefetcher.sv",
  "rtl/top/eis_register_file.sv",
  "rtl/top/eis_reset_pipeline.sv",
  "rtl/top/eis_reset_sync.sv",
  "rtl/top/eis_ring_handshake.sv",
  "rtl/top/eis_ring_node.sv",
  "rtl/top/eis_ring_queue.sv",
  "rtl/top/eis_round_robin.sv",
  "rtl/top/eis_row_tracker.sv",
  "rtl/top/eis_sample_port.sv",
  "rtl/top/eis_vertex_arbiter.sv",
  "rtl/top/eis_vertex_store.sv",
  "rtl/top/eis_walk_axis.sv",
  "rtl/top/eis_walker_link.sv",
  "rtl/top/grassquit_eis.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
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
   "sync": true
  }
 ],
 "bench": {
  "top": "tb_grassquit_eis",
  "files": [
   "tb/eis_axi_memory.sv",
   "tb/eis_ring_master.sv",
   "tb/eis_sample_sink.sv",
   "tb/tb_grassquit_eis.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 30,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=offsets",
   "+test=edges",
   "+test=frames",
   "+test=pacing",
   "+test=paced_frames",
   "+test=main_reset",
   "+test=ring_reset",
   "+test=both_resets",
   "+test=axi_corners",
   "+test=keyframe_slots",
   "+test=buffer_reuse"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/eis_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x256",
  "eis_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "constraints/grassquit_eis.sdc"
  ]
 },
 "goal": {
  "figure": "bench_samples_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}