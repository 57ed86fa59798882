{
 "top": "texture_cache",
 "files": [
  "rtl/ahb_control.sv",
  "rtl/batch_control.sv",
  "rtl/clock_gate.sv",
  "rtl/etc2_decoder.sv",
  "rtl/l1_request_queue.sv",
  "rtl/line_fill.sv",
  "rtl/line_store.sv",
  "rtl/payload_store.sv",
  "rtl/quad_intake.sv",
  "rtl/reset_sync.sv",
  "rtl/sort_array.sv",
  "rtl/sram_1r1w_128x64.sv",
  "rtl/sram_1rw_256x128.sv",
  "rtl/sram_1rw_64x28.sv",
  "rtl/status_crossing.sv",
  "rtl/sync_cell.sv",
  "rtl/tag_lookup.sv",
  "rtl/texel_replay.sv",
  "rtl/wait_list.sv",
  "rtl/texture_cache.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "gpu_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "fabric_clk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "gpu_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fabric_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tb_texture_cache",
  "files": [
   "tb/tb_texture_pkg.sv",
   "tb/tb_ahb_master.sv",
   "tb/tb_filter_model.sv",
   "tb/tb_l1_model.sv",
   "tb/tb_scoreboard.sv",
   "tb/tb_texture_cache.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=directed",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=batches",
   "+test=invalidate",
   "+test=starvation",
   "+test=one_set",
   "+test=slow_l1",
   "+test=resets",
   "+test=registers",
   "+test=orders",
   "+test=workload"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/texture_cache.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x28",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/texture_cache.sdc"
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