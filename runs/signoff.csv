name,figure,value
dac,bench_cycles,175919
dac,bench_hit_checks_per_kcycle,2000
dac,bench_hit_latency_cycles,6
dac,cell_area_um2,5909.61
dac,core_area_um2,32793.6
dac,die_area_um2,32908.7
dac,excepted_endpoints,4261
dac,exceptions,18
dac,hold_slack_ns,0.004068
dac,max_delays_ns,20.176
dac,period_ns,1.176
dac,power_mw,80.6193
dac,setup_slack_ns,0.078788
dac,synth_cells,30257
dac,timed_endpoints,37158
dac,wire_length_um,325351
