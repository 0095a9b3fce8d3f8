{
 "top": "punata_met",
 "files": [
  "build/eco2/src/rtl/punata_met_pkg.sv",
  "build/eco2/src/rtl/ahb_registers.sv",
  "build/eco2/src/rtl/clock_gate.sv",
  "build/eco2/src/rtl/config_crossing.sv",
  "build/eco2/src/rtl/control.sv",
  "build/eco2/src/rtl/counter_crossing.sv",
  "build/eco2/src/rtl/distance_unit.sv",
  "build/eco2/src/rtl/event_counters.sv",
  "build/eco2/src/rtl/frame_control.sv",
  "build/eco2/src/rtl/ingest.sv",
  "build/eco2/src/rtl/lane.sv",
  "build/eco2/src/rtl/link_array.sv",
  "build/eco2/src/rtl/met_close.sv",
  "build/eco2/src/rtl/neutral_met.sv",
  "build/eco2/src/rtl/neutral_scheduler.sv",
  "build/eco2/src/rtl/process_sequencer.sv",
  "build/eco2/src/rtl/projection.sv",
  "build/eco2/src/rtl/punata_met.sv",
  "build/eco2/src/rtl/reset_sync.sv",
  "build/eco2/src/rtl/residual.sv",
  "build/eco2/src/rtl/slot_accumulator.sv",
  "build/eco2/src/rtl/slot_minimum.sv",
  "build/eco2/src/rtl/slot_set.sv",
  "build/eco2/src/rtl/sram_banks.sv",
  "build/eco2/src/rtl/synchronizer.sv",
  "build/eco2/src/rtl/trig_table.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "hclk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "tb_punata_met",
  "files": [
   "build/eco2/src/tb/punata_met_model.sv",
   "build/eco2/src/tb/punata_met_stimulus.sv",
   "build/eco2/src/tb/tb_punata_met.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=quarter",
   "+test=idle",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=wrap",
   "+test=inflight",
   "+test=config",
   "+test=resets",
   "+test=lanes",
   "+test=links",
   "+test=registers"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "build/eco2/src/tb/punata_met_model.sv",
 "macros": [
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/punata_met_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_event_cycles",
  "claimed": 128
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "A New Template Matching Algorithm and its ASIC Chip Implementation",
   "Architecture and VLSI Implementation of a Complete Chip Set for an MPEG2 MP@ML/HL Real-Time Encoder"
  ]
 }
}
