name,figure,value
mau_tile,bench_latency_cycles,41
mau_tile,bench_throughput_gvps,1.0604
mau_tile,bench_workload_end_ns,22423.4
mau_tile,bench_workload_start_ns,3527.8
mau_tile,cell_area_um2,3508.44
mau_tile,core_area_um2,5542.73
mau_tile,die_area_um2,5904.78
mau_tile,excepted_endpoints,0
mau_tile,exceptions,4
mau_tile,hold_slack_ns,0.001944
mau_tile,period_ns,0.943
mau_tile,power_mw,21.5059
mau_tile,setup_slack_ns,0.014496
mau_tile,synth_cells,25546
mau_tile,timed_endpoints,12240
mau_tile,wire_length_um,188112
mau_tile_ir_eco,bench_latency_cycles,41
mau_tile_ir_eco,bench_throughput_gvps,1.0604
mau_tile_ir_eco,bench_workload_end_ns,22423.4
mau_tile_ir_eco,bench_workload_start_ns,3527.8
mau_tile_ir_eco,cell_area_um2,3508.81
mau_tile_ir_eco,core_area_um2,5542.73
mau_tile_ir_eco,die_area_um2,5904.78
mau_tile_ir_eco,excepted_endpoints,0
mau_tile_ir_eco,exceptions,4
mau_tile_ir_eco,hold_slack_ns,0.001733
mau_tile_ir_eco,period_ns,0.943
mau_tile_ir_eco,power_mw,21.561
mau_tile_ir_eco,setup_slack_ns,0.011983
mau_tile_ir_eco,synth_cells,25546
mau_tile_ir_eco,timed_endpoints,12240
mau_tile_ir_eco,wire_length_um,188396
mau_top,bench_latency_cycles,41
mau_top,bench_throughput_gvps,1.0604
mau_top,bench_workload_end_ns,22423.4
mau_top,bench_workload_start_ns,3527.8
mau_top,cell_area_um2,2526.16
mau_top,core_area_um2,69544.5
mau_top,die_area_um2,69781
mau_top,excepted_endpoints,337
mau_top,exceptions,20
mau_top,hold_slack_ns,0.002095
mau_top,max_delays_ns,10.943
mau_top,period_ns,0.943
mau_top,power_mw,191.468
mau_top,setup_slack_ns,0.014041
mau_top,synth_cells,8927
mau_top,timed_endpoints,27822
mau_top,wire_length_um,417428
mau_top_ir_eco,bench_latency_cycles,41
mau_top_ir_eco,bench_throughput_gvps,1.0604
mau_top_ir_eco,bench_workload_end_ns,22423.4
mau_top_ir_eco,bench_workload_start_ns,3527.8
mau_top_ir_eco,cell_area_um2,2526.16
mau_top_ir_eco,core_area_um2,69544.5
mau_top_ir_eco,die_area_um2,69781
mau_top_ir_eco,excepted_endpoints,337
mau_top_ir_eco,exceptions,20
mau_top_ir_eco,hold_slack_ns,0.001293
mau_top_ir_eco,max_delays_ns,10.943
mau_top_ir_eco,period_ns,0.943
mau_top_ir_eco,power_mw,191.939
mau_top_ir_eco,setup_slack_ns,0.01555
mau_top_ir_eco,synth_cells,8927
mau_top_ir_eco,timed_endpoints,27822
mau_top_ir_eco,wire_length_um,417428
