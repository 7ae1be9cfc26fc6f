name,figure,value
polonaise_agc,bench_agc_settle_us,55
polonaise_agc,bench_output_msps,200
polonaise_agc,bench_resync_latency_cycles,12
polonaise_agc,bench_workload_window_end_ns,700630
polonaise_agc,bench_workload_window_start_ns,670630
polonaise_agc,cell_area_um2,788908
polonaise_agc,core_area_um2,1.87327e+06
polonaise_agc,die_area_um2,1.93377e+06
polonaise_agc,excepted_endpoints,1274
polonaise_agc,exceptions,14
polonaise_agc,hold_slack_ns,0.047713
polonaise_agc,max_delays_ns,5
polonaise_agc,period_ns,7.5
polonaise_agc,power_mw,47.3676
polonaise_agc,setup_slack_ns,0.058919
polonaise_agc,synth_cells,52625
polonaise_agc,timed_endpoints,26454
polonaise_agc,wire_length_um,2.28501e+06
polonaise_agc_eco1,bench_agc_settle_us,55
polonaise_agc_eco1,bench_output_msps,200
polonaise_agc_eco1,bench_resync_latency_cycles,12
polonaise_agc_eco1,bench_workload_window_end_ns,700630
polonaise_agc_eco1,bench_workload_window_start_ns,670630
polonaise_agc_eco1,cell_area_um2,779842
polonaise_agc_eco1,core_area_um2,1.87327e+06
polonaise_agc_eco1,die_area_um2,1.93377e+06
polonaise_agc_eco1,excepted_endpoints,1274
polonaise_agc_eco1,exceptions,14
polonaise_agc_eco1,hold_slack_ns,0.052042
polonaise_agc_eco1,max_delays_ns,5
polonaise_agc_eco1,period_ns,7.5
polonaise_agc_eco1,power_mw,45.0002
polonaise_agc_eco1,setup_slack_ns,0.004779
polonaise_agc_eco1,synth_cells,85504
polonaise_agc_eco1,timed_endpoints,26159
polonaise_agc_eco1,wire_length_um,2.28889e+06
polonaise_agc_eco2,bench_agc_settle_us,55
polonaise_agc_eco2,bench_output_msps,200
polonaise_agc_eco2,bench_resync_latency_cycles,12
polonaise_agc_eco2,bench_workload_window_end_ns,700630
polonaise_agc_eco2,bench_workload_window_start_ns,670630
polonaise_agc_eco2,cell_area_um2,783819
polonaise_agc_eco2,core_area_um2,1.87327e+06
polonaise_agc_eco2,die_area_um2,1.93377e+06
polonaise_agc_eco2,excepted_endpoints,1274
polonaise_agc_eco2,exceptions,14
polonaise_agc_eco2,hold_slack_ns,0.05202
polonaise_agc_eco2,max_delays_ns,5
polonaise_agc_eco2,period_ns,7.5
polonaise_agc_eco2,power_mw,45.1887
polonaise_agc_eco2,setup_slack_ns,0.00507
polonaise_agc_eco2,synth_cells,52727
polonaise_agc_eco2,timed_endpoints,26229
polonaise_agc_eco2,wire_length_um,2.30767e+06
