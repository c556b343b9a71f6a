{
 "top": "vdiv_top",
 "files": [
  "rtl/vdiv_pkg.sv",
  "rtl/vdiv_clock_gate.sv",
  "rtl/vdiv_sync.sv",
  "rtl/vdiv_sram_64x256.sv",
  "rtl/vdiv_segment_adder.sv",
  "rtl/vdiv_digit_select.sv",
  "rtl/vdiv_engine.sv",
  "rtl/vdiv_tile.sv",
  "rtl/vdiv_operand_slice.sv",
  "rtl/vdiv_operand_queue.sv",
  "rtl/vdiv_result_slice.sv",
  "rtl/vdiv_result_queue.sv",
  "rtl/vdiv_dispatch.sv",
  "rtl/vdiv_feeder.sv",
  "rtl/vdiv_zero_check.sv",
  "rtl/vdiv_ring_crossing.sv",
  "rtl/vdiv_ring_node.sv",
  "rtl/vdiv_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "vdiv_tb",
  "files": [
   "build/bench/tb/vdiv_ref_pkg.sv",
   "build/bench/tb/vdiv_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases",
   "eco/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=directed",
   "+test=random",
   "+test=backpressure",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=ring_regs",
   "+test=latency",
   "+test=workload",
   "+test=credit_tag",
   "+test=reset_edges",
   "+test=ring_full",
   "+test=divide_by_zero"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/vdiv_model.c",
 "macros": [
  "fakeram7_64x256",
  "vdiv_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top.mk",
  "sdc": [
   "constraints/vdiv_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "int64_rate_engine_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Combined Radix-10 and Radix-16 Division Unit"
  ]
 }
}