{
 "top": "attn_slice",
 "files": [
  "rtl/attn_pkg.sv",
  "rtl/part_types.sv",
  "rtl/ahb_slave.sv",
  "rtl/attn_partition.sv",
  "rtl/attn_slice.sv",
  "rtl/bf16_mul.sv",
  "rtl/bist_ctrl.sv",
  "rtl/bist_seq.sv",
  "rtl/block_table.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/core_regs.sv",
  "rtl/fetch_unit.sv",
  "rtl/fp32_add.sv",
  "rtl/fp32_exp.sv",
  "rtl/fp32_exp_lnadd.sv",
  "rtl/fp32_ln.sv",
  "rtl/fp32_max.sv",
  "rtl/fp32_mul.sv",
  "rtl/fp32_recip.sv",
  "rtl/fp32_to_bf16.sv",
  "rtl/fp_carry_save.sv",
  "rtl/fp_exp_base_table.sv",
  "rtl/fp_exp_front.sv",
  "rtl/fp_exp_table.sv",
  "rtl/fp_interpolate.sv",
  "rtl/fp_leading_zeros.sv",
  "rtl/fp_lnadd_front.sv",
  "rtl/fp_lnadd_table.sv",
  "rtl/fp_log2_table.sv",
  "rtl/kv_lane.sv",
  "rtl/merge_element.sv",
  "rtl/merge_pair.sv",
  "rtl/merge_unit.sv",
  "rtl/part_bist.sv",
  "rtl/part_kv_buffers.sv",
  "rtl/part_query_buffer.sv",
  "rtl/part_split_ctrl.sv",
  "rtl/partial_emitter.sv",
  "rtl/partial_store_intake.sv",
  "rtl/pipe_chain.sv",
  "rtl/pipe_delay.sv",
  "rtl/pv_lane.sv",
  "rtl/pv_unit.sv",
  "rtl/query_bcast.sv",
  "rtl/query_intake.sv",
  "rtl/read_staging.sv",
  "rtl/reset_sync.sv",
  "rtl/reset_tree.sv",
  "rtl/result_unit.sv",
  "rtl/scheduler.sv",
  "rtl/score_unit.sv",
  "rtl/softmax_unit.sv",
  "rtl/sram_128x64.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x256.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_64x64_1r1w.sv",
  "rtl/sync_2ff.sv",
  "rtl/tap_ctrl.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "fabric_clk",
   "period_ns": 2.222,
   "target_ns": 2.222
  },
  {
   "port": "tck",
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
   "port": "ahb_hresetn",
   "active": "low",
   "sync": true
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "attn_slice_tb",
  "files": [
   "tb/macro_fault_pkg.sv",
   "tb/axi_memory_model.sv",
   "tb/ahb_master_model.sv",
   "tb/tap_master_model.sv",
   "tb/attn_slice_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 6,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=mbist",
   "+test=resets",
   "+test=edges",
   "+test=errors",
   "+test=shortctx",
   "+test=order",
   "+test=bist_query",
   "+test=tap",
   "+test=stream",
   "+test=resets +seed=2",
   "+test=edges +seed=2"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/attn_model.py",
 "macros": [
  "attn_partition",
  "fakeram_256x128",
  "fakeregfile_64x64",
  "fakeram7_128x64",
  "fakeram7_256x256",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/attn_slice/config.mk",
  "sdc": [
   "constraints/attn_slice.sdc"
  ]
 },
 "goal": {
  "figure": "bench_token_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}