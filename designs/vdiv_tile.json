{
 "top": "vdiv_tile",
 "files": [
  "rtl/vdiv_pkg.sv",
  "rtl/vdiv_clock_gate.sv",
  "rtl/vdiv_segment_adder.sv",
  "rtl/vdiv_digit_select.sv",
  "rtl/vdiv_engine.sv",
  "rtl/vdiv_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "vdiv_tb",
  "files": [
   "rtl/vdiv_sync.sv",
   "rtl/vdiv_sram_64x256.sv",
   "rtl/vdiv_operand_slice.sv",
   "rtl/vdiv_operand_queue.sv",
   "rtl/vdiv_result_slice.sv",
   "rtl/vdiv_result_queue.sv",
   "rtl/vdiv_dispatch.sv",
   "rtl/vdiv_feeder.sv",
   "rtl/vdiv_zero_check.sv",
   "rtl/vdiv_ring_crossing.sv",
   "rtl/vdiv_ring_node.sv",
   "rtl/vdiv_top.sv",
   "rtl/macros/fakeram7_64x256.sv",
   "build/bench/tb/vdiv_ref_pkg.sv",
   "build/bench/tb/vdiv_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases",
   "eco/cases"
  ],
  "seconds": 10,
  "instance": "dut.u_lane[0].u_tile",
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
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/tile.mk",
  "sdc": [
   "constraints/vdiv_tile_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Combined Radix-10 and Radix-16 Division Unit"
  ]
 }
}