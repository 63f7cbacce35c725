name,figure,value
apiary_sf,bench_cycles,6733
apiary_sf,bench_latency_cycles,5
apiary_sf,bench_screen_rate_pct,100
apiary_sf,cell_area_um2,9200.58
apiary_sf,core_area_um2,30188.6
apiary_sf,die_area_um2,30837.9
apiary_sf,excepted_endpoints,4
apiary_sf,exceptions,5
apiary_sf,hold_slack_ns,0.008725
apiary_sf,max_delays_ns,1.111
apiary_sf,period_ns,1.111
apiary_sf,power_mw,56.7379
apiary_sf,setup_slack_ns,0.031314
apiary_sf,synth_cells,49220
apiary_sf,timed_endpoints,49407
apiary_sf,wire_length_um,422971
