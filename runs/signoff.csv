name,figure,value
bicske_dds,bench_bist_from_ns,55562.1
bicske_dds,bench_bist_to_ns,191782
bicske_dds,bench_event_latency_cycles,10
bicske_dds,bench_event_latency_spread_cycles,0
bicske_dds,bench_link_cycles_per_message,7
bicske_dds,bench_peak_from_ns,506310
bicske_dds,bench_peak_to_ns,535395
bicske_dds,cell_area_um2,465595
bicske_dds,core_area_um2,3.26408e+06
bicske_dds,die_area_um2,3.57141e+06
bicske_dds,excepted_endpoints,2940
bicske_dds,exceptions,18
bicske_dds,hold_slack_ns,0.10828
bicske_dds,max_delays_ns,47.5
bicske_dds,own_power_mw,8.44079
bicske_dds,period_ns,7.5
bicske_dds,power_mw,48.6604
bicske_dds,setup_slack_ns,0.818239
bicske_dds,synth_cells,17383
bicske_dds,timed_endpoints,26888
bicske_dds,wire_length_um,2.92124e+06
bicske_dds_156,bench_bist_from_ns,50782.1
bicske_dds_156,bench_bist_to_ns,166202
bicske_dds_156,bench_event_latency_cycles,10
bicske_dds_156,bench_event_latency_spread_cycles,0
bicske_dds_156,bench_link_cycles_per_message,7
bicske_dds_156,bench_peak_from_ns,456954
bicske_dds_156,bench_peak_to_ns,481773
bicske_dds_156,cell_area_um2,465595
bicske_dds_156,core_area_um2,3.26408e+06
bicske_dds_156,die_area_um2,3.57141e+06
bicske_dds_156,excepted_endpoints,2940
bicske_dds_156,exceptions,18
bicske_dds_156,hold_slack_ns,0.10828
bicske_dds_156,max_delays_ns,46.4
bicske_dds_156,own_power_mw,9.7503
bicske_dds_156,period_ns,6.4
bicske_dds_156,power_mw,56.2867
bicske_dds_156,setup_slack_ns,0.171563
bicske_dds_156,synth_cells,17383
bicske_dds_156,timed_endpoints,26888
bicske_dds_156,wire_length_um,2.92124e+06
bicske_dds_512,bench_bist_from_ns,60002.1
bicske_dds_512,bench_bist_to_ns,482302
bicske_dds_512,bench_event_latency_cycles,10
bicske_dds_512,bench_event_latency_spread_cycles,0
bicske_dds_512,bench_link_cycles_per_message,7
bicske_dds_512,bench_peak_from_ns,876608
bicske_dds_512,bench_peak_to_ns,905692
bicske_dds_512,cell_area_um2,480328
bicske_dds_512,core_area_um2,3.52135e+06
bicske_dds_512,die_area_um2,3.83844e+06
bicske_dds_512,excepted_endpoints,3468
bicske_dds_512,exceptions,20
bicske_dds_512,hold_slack_ns,0.120452
bicske_dds_512,max_delays_ns,47.5
bicske_dds_512,multicycles,3
bicske_dds_512,own_power_mw,7.77504
bicske_dds_512,period_ns,7.5
bicske_dds_512,power_mw,48.0169
bicske_dds_512,setup_slack_ns,0.971156
bicske_dds_512,synth_cells,17660
bicske_dds_512,timed_endpoints,27337
bicske_dds_512,wire_length_um,3.16646e+06
bicske_dds_512_156,bench_bist_from_ns,54902.1
bicske_dds_512_156,bench_bist_to_ns,414422
bicske_dds_512_156,bench_event_latency_cycles,10
bicske_dds_512_156,bench_event_latency_spread_cycles,0
bicske_dds_512_156,bench_link_cycles_per_message,7
bicske_dds_512_156,bench_peak_from_ns,790970
bicske_dds_512_156,bench_peak_to_ns,815789
bicske_dds_512_156,cell_area_um2,480328
bicske_dds_512_156,core_area_um2,3.52135e+06
bicske_dds_512_156,die_area_um2,3.83844e+06
bicske_dds_512_156,excepted_endpoints,3468
bicske_dds_512_156,exceptions,20
bicske_dds_512_156,hold_slack_ns,0.120452
bicske_dds_512_156,max_delays_ns,46.4
bicske_dds_512_156,multicycles,3
bicske_dds_512_156,own_power_mw,8.99116
bicske_dds_512_156,period_ns,6.4
bicske_dds_512_156,power_mw,55.5517
bicske_dds_512_156,setup_slack_ns,0.138408
bicske_dds_512_156,synth_cells,17660
bicske_dds_512_156,timed_endpoints,27337
bicske_dds_512_156,wire_length_um,3.16646e+06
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
dds_tile,bench_peak_from_ns,506310
dds_tile,bench_peak_to_ns,535395
dds_tile,cell_area_um2,280813
dds_tile,core_area_um2,457207
dds_tile,die_area_um2,473762
dds_tile,excepted_endpoints,0
dds_tile,exceptions,3
dds_tile,hold_slack_ns,0.079226
dds_tile,own_power_mw,9.96095
dds_tile,period_ns,7.5
dds_tile,power_mw,9.96095
dds_tile,setup_slack_ns,1.49081
dds_tile,synth_cells,15523
dds_tile,timed_endpoints,11401
dds_tile,wire_length_um,787106
dds_tile_156,bench_event_latency_cycles,10
dds_tile_156,bench_event_latency_spread_cycles,0
dds_tile_156,bench_link_cycles_per_message,7
dds_tile_156,bench_peak_from_ns,456954
dds_tile_156,bench_peak_to_ns,481773
dds_tile_156,cell_area_um2,280813
dds_tile_156,core_area_um2,457207
dds_tile_156,die_area_um2,473762
dds_tile_156,excepted_endpoints,0
dds_tile_156,exceptions,3
dds_tile_156,hold_slack_ns,0.079226
dds_tile_156,own_power_mw,11.5264
dds_tile_156,period_ns,6.4
dds_tile_156,power_mw,11.5264
dds_tile_156,setup_slack_ns,0.423811
dds_tile_156,synth_cells,15523
dds_tile_156,timed_endpoints,11401
dds_tile_156,wire_length_um,787106
