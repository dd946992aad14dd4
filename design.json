{
 "top": "hrq",
 "files": [
  "rtl/hrq_pkg.sv",
  "rtl/hrq.sv",
  "rtl/hrq_apb.sv",
  "rtl/hrq_bridge.sv",
  "rtl/hrq_clock_gate.sv",
  "rtl/hrq_coalescer.sv",
  "rtl/hrq_core_regs.sv",
  "rtl/hrq_cqe_buffer.sv",
  "rtl/hrq_ctx_bank.sv",
  "rtl/hrq_free_list.sv",
  "rtl/hrq_moderation.sv",
  "rtl/hrq_msix_arbiter.sv",
  "rtl/hrq_posting.sv",
  "rtl/hrq_reorder.sv",
  "rtl/hrq_read_merge.sv",
  "rtl/hrq_reply_intake.sv",
  "rtl/hrq_req_intake.sv",
  "rtl/hrq_reset_sync.sv",
  "rtl/hrq_skid.sv",
  "rtl/hrq_sram_256x128.sv",
  "rtl/hrq_sram_256x64.sv",
  "rtl/hrq_sram_64x256.sv",
  "rtl/hrq_sram_qst.sv",
  "rtl/hrq_sync.sv",
  "rtl/hrq_vector.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "pclk",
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
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "hrq_tb",
  "files": [
   "tb/hrq_tb_pkg.sv",
   "tb/hrq_ref_model.sv",
   "tb/hrq_tb_request_driver.sv",
   "tb/hrq_tb_axi_slave.sv",
   "tb/hrq_tb_engine.sv",
   "tb/hrq_tb_apb_driver.sv",
   "tb/hrq_tb_msix_sink.sv",
   "tb/hrq_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=back_to_back +seed=2",
   "+test=random_order +seed=3",
   "+test=rejects +seed=4",
   "+test=reset_core +seed=5",
   "+test=reset_apb +seed=6",
   "+test=reset_both +seed=7",
   "+test=queues +seed=8",
   "+test=interrupts +seed=9",
   "+test=errors +seed=10",
   "+test=ring_limit +seed=11",
   "+test=msix_stall +seed=13"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/hrq_ref_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeram_256x64",
  "ram_1r1w_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/hrq_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_events_per_cycle",
  "claimed": 1.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}