{
 "top": "mcr_top",
 "files": [
  "rtl/mcr_pkg.sv",
  "rtl/mcr_secded_enc.sv",
  "rtl/mcr_secded_dec.sv",
  "rtl/mcr_ram_256x64.sv",
  "rtl/mcr_rf_64x64.sv",
  "rtl/mcr_rf_128x64.sv",
  "rtl/mcr_clock_gate.sv",
  "rtl/mcr_reset_pipeline.sv",
  "rtl/mcr_ingress.sv",
  "rtl/mcr_ingress_config.sv",
  "rtl/mcr_ingress_credit.sv",
  "rtl/mcr_ingress_group_table.sv",
  "rtl/mcr_ingress_issue.sv",
  "rtl/mcr_ingress_queue.sv",
  "rtl/mcr_ingress_receive.sv",
  "rtl/mcr_ingress_staging.sv",
  "rtl/mcr_block.sv",
  "rtl/mcr_block_config.sv",
  "rtl/mcr_block_credit.sv",
  "rtl/mcr_block_egress.sv",
  "rtl/mcr_block_first_set.sv",
  "rtl/mcr_block_free_list.sv",
  "rtl/mcr_block_popcount.sv",
  "rtl/mcr_block_queue.sv",
  "rtl/mcr_block_queues.sv",
  "rtl/mcr_block_refcount.sv",
  "rtl/mcr_block_scheduler.sv",
  "rtl/mcr_block_subset.sv",
  "rtl/mcr_block_write.sv",
  "rtl/mcr_axi_bridge_phase.sv",
  "rtl/mcr_axi_bridge_axi.sv",
  "rtl/mcr_axi_bridge_core.sv",
  "rtl/mcr_axi_bridge.sv",
  "rtl/mcr_db_station.sv",
  "rtl/mcr_cr_station.sv",
  "rtl/mcr_pb_stage.sv",
  "rtl/mcr_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.64,
   "target_ns": 0.64
  },
  {
   "port": "axi_clk",
   "period_ns": 1.28,
   "target_ns": 1.28
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "axi_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "mcr_tb",
  "files": [
   "tb/mcr_tb_pkg.sv",
   "tb/mcr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=random +seed=2",
   "+test=zero_copy +seed=3",
   "+test=credit +seed=4",
   "+test=core_reset +seed=5",
   "+test=axi_reset +seed=6",
   "+test=reset_min +seed=7",
   "+test=tables +seed=8",
   "+test=data_errors +seed=9",
   "+test=link_ready +seed=10",
   "+test=framing +seed=11",
   "+test=registers +seed=12"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/mcr_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_64x64",
  "fakeregfile_128x64",
  "mcr_ingress",
  "mcr_block"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/mcr_top.tcl",
  "sdc": [
   "constraints/mcr_top.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}