{
 "top": "harar_rot",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_512x64.sv",
  "rtl/mbist_engine.sv",
  "rtl/ca_code.sv",
  "rtl/l2c_code.sv",
  "rtl/code_nco.sv",
  "rtl/carrier_nco.sv",
  "rtl/correlator.sv",
  "rtl/sample_buffer.sv",
  "rtl/lag_update.sv",
  "rtl/lane.sv",
  "rtl/loop_multiplier.sv",
  "rtl/loop_engine.sv",
  "rtl/slot_control.sv",
  "rtl/register_port.sv",
  "rtl/model_port.sv",
  "rtl/state_arbiter.sv",
  "rtl/part_clocking.sv",
  "rtl/harar_part.sv",
  "rtl/sync_bit.sv",
  "rtl/reset_sync.sv",
  "rtl/sample_fifo.sv",
  "rtl/model_engine.sv",
  "rtl/history_unit.sv",
  "rtl/framer.sv",
  "rtl/top_record_port.sv",
  "rtl/ring_node.sv",
  "rtl/bridge_ring_side.sv",
  "rtl/bridge_core_side.sv",
  "rtl/register_bus.sv",
  "rtl/top_registers.sv",
  "rtl/top_mbist.sv",
  "rtl/harar_rot.sv"
 ],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.51,
   "target_ns": 8.51
  },
  {
   "port": "clk_samp",
   "period_ns": 244.37,
   "target_ns": 244.37
  },
  {
   "port": "clk_ring",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_samp_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "harar_rot_tb",
  "files": [
   "tb/memory_fault_pkg.sv",
   "tb/harar_ref_pkg.sv",
   "tb/harar_rot_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=partial",
   "+test=idle",
   "+test=handover",
   "+test=slots",
   "+test=stall",
   "+test=stop",
   "+test=resets",
   "+test=epochs",
   "+test=wake",
   "+test=mbist",
   "+test=closes"
  ],
  "timescale": "1ns/1ps"
 },
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "harar_part"
 ],
 "flow": {
  "config": "flow/harar_rot/config.mk",
  "sdc": [
   "constraints/harar_rot.func.sdc"
  ]
 },
 "inc": [],
 "spec": "doc/specification.rst",
 "model": "model/partition.py",
 "platform": "ihp-sg13g2",
 "goal": {
  "figure": "bench_block_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
