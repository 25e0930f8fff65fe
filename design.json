{
 "top": "ppmd",
 "files": [
  "rtl/ppmd.sv",
  "rtl/ppmd_adder_tree.sv",
  "rtl/ppmd_clock_gate.sv",
  "rtl/ppmd_combiner.sv",
  "rtl/ppmd_count_store.sv",
  "rtl/ppmd_datapath.sv",
  "rtl/ppmd_est_batch.sv",
  "rtl/ppmd_est_forget.sv",
  "rtl/ppmd_estimator.sv",
  "rtl/ppmd_estimator_lane.sv",
  "rtl/ppmd_feedthrough.sv",
  "rtl/ppmd_ingress.sv",
  "rtl/ppmd_iso_and.sv",
  "rtl/ppmd_iso_or.sv",
  "rtl/ppmd_lane.sv",
  "rtl/ppmd_llr_buffer.sv",
  "rtl/ppmd_posterior_buffer.sv",
  "rtl/ppmd_power.sv",
  "rtl/ppmd_regs.sv",
  "rtl/ppmd_reset_sync.sv",
  "rtl/ppmd_revision_cell.sv",
  "rtl/ppmd_sram_256x16.sv",
  "rtl/ppmd_sram_512x64.sv",
  "rtl/ppmd_sram_64x64.sv",
  "rtl/ppmd_sync.sv",
  "rtl/ppmd_weight_bank.sv",
  "rtl/ppmd_weight_normalizer.sv",
  "rtl/ppmd_weight_unit.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "clk_cfg",
   "period_ns": 17.39,
   "target_ns": 17.39
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ppmd_tb",
  "files": [
   "tb/ppmd_model_pkg.sv",
   "tb/ppmd_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=stalls",
   "+test=overrun +then=wraparound",
   "+test=means",
   "+test=registers",
   "+test=axi",
   "+test=power",
   "+test=resets +then=reset_window",
   "+test=stop +then=partial",
   "+test=swap",
   "+test=overwrite",
   "+test=resets +seed=5"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "tb/ppmd_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x16_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/ppmd_flow.sdc"
  ]
 },
 "goal": {
  "figure": "bench_symbol_rate_msps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
