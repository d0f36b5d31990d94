{
 "top": "binner",
 "files": [
  "rtl/binner.v",
  "rtl/input_link.v",
  "rtl/block_gatherer.v",
  "rtl/coverage_engine.v",
  "rtl/crossbar.v",
  "rtl/close_sequencer.v",
  "rtl/frame_control.v",
  "rtl/chunk_allocator.v",
  "rtl/tag_table.v",
  "rtl/entry_merge.v",
  "rtl/entry_queue.v",
  "rtl/axi_write_master.v",
  "rtl/reg_block.v",
  "rtl/staging_ram.v",
  "rtl/queue_ram.v",
  "rtl/reset_sync.v",
  "rtl/clock_mux.v",
  "rtl/bin_slice.v",
  "rtl/slice_finder.v",
  "rtl/slice_output.v",
  "rtl/slice_reserve.v",
  "rtl/slice_touched.v",
  "rtl/slice_update.v",
  "rtl/slice_walker.v",
  "rtl/mask_ram.v",
  "rtl/head_ram.v",
  "rtl/clock_gate.v"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  },
  {
   "port": "ctrl_clk",
   "period_ns": 1.778,
   "target_ns": 1.778
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ctrl_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "binner_tb",
  "files": [
   "tb/bench_pkg.sv",
   "tb/prim_source.sv",
   "tb/axi_fabric.sv",
   "tb/axil_host.sv",
   "tb/latency_monitor.sv",
   "tb/list_monitor.sv",
   "tb/binner_tb.sv"
  ],
  "inc": [
   "rtl",
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=random",
   "+test=registers",
   "+test=frame_end",
   "+test=resets",
   "+test=diagonal",
   "+test=pile",
   "+test=pool",
   "+test=axi_reset",
   "+test=frames",
   "+test=ctrl_reset"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/binner_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x64",
  "fakeregfile_128x64",
  "fakeram7_256x34",
  "bin_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/binner_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_throughput_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Pipelined Vector Processors, section 3.1.2"
  ]
 }
}
