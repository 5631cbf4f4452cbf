name,figure,value
rxe,bench_bytes_per_cycle,4
rxe,bench_feedthrough_latency_cycles,2
rxe,bench_report_latency_cycles,9
rxe,cell_area_um2,7722.59
rxe,core_area_um2,53897
rxe,die_area_um2,56043.2
rxe,excepted_endpoints,784
rxe,exceptions,14
rxe,hold_slack_ns,0.012108
rxe,max_delays_ns,1
rxe,period_ns,1
rxe,power_mw,100.915
rxe,setup_slack_ns,0.074711
rxe,synth_cells,43748
rxe,timed_endpoints,44446
rxe,wire_length_um,1.19071e+06
rxe512,bench_bytes_per_cycle,4
rxe512,bench_feedthrough_latency_cycles,2
rxe512,bench_report_latency_cycles,9
rxe512,cell_area_um2,9901.72
rxe512,core_area_um2,67417.9
rxe512,die_area_um2,69816
rxe512,excepted_endpoints,784
rxe512,exceptions,14
rxe512,hold_slack_ns,0.012239
rxe512,max_delays_ns,1
rxe512,period_ns,1
rxe512,power_mw,127.577
rxe512,setup_slack_ns,0.072565
rxe512,synth_cells,55909
rxe512,timed_endpoints,55272
rxe512,wire_length_um,1.51674e+06
rxe512_eco,bench_bytes_per_cycle,4
rxe512_eco,bench_feedthrough_latency_cycles,2
rxe512_eco,bench_report_latency_cycles,9
rxe512_eco,cell_area_um2,9926.31
rxe512_eco,core_area_um2,67417.9
rxe512_eco,die_area_um2,69816
rxe512_eco,excepted_endpoints,792
rxe512_eco,exceptions,14
rxe512_eco,hold_slack_ns,0.012239
rxe512_eco,max_delays_ns,1
rxe512_eco,period_ns,1
rxe512_eco,power_mw,127.706
rxe512_eco,setup_slack_ns,0.013985
rxe512_eco,synth_cells,55947
rxe512_eco,timed_endpoints,55296
rxe512_eco,wire_length_um,1.54929e+06
rxe_eco,bench_bytes_per_cycle,4
rxe_eco,bench_feedthrough_latency_cycles,2
rxe_eco,bench_report_latency_cycles,9
rxe_eco,cell_area_um2,7741.05
rxe_eco,core_area_um2,53897
rxe_eco,die_area_um2,56043.2
rxe_eco,excepted_endpoints,792
rxe_eco,exceptions,14
rxe_eco,hold_slack_ns,0.01224
rxe_eco,max_delays_ns,1
rxe_eco,period_ns,1
rxe_eco,power_mw,101.019
rxe_eco,setup_slack_ns,0.00767
rxe_eco,synth_cells,43845
rxe_eco,timed_endpoints,44470
rxe_eco,wire_length_um,1.21668e+06
