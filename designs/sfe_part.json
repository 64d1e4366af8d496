{
 "top": "sfe_part",
 "files": [
  "rtl/sfe_pkg.sv",
  "rtl/sfe_part_pkg.sv",
  "rtl/sfe_clock_gate.sv",
  "rtl/sfe_columns.sv",
  "rtl/sfe_compact.sv",
  "rtl/sfe_lane.sv",
  "rtl/sfe_part.sv",
  "rtl/sfe_part_register.sv",
  "rtl/sfe_sched.sv",
  "rtl/sfe_sram.sv",
  "rtl/sfe_stage.sv",
  "rtl/sfe_terms.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.714,
   "target_ns": 0.714
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "sfe_tb",
  "files": [
   "rtl/sfe_top_pkg.sv",
   "rtl/sfe_apb.sv",
   "rtl/sfe_clock_mux.sv",
   "rtl/sfe_dfi_mux.sv",
   "rtl/sfe_ecc.sv",
   "rtl/sfe_merge.sv",
   "rtl/sfe_merge_lane.sv",
   "rtl/sfe_reset_sync.sv",
   "rtl/sfe_seq.sv",
   "rtl/sfe_seq_channel.sv",
   "rtl/sfe_seq_timer.sv",
   "rtl/sfe_spine.sv",
   "rtl/sfe_spine_pair.sv",
   "rtl/sfe_sync.sv",
   "rtl/sfe_top.sv",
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
  "instance": "dut.u_part0",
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
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config/sfe_part.tcl",
  "sdc": [
   "constraints/sfe_part.sdc"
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
