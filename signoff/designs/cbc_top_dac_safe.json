{
 "top": "cbc_top",
 "files": [
  "build/eco_dac_safe/src/rtl/common/cbc_clock_gate.sv",
  "build/eco_dac_safe/src/rtl/common/cbc_sync.sv",
  "build/eco_dac_safe/src/rtl/tile/cbc_chain_node.sv",
  "build/eco_dac_safe/src/rtl/tile/cbc_dac_slot.sv",
  "build/eco_dac_safe/src/rtl/tile/cbc_phase_loop.sv",
  "build/eco_dac_safe/src/rtl/tile/cbc_rsp_node.sv",
  "build/eco_dac_safe/src/rtl/tile/cbc_sine_table.sv",
  "build/eco_dac_safe/src/rtl/tile/cbc_tag_demod.sv",
  "build/eco_dac_safe/src/rtl/tile/cbc_tile.sv",
  "build/eco_dac_safe/src/rtl/tile/cbc_tile_regs.sv",
  "build/eco_dac_safe/src/rtl/top/cbc_async_fifo.sv",
  "build/eco_dac_safe/src/rtl/top/cbc_bridge.sv",
  "build/eco_dac_safe/src/rtl/top/cbc_capture.sv",
  "build/eco_dac_safe/src/rtl/top/cbc_dac_gather.sv",
  "build/eco_dac_safe/src/rtl/top/cbc_frontend.sv",
  "build/eco_dac_safe/src/rtl/top/cbc_sram.sv",
  "build/eco_dac_safe/src/rtl/top/cbc_top.sv",
  "build/eco_dac_safe/src/rtl/top/cbc_top_regs.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.142,
   "target_ns": 7.142
  },
  {
   "port": "fabric_clk",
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
   "port": "fabric_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cbc_tb",
  "files": [
   "build/eco_dac_safe/src/tb/cbc_tb_pkg.sv",
   "build/eco_dac_safe/src/tb/cbc_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco_dac_safe/src/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +cases=build/eco_dac_safe/src/tests/cases/workload",
   "+test=saturation +cases=build/eco_dac_safe/src/tests/cases/saturation",
   "+test=range_edges +cases=build/eco_dac_safe/src/tests/cases/range_edges",
   "+test=shadow_change +cases=build/eco_dac_safe/src/tests/cases/shadow_change",
   "+test=registers +cases=build/eco_dac_safe/src/tests/cases/registers",
   "+test=alignment",
   "+test=reads_during_records",
   "+test=backpressure",
   "+test=reset_compute",
   "+test=reset_fabric",
   "+test=reset_both +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/eco_dac_safe/src/model/cbc_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "cbc_tile"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/cbc_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_update_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
