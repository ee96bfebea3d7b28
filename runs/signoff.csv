name,figure,value
fht_stats,bench_hist_updates_per_cycle,1
fht_stats,cell_area_um2,2840.1
fht_stats,core_area_um2,7692.16
fht_stats,die_area_um2,8232
fht_stats,excepted_endpoints,24
fht_stats,exceptions,9
fht_stats,hold_slack_ns,0.001879
fht_stats,period_ns,0.941
fht_stats,power_mw,71.9618
fht_stats,setup_slack_ns,0.018848
fht_stats,synth_cells,15610
fht_stats,timed_endpoints,29334
fht_stats,wire_length_um,110950
