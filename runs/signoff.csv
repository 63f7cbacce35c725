name,figure,value
apiary_sf,bench_cycles,6733
apiary_sf,bench_latency_cycles,5
apiary_sf,bench_screen_rate_pct,100
apiary_sf,cell_area_um2,7973.22
apiary_sf,core_area_um2,30188.6
apiary_sf,die_area_um2,30837.9
apiary_sf,excepted_endpoints,4
apiary_sf,exceptions,5
apiary_sf,hold_slack_ns,0.001635
apiary_sf,max_delays_ns,1.111
apiary_sf,period_ns,1.111
apiary_sf,power_mw,54.4754
apiary_sf,setup_slack_ns,0.044597
apiary_sf,synth_cells,49684
apiary_sf,timed_endpoints,49666
apiary_sf,wire_length_um,415333
apiary_sf_eco,bench_cycles,6733
apiary_sf_eco,bench_latency_cycles,5
apiary_sf_eco,bench_screen_rate_pct,100
apiary_sf_eco,cell_area_um2,7974.62
apiary_sf_eco,core_area_um2,30188.6
apiary_sf_eco,die_area_um2,30837.9
apiary_sf_eco,excepted_endpoints,4
apiary_sf_eco,exceptions,5
apiary_sf_eco,hold_slack_ns,0.00466
apiary_sf_eco,max_delays_ns,1.0667
apiary_sf_eco,period_ns,1.0667
apiary_sf_eco,power_mw,54.8953
apiary_sf_eco,setup_slack_ns,0.006306
apiary_sf_eco,synth_cells,49684
apiary_sf_eco,timed_endpoints,49666
apiary_sf_eco,wire_length_um,415385
