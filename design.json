{
 "top": "voq_scheduler",
 "files": [
  "rtl/voq_pkg.sv",
  "rtl/voq_bitmap.sv",
  "rtl/voq_class_engine.sv",
  "rtl/voq_clock_gate.sv",
  "rtl/voq_config_resp.sv",
  "rtl/voq_credit_sync.sv",
  "rtl/voq_find_next.sv",
  "rtl/voq_grant_stage.sv",
  "rtl/voq_intake.sv",
  "rtl/voq_quantum_table.sv",
  "rtl/voq_ram.sv",
  "rtl/voq_reset_sync.sv",
  "rtl/voq_scheduler.sv",
  "rtl/voq_skid_buffer.sv",
  "rtl/voq_state_maps.sv",
  "rtl/voq_sync.sv",
  "rtl/voq_update_pipe.sv",
  "rtl/voq_visit_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "fabric_clk",
   "period_ns": 1.6,
   "target_ns": 1.6
  }
 ],
 "reset": {
  "port": "core_rst_n",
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
  "top": "voq_scheduler_tb",
  "files": [
   "tb/voq_scheduler_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=r1_s1_order",
   "+test=r2_s3_quantum",
   "+test=r4_rates",
   "+test=r5_s4_loop",
   "+test=r6_r9_s2_s6_withdraw",
   "+test=r7_s5_deficit",
   "+test=config",
   "+test=random"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/voq_model.py",
 "macros": [
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/voq_scheduler_func.sdc"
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