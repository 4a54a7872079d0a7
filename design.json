{
 "top": "ldpc_decoder",
 "files": [
  "rtl/apb_registers.sv",
  "rtl/cdc_handshake.sv",
  "rtl/circulant_rotator.sv",
  "rtl/clock_gate.sv",
  "rtl/code_table.sv",
  "rtl/codeword_slot.sv",
  "rtl/config_cdc.sv",
  "rtl/decoder_engine.sv",
  "rtl/egress.sv",
  "rtl/escalation_control.sv",
  "rtl/flip_pipeline.sv",
  "rtl/ingest_merge.sv",
  "rtl/ldpc_decoder.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_64x256.sv",
  "rtl/status_cdc.sv",
  "rtl/sync_2ff.sv",
  "rtl/syndrome_bank.sv",
  "rtl/weight_monitor.sv"
 ],
 "inc": [
  "rtl"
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
   "build/bench/tb/ldpc_tb_pkg.sv",
   "build/bench/tb/ldpc_decoder_tb.sv"
  ],
  "inc": [
   "rtl"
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