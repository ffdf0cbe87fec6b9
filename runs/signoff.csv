name,figure,value
bicske_dds,bench_event_latency_cycles,10
bicske_dds,bench_event_latency_spread_cycles,0
bicske_dds,bench_link_cycles_per_message,7
bicske_dds,bench_peak_from_ns,504630
bicske_dds,bench_peak_to_ns,533715
bicske_dds,cell_area_um2,407376
bicske_dds,core_area_um2,3.26408e+06
bicske_dds,die_area_um2,3.57141e+06
bicske_dds,excepted_endpoints,1886
bicske_dds,exceptions,17
bicske_dds,hold_slack_ns,0.067004
bicske_dds,max_delays_ns,7.5
bicske_dds,own_power_mw,9.86671
bicske_dds,period_ns,7.5
bicske_dds,power_mw,49.1902
bicske_dds,setup_slack_ns,0.663364
bicske_dds,synth_cells,15283
bicske_dds,timed_endpoints,25715
bicske_dds,wire_length_um,2.56766e+06
bicske_dds_eco,bench_event_latency_cycles,10
bicske_dds_eco,bench_event_latency_spread_cycles,0
bicske_dds_eco,bench_link_cycles_per_message,7
bicske_dds_eco,cell_area_um2,424662
bicske_dds_eco,core_area_um2,3.67076e+06
bicske_dds_eco,die_area_um2,3.99856e+06
bicske_dds_eco,excepted_endpoints,1968
bicske_dds_eco,exceptions,16
bicske_dds_eco,hold_slack_ns,0.044341
bicske_dds_eco,max_delays_ns,7.5
bicske_dds_eco,period_ns,7.5
bicske_dds_eco,power_mw,89.921
bicske_dds_eco,setup_slack_ns,0.405213
bicske_dds_eco,synth_cells,19312
bicske_dds_eco,timed_endpoints,22100
bicske_dds_eco,wire_length_um,2.80586e+06
dds_tile,bench_event_latency_cycles,10
dds_tile,bench_event_latency_spread_cycles,0
dds_tile,bench_link_cycles_per_message,7
dds_tile,bench_peak_from_ns,504630
dds_tile,bench_peak_to_ns,533715
dds_tile,cell_area_um2,280325
dds_tile,core_area_um2,455400
dds_tile,die_area_um2,471918
dds_tile,excepted_endpoints,0
dds_tile,exceptions,3
dds_tile,hold_slack_ns,0.079559
dds_tile,own_power_mw,9.80709
dds_tile,period_ns,7.5
dds_tile,power_mw,9.80709
dds_tile,setup_slack_ns,0.503194
dds_tile,synth_cells,15359
dds_tile,timed_endpoints,11401
dds_tile,wire_length_um,771721
