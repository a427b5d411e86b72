name,figure,value
pie,bench_bank_rate,0.5
pie,bench_record_latency_cycles,10
pie,bench_throughput_gdps,2.6565
pie,bench_traffic_end_ns,7248.6
pie,bench_traffic_start_ns,862.7
pie,cell_area_um2,24071.8
pie,core_area_um2,66869.7
pie,die_area_um2,69141.9
pie,excepted_endpoints,1476
pie,exceptions,10
pie,hold_slack_ns,0.00398
pie,max_delays_ns,2.393
pie,period_ns,0.888
pie,power_mw,196.479
pie,setup_slack_ns,0.01534
pie,synth_cells,125062
pie,timed_endpoints,139190
pie,wire_length_um,1.45419e+06
