{
 "top": "ccu_top",
 "files": [
  "rtl/common/ccu_clock_gate.v",
  "rtl/common/ccu_reset_state_sync.v",
  "rtl/common/ccu_reset_sync.v",
  "rtl/common/ccu_sync.v",
  "rtl/slice/ccu_dir_sram.v",
  "rtl/slice/ccu_egress.v",
  "rtl/slice/ccu_l2_port.v",
  "rtl/slice/ccu_line_buffers.v",
  "rtl/slice/ccu_line_store.v",
  "rtl/slice/ccu_lookup.v",
  "rtl/slice/ccu_pend_table.v",
  "rtl/slice/ccu_rsp_path.v",
  "rtl/slice/ccu_secded_dec.v",
  "rtl/slice/ccu_secded_enc.v",
  "rtl/slice/ccu_slice.v",
  "rtl/slice/ccu_slice_csr.v",
  "rtl/top/ccu_bank_port.v",
  "rtl/top/ccu_core_port.v",
  "rtl/top/ccu_fifo.v",
  "rtl/top/ccu_lane_arbiter.v",
  "rtl/top/ccu_link_send.v",
  "rtl/top/ccu_pipe_stage.v",
  "rtl/top/ccu_reg_file.v",
  "rtl/top/ccu_reg_port.v",
  "rtl/top/ccu_request_queue.v",
  "rtl/top/ccu_request_xbar.v",
  "rtl/top/ccu_response_xbar.v",
  "rtl/top/ccu_rr_arbiter.v",
  "rtl/top/ccu_slice_link.v",
  "rtl/top/ccu_spine_receive.v",
  "rtl/top/ccu_spine_send.v",
  "rtl/top/ccu_top.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_main",
   "period_ns": 7.5,
   "target_ns": 7.5
  },
  {
   "port": "clk_reg",
   "period_ns": 30,
   "target_ns": 30
  }
 ],
 "reset": {
  "port": "rst_main_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ccu_top_tb",
  "files": [
   "model/ccu_ref_model.sv",
   "tb/ccu_core_model.sv",
   "tb/ccu_l2_model.sv",
   "tb/ccu_reg_host.sv",
   "tb/ccu_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=contended",
   "+test=reset_main",
   "+test=reset_reg",
   "+test=ecc",
   "+test=regs",
   "+test=random",
   "+test=review",
   "+test=buffers",
   "+test=stream",
   "+test=stalls"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/ccu_ref_model.sv",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "ccu_slice"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "mk/flow_top.mk",
  "sdc": [
   "constraints/ccu_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lookups_per_kcycle",
  "claimed": 2000
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
