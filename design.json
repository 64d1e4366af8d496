{
 "top": "sfe_top",
 "files": [
  "rtl/sfe_pkg.sv",
  "rtl/sfe_part_pkg.sv",
  "rtl/sfe_top_pkg.sv",
  "rtl/sfe_apb.sv",
  "rtl/sfe_clock_gate.sv",
  "rtl/sfe_clock_mux.sv",
  "rtl/sfe_columns.sv",
  "rtl/sfe_compact.sv",
  "rtl/sfe_dfi_mux.sv",
  "rtl/sfe_ecc.sv",
  "rtl/sfe_lane.sv",
  "rtl/sfe_merge.sv",
  "rtl/sfe_merge_lane.sv",
  "rtl/sfe_part.sv",
  "rtl/sfe_part_register.sv",
  "rtl/sfe_reset_sync.sv",
  "rtl/sfe_sched.sv",
  "rtl/sfe_seq.sv",
  "rtl/sfe_seq_channel.sv",
  "rtl/sfe_seq_timer.sv",
  "rtl/sfe_spine.sv",
  "rtl/sfe_spine_pair.sv",
  "rtl/sfe_sram.sv",
  "rtl/sfe_stage.sv",
  "rtl/sfe_sync.sv",
  "rtl/sfe_terms.sv",
  "rtl/sfe_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "ck_ref",
   "period_ns": 0.357,
   "target_ns": 0.357
  },
  {
   "port": "pclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "scan_clk",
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
  },
  {
   "port": "mc_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "sfe_tb",
  "files": [
   "tb/tb_phy_pkg.sv",
   "tb/tb_ref_pkg.sv",
   "tb/tb_bench_pkg.sv",
   "tb/tb_controller.sv",
   "tb/tb_result_sink.sv",
   "tb/sfe_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=full_select",
   "+test=ecc",
   "+test=fields",
   "+test=backpressure",
   "+test=passthrough",
   "+test=handover",
   "+test=apb",
   "+test=reset_engine",
   "+test=reset_apb",
   "+test=reset_mc",
   "+test=reset_random"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/sfe_model.py",
 "macros": [
  "ddr5_phy",
  "fakeram_256x128",
  "sfe_part"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config/sfe_top.tcl",
  "sdc": [
   "constraints/sfe_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_scan_bits_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
