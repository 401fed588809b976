{
 "top": "scx_top",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/digit_select.sv",
  "rtl/sram_256x64.sv",
  "rtl/regfile_64x64.sv",
  "rtl/bin_counter.sv",
  "rtl/batch_fill.sv",
  "rtl/prefix_scan.sv",
  "rtl/scatter.sv",
  "rtl/merge.sv",
  "rtl/axi_write.sv",
  "rtl/part_ctrl.sv",
  "rtl/scx_part.sv",
  "rtl/synchronizer.sv",
  "rtl/reset_sync.sv",
  "rtl/regfile_128x64.sv",
  "rtl/stream_ingress.sv",
  "rtl/beat_buffer.sv",
  "rtl/dispatch_xbar.sv",
  "rtl/part_link.sv",
  "rtl/apb_bridge.sv",
  "rtl/csr.sv",
  "rtl/scx_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "pclk",
   "period_ns": 10,
   "target_ns": 10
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
  "top": "scx_tb",
  "files": [
   "model/scx_model.sv",
   "tb/scx_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=bypass +seed=2",
   "+test=closing +seed=3",
   "+test=skew +seed=4",
   "+test=config +seed=5",
   "+test=format +seed=6",
   "+test=backpressure +seed=7",
   "+test=flush +seed=8",
   "+test=core_reset +seed=9",
   "+test=apb_reset +seed=10",
   "+test=registers +seed=11",
   "+test=random +seed=12"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/scx_model.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeram_256x64",
  "fakeregfile_64x64",
  "scx_part"
 ],
 "platform": "asap7",
 "flow": {
  "config": "mk/top.mk",
  "sdc": [
   "constraints/scx_top_flow.sdc"
  ]
 },
 "goal": {
  "figure": "bench_batch_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}