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
