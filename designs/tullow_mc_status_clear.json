{
 "top": "tullow_mc",
 "files": [
  "build/eco/status_clear/source/rtl/common/mc_pkg.sv",
  "build/eco/status_clear/source/rtl/common/mc_check_arm.sv",
  "build/eco/status_clear/source/rtl/common/mc_clock_gate.sv",
  "build/eco/status_clear/source/rtl/common/mc_reset_sync.sv",
  "build/eco/status_clear/source/rtl/common/mc_rf2c_64x64.sv",
  "build/eco/status_clear/source/rtl/common/mc_rf2p_128x64.sv",
  "build/eco/status_clear/source/rtl/common/mc_sram_128x64.sv",
  "build/eco/status_clear/source/rtl/common/mc_sram_256x128.sv",
  "build/eco/status_clear/source/rtl/common/mc_sram_256x64.sv",
  "build/eco/status_clear/source/rtl/common/mc_sync.sv",
  "build/eco/status_clear/source/rtl/interp/mc_blk_queue.sv",
  "build/eco/status_clear/source/rtl/interp/mc_hfilter.sv",
  "build/eco/status_clear/source/rtl/interp/mc_interp.sv",
  "build/eco/status_clear/source/rtl/interp/mc_l1_banks.sv",
  "build/eco/status_clear/source/rtl/interp/mc_l1_ctrl.sv",
  "build/eco/status_clear/source/rtl/interp/mc_out_fifo.sv",
  "build/eco/status_clear/source/rtl/interp/mc_rotator.sv",
  "build/eco/status_clear/source/rtl/interp/mc_vfilter.sv",
  "build/eco/status_clear/source/rtl/top/mc_axi_fabric_ctrl.sv",
  "build/eco/status_clear/source/rtl/top/mc_axi_fill_fifo.sv",
  "build/eco/status_clear/source/rtl/top/mc_axi_rd.sv",
  "build/eco/status_clear/source/rtl/top/mc_axi_req_fifo.sv",
  "build/eco/status_clear/source/rtl/top/mc_axi_reset_delay.sv",
  "build/eco/status_clear/source/rtl/top/mc_dispatch.sv",
  "build/eco/status_clear/source/rtl/top/mc_front.sv",
  "build/eco/status_clear/source/rtl/top/mc_front_fifo.sv",
  "build/eco/status_clear/source/rtl/top/mc_l2.sv",
  "build/eco/status_clear/source/rtl/top/mc_l2_arb.sv",
  "build/eco/status_clear/source/rtl/top/mc_l2_ctrl.sv",
  "build/eco/status_clear/source/rtl/top/mc_l2_miss.sv",
  "build/eco/status_clear/source/rtl/top/mc_l2_xbar.sv",
  "build/eco/status_clear/source/rtl/top/mc_merge.sv",
  "build/eco/status_clear/source/rtl/top/mc_parser.sv",
  "build/eco/status_clear/source/rtl/top/tullow_mc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "fabric_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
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
  "top": "tb_tullow_mc",
  "files": [
   "build/eco/status_clear/source/tb/tb_pkg.sv",
   "build/eco/status_clear/source/tb/tb_axi_slave.sv",
   "build/eco/status_clear/source/tb/tb_protocol.sv",
   "build/eco/status_clear/source/tb/tb_tullow_mc.sv"
  ],
  "inc": [],
  "data": [
   "build/eco/status_clear/source/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=directed",
   "+test=edges",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=l2_hits",
   "+test=l1_lru",
   "+test=axi_errors",
   "+test=fifo_full",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=both_resets",
   "+test=workload"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/eco/status_clear/source/model/reference.py",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeregfile_128x64",
  "fakeram7_128x64",
  "fakeregfile_64x64",
  "mc_interp"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/tullow_mc/config.mk",
  "sdc": [
   "constraints/tullow_mc.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_interp_samples_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
