{
 "top": "spf_bank",
 "files": [
  "rtl/spf_pkg.sv",
  "rtl/spf_rev_final_pkg.sv",
  "rtl/spf_clock_gate.sv",
  "rtl/spf_sram_256x64.sv",
  "rtl/spf_bank_write_queue.sv",
  "rtl/spf_bank_walk.sv",
  "rtl/spf_bank_regions.sv",
  "rtl/spf_bank_index.sv",
  "rtl/spf_bank_pattern.sv",
  "rtl/spf_bank.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "spf_tb",
  "files": [
   "rtl/spf_sync.sv",
   "rtl/spf_reset_sync.sv",
   "rtl/spf_sram_32x46_2p.sv",
   "rtl/spf_replay_streams.sv",
   "rtl/spf_replay_log_read.sv",
   "rtl/spf_replay_staging.sv",
   "rtl/spf_replay_expander.sv",
   "rtl/spf_replay_issue_queue.sv",
   "rtl/spf_replay.sv",
   "rtl/spf_sram_2048x39.sv",
   "rtl/spf_top_counter.sv",
   "rtl/spf_top_ingress.sv",
   "rtl/spf_top_crossbar_request.sv",
   "rtl/spf_top_crossbar_return.sv",
   "rtl/spf_top_log.sv",
   "rtl/spf_top_prefetch_stage.sv",
   "rtl/spf_top_registers.sv",
   "rtl/spf_top_cfg_port.sv",
   "rtl/spf_top.sv",
   "tb/spf_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=directed",
   "+test=sweep",
   "+test=regions",
   "+test=memories",
   "+test=logwrap",
   "+test=stall",
   "+test=drops",
   "+test=core_reset",
   "+test=cfg_reset",
   "+test=regmap"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_bank0"
 },
 "spec": "doc/plan.rst",
 "model": "model/spf_model.py",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/levels/spf_bank.tcl",
  "sdc": [
   "constraints/spf_bank.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}