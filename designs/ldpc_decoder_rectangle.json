{
 "top": "ldpc_decoder",
 "files": [
  "build/eco/rtl/apb_registers.sv",
  "build/eco/rtl/cdc_handshake.sv",
  "build/eco/rtl/circulant_rotator.sv",
  "build/eco/rtl/clock_gate.sv",
  "build/eco/rtl/code_table.sv",
  "build/eco/rtl/codeword_slot.sv",
  "build/eco/rtl/config_cdc.sv",
  "build/eco/rtl/decoder_engine.sv",
  "build/eco/rtl/egress.sv",
  "build/eco/rtl/escalation_control.sv",
  "build/eco/rtl/flip_pipeline.sv",
  "build/eco/rtl/ingest_merge.sv",
  "build/eco/rtl/ldpc_decoder.sv",
  "build/eco/rtl/reset_sync.sv",
  "build/eco/rtl/sram_64x256.sv",
  "build/eco/rtl/status_cdc.sv",
  "build/eco/rtl/sync_2ff.sv",
  "build/eco/rtl/syndrome_bank.sv",
  "build/eco/rtl/weight_monitor.sv"
 ],
 "inc": [
  "build/eco/rtl"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  },
  {
   "port": "apb_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "ldpc_decoder_tb",
  "files": [
   "tb/models/fakeram7_64x256.sv",
   "build/eco/tb/ldpc_tb_pkg.sv",
   "build/eco/tb/ldpc_decoder_tb.sv"
  ],
  "inc": [
   "build/eco/rtl"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 7,
  "plusargs": [
   "+test=workload",
   "+test=soft",
   "+test=stall +seed=1",
   "+test=limit",
   "+test=errors",
   "+test=apb",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=both_reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
   "+test=dr5",
   "+test=directed",
   "+test=random +seed=3"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/ldpc_model.py",
 "macros": [
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_throughput_mbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
