{
 "top": "punata_met",
 "files": [
  "rtl/punata_met_pkg.sv",
  "rtl/ahb_registers.sv",
  "rtl/clock_gate.sv",
  "rtl/config_crossing.sv",
  "rtl/control.sv",
  "rtl/counter_crossing.sv",
  "rtl/distance_unit.sv",
  "rtl/event_counters.sv",
  "rtl/frame_control.sv",
  "rtl/ingest.sv",
  "rtl/lane.sv",
  "rtl/link_array.sv",
  "rtl/met_close.sv",
  "rtl/neutral_met.sv",
  "rtl/neutral_scheduler.sv",
  "rtl/process_sequencer.sv",
  "rtl/projection.sv",
  "rtl/punata_met.sv",
  "rtl/reset_sync.sv",
  "rtl/residual.sv",
  "rtl/slot_accumulator.sv",
  "rtl/slot_minimum.sv",
  "rtl/slot_set.sv",
  "rtl/sram_banks.sv",
  "rtl/synchronizer.sv",
  "rtl/trig_table.sv"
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
   "tb/punata_met_model.sv",
   "tb/punata_met_stimulus.sv",
   "tb/tb_punata_met.sv"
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
 "model": "tb/punata_met_model.sv",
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
