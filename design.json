{
 "top": "kdir",
 "files": [
  "rtl/kdir_pkg.sv",
  "rtl/kdir.sv",
  "rtl/kdir_async_fifo.sv",
  "rtl/kdir_clock_gate.sv",
  "rtl/kdir_clock_mux.sv",
  "rtl/kdir_clock_reset.sv",
  "rtl/kdir_config.sv",
  "rtl/kdir_dispatch.sv",
  "rtl/kdir_ecc_dec.sv",
  "rtl/kdir_ecc_enc.sv",
  "rtl/kdir_fab_link.sv",
  "rtl/kdir_gated_reg.sv",
  "rtl/kdir_home_cache.sv",
  "rtl/kdir_host_link.sv",
  "rtl/kdir_lane_route.sv",
  "rtl/kdir_line_stage.sv",
  "rtl/kdir_link_reset.sv",
  "rtl/kdir_mem_port.sv",
  "rtl/kdir_msg_out.sv",
  "rtl/kdir_reset_sync.sv",
  "rtl/kdir_resp_in.sv",
  "rtl/kdir_sram_256x128.sv",
  "rtl/kdir_sram_256x64.sv",
  "rtl/kdir_sram_2p_128x64.sv",
  "rtl/kdir_sync.sv",
  "rtl/kdir_tag_bank.sv",
  "rtl/kdir_txn_table.sv",
  "rtl/kdir_window.sv"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "host_clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "fab_clk",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "host_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "fab_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "kdir_tb",
  "files": [
   "model/kdir_ref.sv",
   "tb/kdir_tb_pkg.sv",
   "tb/kdir_tb_memory.sv",
   "tb/kdir_tb_host.sv",
   "tb/kdir_tb_fabric.sv",
   "tb/kdir_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=reset_core",
   "+test=reset_host",
   "+test=reset_fab",
   "+test=table_full",
   "+test=credits",
   "+test=memory",
   "+test=evict",
   "+test=ecc",
   "+test=config",
   "+test=protocol",
   "+test=cases"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/kdir_ref.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/kdir_func.sdc",
   "constraints/kdir_shift.sdc"
  ]
 },
 "goal": {
  "figure": "requests_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "A Shared-Forwarding State Based Multiple-Tier Cache Coherency Protocol",
   "Cache coherence protocol evolution survey"
  ]
 }
}