{
 "top": "vdiv_top",
 "files": [
  "build/eco/rtl/vdiv_pkg.sv",
  "build/eco/rtl/vdiv_clock_gate.sv",
  "build/eco/rtl/vdiv_sync.sv",
  "build/eco/rtl/vdiv_sram_64x256.sv",
  "build/eco/rtl/vdiv_segment_adder.sv",
  "build/eco/rtl/vdiv_digit_select.sv",
  "build/eco/rtl/vdiv_engine.sv",
  "build/eco/rtl/vdiv_tile.sv",
  "build/eco/rtl/vdiv_operand_slice.sv",
  "build/eco/rtl/vdiv_operand_queue.sv",
  "build/eco/rtl/vdiv_result_slice.sv",
  "build/eco/rtl/vdiv_result_queue.sv",
  "build/eco/rtl/vdiv_dispatch.sv",
  "build/eco/rtl/vdiv_feeder.sv",
  "build/eco/rtl/vdiv_zero_check.sv",
  "build/eco/rtl/vdiv_ring_crossing.sv",
  "build/eco/rtl/vdiv_ring_node.sv",
  "build/eco/rtl/vdiv_top.sv"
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
   "build/eco/tb/vdiv_ref_pkg.sv",
   "build/eco/tb/vdiv_tb.sv"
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
  "config": "flow/eco.mk",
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
