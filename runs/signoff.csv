name,figure,value
mau_tile,bench_latency_cycles,41
mau_tile,bench_throughput_gvps,1.0604
mau_tile,bench_workload_end_ns,22423.4
mau_tile,bench_workload_start_ns,3527.8
mau_tile,cell_area_um2,3480.9
mau_tile,core_area_um2,5542.73
mau_tile,die_area_um2,5904.78
mau_tile,excepted_endpoints,0
mau_tile,exceptions,4
mau_tile,hold_slack_ns,0.00291
mau_tile,period_ns,0.943
mau_tile,power_mw,17.666
mau_tile,setup_slack_ns,-0.001264
mau_tile,synth_cells,25546
mau_tile,timed_endpoints,12240
mau_tile,wire_length_um,180905
