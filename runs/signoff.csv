name,figure,value
genista_rpc,bench_lines_per_cycle,0.2707
genista_rpc,bench_owed_answers_peak,16
genista_rpc,bench_read_latency_cycles,6
genista_rpc,bench_refill_hold_cycles,241.7
genista_rpc,bench_refill_lines_per_cycle,0.1308
genista_rpc,bench_shd_accesses_per_cycle,1
genista_rpc,bench_spill_lines_per_cycle,0.14
genista_rpc,bench_trv_accesses_per_cycle,1
genista_rpc,bench_workload_window_end_ns,19458.5
genista_rpc,bench_workload_window_start_ns,15822.5
genista_rpc,cell_area_um2,10096.1
genista_rpc,core_area_um2,30823.8
genista_rpc,die_area_um2,112970
genista_rpc,excepted_endpoints,316
genista_rpc,exceptions,28
genista_rpc,hold_slack_ns,0.012638
genista_rpc,max_delays_ns,30.909
genista_rpc,period_ns,0.909
genista_rpc,power_mw,291.932
genista_rpc,setup_slack_ns,0.027696
genista_rpc,synth_cells,56415
genista_rpc,timed_endpoints,140057
genista_rpc,wire_length_um,1.08482e+06
rpc_bank,bench_lines_per_cycle,0.2707
rpc_bank,bench_owed_answers_peak,16
rpc_bank,bench_read_latency_cycles,6
rpc_bank,bench_refill_hold_cycles,241.7
rpc_bank,bench_refill_lines_per_cycle,0.1308
rpc_bank,bench_shd_accesses_per_cycle,1
rpc_bank,bench_spill_lines_per_cycle,0.14
rpc_bank,bench_trv_accesses_per_cycle,1
rpc_bank,bench_workload_window_end_ns,19458.5
rpc_bank,bench_workload_window_start_ns,15822.5
rpc_bank,cell_area_um2,6750.29
rpc_bank,core_area_um2,17840.7
rpc_bank,die_area_um2,18132.3
rpc_bank,excepted_endpoints,0
rpc_bank,exceptions,5
rpc_bank,hold_slack_ns,0.010012
rpc_bank,period_ns,0.909
rpc_bank,power_mw,52.5036
rpc_bank,setup_slack_ns,0.003993
rpc_bank,synth_cells,41494
rpc_bank,timed_endpoints,61693
rpc_bank,wire_length_um,576762
