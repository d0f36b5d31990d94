{
 "top": "binner",
 "files": [
  "build/eco/src/rtl/binner.v",
  "build/eco/src/rtl/input_link.v",
  "build/eco/src/rtl/block_gatherer.v",
  "build/eco/src/rtl/coverage_engine.v",
  "build/eco/src/rtl/crossbar.v",
  "build/eco/src/rtl/close_sequencer.v",
  "build/eco/src/rtl/frame_control.v",
  "build/eco/src/rtl/chunk_allocator.v",
  "build/eco/src/rtl/tag_table.v",
  "build/eco/src/rtl/entry_merge.v",
  "build/eco/src/rtl/entry_queue.v",
  "build/eco/src/rtl/axi_write_master.v",
  "build/eco/src/rtl/reg_block.v",
  "build/eco/src/rtl/staging_ram.v",
  "build/eco/src/rtl/queue_ram.v",
  "build/eco/src/rtl/reset_sync.v",
  "build/eco/src/rtl/clock_mux.v",
  "build/eco/src/rtl/bin_slice.v",
  "build/eco/src/rtl/slice_finder.v",
  "build/eco/src/rtl/slice_output.v",
  "build/eco/src/rtl/slice_reserve.v",
  "build/eco/src/rtl/slice_touched.v",
  "build/eco/src/rtl/slice_update.v",
  "build/eco/src/rtl/slice_walker.v",
  "build/eco/src/rtl/mask_ram.v",
  "build/eco/src/rtl/head_ram.v",
  "build/eco/src/rtl/clock_gate.v"
 ],
 "inc": [
  "build/eco/src/rtl"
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
   "build/eco/src/tb/bench_pkg.sv",
   "build/eco/src/tb/prim_source.sv",
   "build/eco/src/tb/axi_fabric.sv",
   "build/eco/src/tb/axil_host.sv",
   "build/eco/src/tb/latency_monitor.sv",
   "build/eco/src/tb/binner_tb.sv"
  ],
  "inc": [
   "build/eco/src/rtl",
   "build/eco/src/tb"
  ],
  "data": [
   "build/eco/src/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +cases=build/eco/src/tests/cases/",
   "+test=latency +cases=build/eco/src/tests/cases/",
   "+test=random +cases=build/eco/src/tests/cases/",
   "+test=registers +cases=build/eco/src/tests/cases/",
   "+test=frame_end +cases=build/eco/src/tests/cases/",
   "+test=resets +cases=build/eco/src/tests/cases/",
   "+test=diagonal +cases=build/eco/src/tests/cases/",
   "+test=pile +cases=build/eco/src/tests/cases/",
   "+test=pool +cases=build/eco/src/tests/cases/",
   "+test=axi_reset +cases=build/eco/src/tests/cases/",
   "+test=frames +cases=build/eco/src/tests/cases/",
   "+test=ctrl_reset +cases=build/eco/src/tests/cases/"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/eco/src/model/binner_model.py",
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
