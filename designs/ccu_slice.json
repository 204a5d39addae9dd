{
 "top": "ccu_slice",
 "files": [
  "rtl/common/ccu_clock_gate.v",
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
  "rtl/slice/ccu_slice_csr.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_main",
   "period_ns": 7.5,
   "target_ns": 7.5
  }
 ],
 "reset": {
  "port": "rst_main_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "ccu_slice_tb",
  "files": [
   "model/ccu_ref_model.sv",
   "tb/ccu_core_model.sv",
   "tb/ccu_l2_model.sv",
   "tb/ccu_slice_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=latency",
   "+test=bypass",
   "+test=handover",
   "+test=buffers",
   "+test=evict",
   "+test=ecc",
   "+test=sweep",
   "+test=random",
   "+test=regs",
   "+test=mix",
   "+test=table",
   "+test=putm"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/ccu_ref_model.sv",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "mk/flow.mk",
  "sdc": [
   "constraints/ccu_slice_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_max_slice_grant_cycles",
  "claimed": 7
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
