name,figure,value
cheviot_fht,bench_mbist_cycles,2580
cheviot_fht,bench_rx_beats_per_cycle,1
cheviot_fht,bench_tx_beats_per_cycle,1
cheviot_fht,cell_area_um2,1998.25
cheviot_fht,core_area_um2,154854
cheviot_fht,die_area_um2,156892
cheviot_fht,excepted_endpoints,231
cheviot_fht,exceptions,8
cheviot_fht,hold_slack_ns,0.012874
cheviot_fht,period_ns,0.941
cheviot_fht,power_mw,314.772
cheviot_fht,setup_slack_ns,0.017433
cheviot_fht,synth_cells,9186
cheviot_fht,timed_endpoints,20984
cheviot_fht,wire_length_um,262760
fht_lane,bench_rx_beats_per_cycle,1
fht_lane,bench_rx_latency_cycles,7
fht_lane,bench_tx_beats_per_cycle,1
fht_lane,bench_tx_latency_cycles,6
fht_lane,cell_area_um2,9692.51
fht_lane,core_area_um2,24752.2
fht_lane,die_area_um2,25444.8
fht_lane,excepted_endpoints,51
fht_lane,exceptions,9
fht_lane,hold_slack_ns,0.00253
fht_lane,period_ns,0.941
fht_lane,power_mw,58.6804
fht_lane,setup_slack_ns,0.002146
fht_lane,synth_cells,57127
fht_lane,timed_endpoints,86647
fht_lane,wire_length_um,461002
fht_stats,bench_hist_updates_per_cycle,1
fht_stats,cell_area_um2,2755.98
fht_stats,core_area_um2,7535.18
fht_stats,die_area_um2,8043.84
fht_stats,excepted_endpoints,18
fht_stats,exceptions,9
fht_stats,hold_slack_ns,0.005972
fht_stats,period_ns,0.941
fht_stats,power_mw,71.9048
fht_stats,setup_slack_ns,0.011693
fht_stats,synth_cells,15546
fht_stats,timed_endpoints,29458
fht_stats,wire_length_um,109593
