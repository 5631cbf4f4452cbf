name,figure,value
rxe,bench_bytes_per_cycle,4
rxe,bench_feedthrough_latency_cycles,2
rxe,bench_report_latency_cycles,9
rxe,cell_area_um2,7896.25
rxe,core_area_um2,53897
rxe,die_area_um2,56043.2
rxe,excepted_endpoints,792
rxe,exceptions,14
rxe,hold_slack_ns,0.011292
rxe,max_delays_ns,1
rxe,period_ns,1
rxe,power_mw,101.113
rxe,setup_slack_ns,0.059832
rxe,synth_cells,43947
rxe,timed_endpoints,44710
rxe,wire_length_um,1.17448e+06
rxe512,bench_bytes_per_cycle,4
rxe512,bench_feedthrough_latency_cycles,2
rxe512,bench_report_latency_cycles,9
rxe512,cell_area_um2,9979.67
rxe512,core_area_um2,67417.9
rxe512,die_area_um2,69816
rxe512,excepted_endpoints,792
rxe512,exceptions,14
rxe512,hold_slack_ns,0.010135
rxe512,max_delays_ns,1
rxe512,period_ns,1
rxe512,power_mw,128.283
rxe512,setup_slack_ns,0.003156
rxe512,synth_cells,55965
rxe512,timed_endpoints,55624
rxe512,wire_length_um,1.56371e+06
rxe512_metal,bench_bytes_per_cycle,4
rxe512_metal,bench_feedthrough_latency_cycles,2
rxe512_metal,bench_report_latency_cycles,9
rxe512_metal,cell_area_um2,9979.67
rxe512_metal,core_area_um2,67417.9
rxe512_metal,die_area_um2,69816
rxe512_metal,excepted_endpoints,1000
rxe512_metal,exceptions,15
rxe512_metal,hold_slack_ns,0.010135
rxe512_metal,max_delays_ns,1
rxe512_metal,period_ns,1
rxe512_metal,power_mw,128.285
rxe512_metal,setup_slack_ns,0.003118
rxe512_metal,synth_cells,56681
rxe512_metal,timed_endpoints,55623
rxe512_metal,wire_length_um,1.56407e+06
rxe_metal,bench_bytes_per_cycle,4
rxe_metal,bench_feedthrough_latency_cycles,2
rxe_metal,bench_report_latency_cycles,9
rxe_metal,cell_area_um2,7896.25
rxe_metal,core_area_um2,53897
rxe_metal,die_area_um2,56043.2
rxe_metal,excepted_endpoints,1000
rxe_metal,exceptions,15
rxe_metal,hold_slack_ns,0.011292
rxe_metal,max_delays_ns,1
rxe_metal,period_ns,1
rxe_metal,power_mw,101.114
rxe_metal,setup_slack_ns,0.049045
rxe_metal,synth_cells,44328
rxe_metal,timed_endpoints,44709
rxe_metal,wire_length_um,1.1748e+06
