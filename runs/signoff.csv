name,figure,value
bicske_dds,bench_event_latency_cycles,10
bicske_dds,bench_event_latency_spread_cycles,0
bicske_dds,bench_link_cycles_per_message,7
bicske_dds,bench_peak_from_ns,504630
bicske_dds,bench_peak_to_ns,533715
bicske_dds,cell_area_um2,417646
bicske_dds,core_area_um2,3.26408e+06
bicske_dds,die_area_um2,3.57141e+06
bicske_dds,excepted_endpoints,1886
bicske_dds,exceptions,17
bicske_dds,hold_slack_ns,0.077534
bicske_dds,max_delays_ns,47.5
bicske_dds,own_power_mw,9.69176
bicske_dds,period_ns,7.5
bicske_dds,power_mw,49.1441
bicske_dds,setup_slack_ns,1.05793
bicske_dds,synth_cells,15430
bicske_dds,timed_endpoints,25715
bicske_dds,wire_length_um,2.58595e+06
bicske_dds_156,bench_event_latency_cycles,10
bicske_dds_156,bench_event_latency_spread_cycles,0
bicske_dds_156,bench_link_cycles_per_message,7
bicske_dds_156,bench_peak_from_ns,455475
bicske_dds_156,bench_peak_to_ns,480294
bicske_dds_156,cell_area_um2,417646
bicske_dds_156,core_area_um2,3.26408e+06
bicske_dds_156,die_area_um2,3.57141e+06
bicske_dds_156,excepted_endpoints,1886
bicske_dds_156,exceptions,17
bicske_dds_156,hold_slack_ns,0.077534
bicske_dds_156,max_delays_ns,46.4
bicske_dds_156,own_power_mw,11.2456
bicske_dds_156,period_ns,6.4
bicske_dds_156,power_mw,56.8776
bicske_dds_156,setup_slack_ns,0.358677
bicske_dds_156,synth_cells,15430
bicske_dds_156,timed_endpoints,25715
bicske_dds_156,wire_length_um,2.58595e+06
bicske_dds_512,bench_event_latency_cycles,10
bicske_dds_512,bench_event_latency_spread_cycles,0
bicske_dds_512,bench_link_cycles_per_message,7
bicske_dds_512,bench_peak_from_ns,873825
bicske_dds_512,bench_peak_to_ns,902910
bicske_dds_512,cell_area_um2,434620
bicske_dds_512,core_area_um2,3.52135e+06
bicske_dds_512,die_area_um2,3.83844e+06
bicske_dds_512,excepted_endpoints,2402
bicske_dds_512,exceptions,19
bicske_dds_512,hold_slack_ns,0.088605
bicske_dds_512,max_delays_ns,47.5
bicske_dds_512,multicycles,3
bicske_dds_512,own_power_mw,7.87528
bicske_dds_512,period_ns,7.5
bicske_dds_512,power_mw,47.3355
bicske_dds_512,setup_slack_ns,1.21579
bicske_dds_512,synth_cells,15627
bicske_dds_512,timed_endpoints,26057
bicske_dds_512,wire_length_um,2.78078e+06
bicske_dds_512_156,bench_event_latency_cycles,10
bicske_dds_512_156,bench_event_latency_spread_cycles,0
bicske_dds_512_156,bench_link_cycles_per_message,7
bicske_dds_512_156,bench_peak_from_ns,788435
bicske_dds_512_156,bench_peak_to_ns,813254
bicske_dds_512_156,cell_area_um2,434620
bicske_dds_512_156,core_area_um2,3.52135e+06
bicske_dds_512_156,die_area_um2,3.83844e+06
bicske_dds_512_156,excepted_endpoints,2402
bicske_dds_512_156,exceptions,19
bicske_dds_512_156,hold_slack_ns,0.088605
bicske_dds_512_156,max_delays_ns,46.4
bicske_dds_512_156,multicycles,3
bicske_dds_512_156,own_power_mw,9.12702
bicske_dds_512_156,period_ns,6.4
bicske_dds_512_156,power_mw,54.7664
bicske_dds_512_156,setup_slack_ns,0.151909
bicske_dds_512_156,synth_cells,15627
bicske_dds_512_156,timed_endpoints,26057
bicske_dds_512_156,wire_length_um,2.78078e+06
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
dds_tile,cell_area_um2,281673
dds_tile,core_area_um2,457207
dds_tile,die_area_um2,473762
dds_tile,excepted_endpoints,0
dds_tile,exceptions,3
dds_tile,hold_slack_ns,0.089217
dds_tile,own_power_mw,9.83936
dds_tile,period_ns,7.5
dds_tile,power_mw,9.83936
dds_tile,setup_slack_ns,1.63686
dds_tile,synth_cells,15523
dds_tile,timed_endpoints,11401
dds_tile,wire_length_um,787783
dds_tile_156,bench_event_latency_cycles,10
dds_tile_156,bench_event_latency_spread_cycles,0
dds_tile_156,bench_link_cycles_per_message,7
dds_tile_156,bench_peak_from_ns,455475
dds_tile_156,bench_peak_to_ns,480294
dds_tile_156,cell_area_um2,281673
dds_tile_156,core_area_um2,457207
dds_tile_156,die_area_um2,473762
dds_tile_156,excepted_endpoints,0
dds_tile_156,exceptions,3
dds_tile_156,hold_slack_ns,0.089217
dds_tile_156,own_power_mw,11.3826
dds_tile_156,period_ns,6.4
dds_tile_156,power_mw,11.3826
dds_tile_156,setup_slack_ns,0.56986
dds_tile_156,synth_cells,15523
dds_tile_156,timed_endpoints,11401
dds_tile_156,wire_length_um,787783
