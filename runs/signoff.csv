name,figure,value
punata_met,bench_event_cycles,128
punata_met,bench_latency_cycles,176
punata_met,bench_window_from_ns,1720
punata_met,bench_window_to_ns,4610
punata_met,cell_area_um2,8257.37
punata_met,core_area_um2,17758
punata_met,die_area_um2,18520.3
punata_met,excepted_endpoints,349
punata_met,exceptions,17
punata_met,hold_slack_ns,0.012
punata_met,latency_spread_cycles,0
punata_met,max_delays_ns,10.941
punata_met,period_ns,0.941
punata_met,power_mw,45.6168
punata_met,setup_slack_ns,0.066649
punata_met,synth_cells,43985
punata_met,timed_endpoints,47501
punata_met,wire_length_um,286069
punata_met_1125,bench_event_cycles,128
punata_met_1125,bench_latency_cycles,176
punata_met_1125,bench_window_from_ns,1720
punata_met_1125,bench_window_to_ns,4610
punata_met_1125,cell_area_um2,8257.37
punata_met_1125,core_area_um2,17758
punata_met_1125,die_area_um2,18520.3
punata_met_1125,excepted_endpoints,349
punata_met_1125,exceptions,17
punata_met_1125,hold_slack_ns,0.012
punata_met_1125,latency_spread_cycles,0
punata_met_1125,max_delays_ns,10.889
punata_met_1125,period_ns,0.889
punata_met_1125,power_mw,47.4651
punata_met_1125,setup_slack_ns,0.014649
punata_met_1125,synth_cells,43985
punata_met_1125,timed_endpoints,47501
punata_met_1125,wire_length_um,286069
punata_met_eco2,bench_event_cycles,128
punata_met_eco2,bench_latency_cycles,176
punata_met_eco2,bench_window_from_ns,1720
punata_met_eco2,bench_window_to_ns,4610
punata_met_eco2,cell_area_um2,8211.19
punata_met_eco2,core_area_um2,17758
punata_met_eco2,die_area_um2,18520.3
punata_met_eco2,excepted_endpoints,349
punata_met_eco2,exceptions,17
punata_met_eco2,hold_slack_ns,0.013935
punata_met_eco2,latency_spread_cycles,0
punata_met_eco2,max_delays_ns,10.941
punata_met_eco2,period_ns,0.941
punata_met_eco2,power_mw,45.5819
punata_met_eco2,setup_slack_ns,0.01078
punata_met_eco2,synth_cells,43818
punata_met_eco2,timed_endpoints,47475
punata_met_eco2,wire_length_um,294390
