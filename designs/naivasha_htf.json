{
 "top": "naivasha_htf",
 "files": [
  "rtl/htf_apb_bridge.sv",
  "rtl/htf_bist_ctrl.sv",
  "rtl/htf_clock_gate.sv",
  "rtl/htf_clock_mux.sv",
  "rtl/htf_coarse_index.sv",
  "rtl/htf_dp_ram.sv",
  "rtl/htf_hit_buffer.sv",
  "rtl/htf_lane.sv",
  "rtl/htf_march.sv",
  "rtl/htf_merge.sv",
  "rtl/htf_multiply.sv",
  "rtl/htf_out_queue.sv",
  "rtl/htf_part.sv",
  "rtl/htf_record.sv",
  "rtl/htf_regs.sv",
  "rtl/htf_reset_ctrl.sv",
  "rtl/htf_reset_sync.sv",
  "rtl/htf_sample_index.sv",
  "rtl/htf_seed_path.sv",
  "rtl/htf_sequencer.sv",
  "rtl/htf_sp_ram.sv",
  "rtl/htf_stereo.sv",
  "rtl/htf_stream.sv",
  "rtl/htf_sync.sv",
  "rtl/htf_vote_hist.sv",
  "rtl/naivasha_htf.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.0,
   "target_ns": 8.0
  },
  {
   "port": "pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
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
  "top": "htf_tb",
  "files": [
   "model/htf_model.sv",
   "tb/htf_stimulus.sv",
   "tb/htf_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +period_ns=8.000",
   "+test=bist",
   "+test=bist_fault +fault_macro=u_part2.,g_lane[1]. +fault_addr=77 +fault_bit=5 +fault_m=11 +fault_coupling",
   "+test=bist_fault +fault_macro=u_stereo.,g_hist[1]. +fault_port=B +fault_addr=200 +fault_bit=12 +fault_m=3",
   "+test=random +seed=1 +period_ns=8.000",
   "+test=random +seed=2 +period_ns=8.000",
   "+test=registers +seed=4 +fault_macro=u_hit_buffer.,u_x_bank. +fault_bist_only +fault_addr=300 +fault_bit=17 +fault_m=0 +overflow",
   "+test=resets +seed=3",
   "+test=review +seed=5 +period_ns=8.000",
   "+test=cases +seed=6 +period_ns=8.000",
   "+test=backpressure +seed=7 +period_ns=8.000",
   "+test=slots +seed=8 +fault_macro=u_part0. +fault_addr=173 +fault_bit=9 +fault_bist_runs=1 +period_ns=8.000"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/htf_model.sv",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x16_c2_bm_bist",
  "htf_part"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/naivasha_htf.sdc"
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