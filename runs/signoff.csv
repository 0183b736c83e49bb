name,figure,value
ptb,bench_buffer_read_rate,1
ptb,bench_buffer_write_rate,1
ptb,bench_cycles,3982
ptb,bench_fabric_read_data_latency_cycles,5
ptb,bench_header_latency_cycles,7
ptb,bench_header_rate_to_fabric,1.0463
ptb,bench_header_rate_to_host,1.04
ptb,bench_host_read_data_latency_cycles,4
ptb,bench_read_data_latency_cycles,5
ptb,cell_area_um2,24516.8
ptb,core_area_um2,48345
ptb,die_area_um2,50291.5
ptb,excepted_endpoints,1458
ptb,exceptions,10
ptb,hold_slack_ns,-0.125198
ptb,max_delays_ns,0.943
ptb,period_ns,0.943
ptb,power_mw,190.038
ptb,setup_slack_ns,-1.02779
ptb,synth_cells,164129
ptb,timed_endpoints,97424
ptb,wire_length_um,2.5819e+06
