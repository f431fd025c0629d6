name,figure,value
impu,bench_cycles,4509
impu,bench_latency_cycles,13
impu,bench_payload_bits_per_cycle,512
impu,bench_rate_pct,100
impu,cell_area_um2,18991.7
impu,core_area_um2,69007.7
impu,die_area_um2,69007.7
impu,excepted_endpoints,8
impu,exceptions,6
impu,hold_slack_ns,0.00566
impu,max_delays_ns,0.952
impu,period_ns,0.952
impu,power_mw,147.941
impu,setup_slack_ns,0.008984
impu,synth_cells,83595
impu,timed_endpoints,124542
impu,wire_length_um,1.36664e+06
impu-eco1,bench_cycles,4509
impu-eco1,bench_latency_cycles,13
impu-eco1,bench_payload_bits_per_cycle,512
impu-eco1,bench_rate_pct,100
impu-eco1,cell_area_um2,18993.1
impu-eco1,core_area_um2,69007.7
impu-eco1,die_area_um2,69007.7
impu-eco1,excepted_endpoints,8
impu-eco1,exceptions,6
impu-eco1,hold_slack_ns,0.005659
impu-eco1,max_delays_ns,0.952
impu-eco1,period_ns,0.952
impu-eco1,power_mw,147.951
impu-eco1,setup_slack_ns,0.005957
impu-eco1,synth_cells,83614
impu-eco1,timed_endpoints,124544
impu-eco1,wire_length_um,1.36709e+06
impu-eco2,bench_cycles,4509
impu-eco2,bench_latency_cycles,13
impu-eco2,bench_payload_bits_per_cycle,512
impu-eco2,bench_rate_pct,100
impu-eco2,cell_area_um2,19374.8
impu-eco2,core_area_um2,69007.7
impu-eco2,die_area_um2,69007.7
impu-eco2,excepted_endpoints,8
impu-eco2,exceptions,6
impu-eco2,hold_slack_ns,0.007673
impu-eco2,max_delays_ns,0.952
impu-eco2,period_ns,0.952
impu-eco2,power_mw,148.03
impu-eco2,setup_slack_ns,0.037686
impu-eco2,synth_cells,83280
impu-eco2,timed_endpoints,123892
impu-eco2,wire_length_um,1.41701e+06
impu32,bench_cycles,5251
impu32,bench_latency_cycles,10
impu32,bench_payload_bits_per_cycle,512
impu32,bench_rate_pct,100
impu32,bench_request_rate_pct,100
impu32,cell_area_um2,21359.5
impu32,core_area_um2,72734.4
impu32,die_area_um2,72734.4
impu32,excepted_endpoints,8
impu32,exceptions,6
impu32,hold_slack_ns,0.009439
impu32,max_delays_ns,0.952
impu32,period_ns,0.952
impu32,power_mw,149.796
impu32,setup_slack_ns,0.025143
impu32,synth_cells,97474
impu32,timed_endpoints,133918
impu32,wire_length_um,1.58695e+06
impu32-eco1,bench_cycles,5251
impu32-eco1,bench_latency_cycles,10
impu32-eco1,bench_payload_bits_per_cycle,512
impu32-eco1,bench_rate_pct,100
impu32-eco1,bench_request_rate_pct,100
impu32-eco1,cell_area_um2,21347.4
impu32-eco1,core_area_um2,72734.4
impu32-eco1,die_area_um2,72734.4
impu32-eco1,excepted_endpoints,8
impu32-eco1,exceptions,6
impu32-eco1,hold_slack_ns,0.010899
impu32-eco1,max_delays_ns,0.952
impu32-eco1,period_ns,0.952
impu32-eco1,power_mw,149.212
impu32-eco1,setup_slack_ns,0.012798
impu32-eco1,synth_cells,97656
impu32-eco1,timed_endpoints,133266
impu32-eco1,wire_length_um,1.54618e+06
impu32-spare,bench_cycles,5251
impu32-spare,bench_latency_cycles,10
impu32-spare,bench_payload_bits_per_cycle,512
impu32-spare,bench_rate_pct,100
impu32-spare,bench_request_rate_pct,100
impu32-spare,cell_area_um2,21628
impu32-spare,core_area_um2,72734.4
impu32-spare,die_area_um2,72734.4
impu32-spare,excepted_endpoints,8
impu32-spare,exceptions,6
impu32-spare,hold_slack_ns,0.012068
impu32-spare,max_delays_ns,0.952
impu32-spare,period_ns,0.952
impu32-spare,power_mw,149.666
impu32-spare,setup_slack_ns,0.020502
impu32-spare,synth_cells,97474
impu32-spare,timed_endpoints,133918
impu32-spare,wire_length_um,1.62655e+06
