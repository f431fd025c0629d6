name,figure,value
impu,bench_cycles,6150
impu,bench_latency_cycles,13
impu,bench_payload_bits_per_cycle,128
impu,bench_rate_pct,100
impu,cell_area_um2,19151
impu,core_area_um2,69007.7
impu,die_area_um2,69007.7
impu,excepted_endpoints,8
impu,exceptions,6
impu,hold_slack_ns,0.001951
impu,max_delays_ns,0.952
impu,period_ns,0.952
impu,power_mw,139.003
impu,setup_slack_ns,0.030727
impu,synth_cells,83435
impu,timed_endpoints,124542
impu,wire_length_um,1.39245e+06
