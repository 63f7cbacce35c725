name,figure,value
apiary_sf,bench_cycles,6733
apiary_sf,bench_latency_cycles,5
apiary_sf,bench_screen_rate_pct,100
apiary_sf,cell_area_um2,8896.38
apiary_sf,core_area_um2,27831.4
apiary_sf,die_area_um2,28456.8
apiary_sf,excepted_endpoints,4
apiary_sf,exceptions,6
apiary_sf,hold_slack_ns,-0.061001
apiary_sf,max_delays_ns,1.111
apiary_sf,period_ns,1.111
apiary_sf,power_mw,53.7961
apiary_sf,setup_slack_ns,-0.066547
apiary_sf,synth_cells,49965
apiary_sf,timed_endpoints,39333
apiary_sf,wire_length_um,432054
