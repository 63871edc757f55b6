name,figure,value
fluorite,bench_fir_cycles_per_sample,32
fluorite,bench_idle_end_ns,46602
fluorite,bench_idle_start_ns,26602.8
fluorite,bench_partial_end_ns,163566
fluorite,bench_partial_start_ns,35863.9
fluorite,bench_steady_end_ns,547005
fluorite,bench_steady_start_ns,168928
fluorite,cell_area_um2,1.47894e+06
fluorite,core_area_um2,5.00757e+06
fluorite,die_area_um2,5.08504e+06
fluorite,excepted_endpoints,202
fluorite,exceptions,26
fluorite,hold_slack_ns,0.090397
fluorite,max_delays_ns,7.692
fluorite,period_ns,7.692
fluorite,power_mw,86.6944
fluorite,setup_slack_ns,0.30881
fluorite,synth_cells,75403
fluorite,timed_endpoints,67043
fluorite,wire_length_um,5.0901e+06
fluorite-eco1,bench_fir_cycles_per_sample,32
fluorite-eco1,bench_idle_end_ns,46602
fluorite-eco1,bench_idle_start_ns,26602.8
fluorite-eco1,bench_partial_end_ns,163736
fluorite-eco1,bench_partial_start_ns,35856.3
fluorite-eco1,bench_steady_end_ns,547113
fluorite-eco1,bench_steady_start_ns,169036
fluorite-eco1,cell_area_um2,1.42845e+06
fluorite-eco1,core_area_um2,5.00757e+06
fluorite-eco1,die_area_um2,5.08504e+06
fluorite-eco1,excepted_endpoints,200
fluorite-eco1,exceptions,26
fluorite-eco1,hold_slack_ns,0.04249
fluorite-eco1,max_delays_ns,7.692
fluorite-eco1,period_ns,7.692
fluorite-eco1,power_mw,85.462
fluorite-eco1,setup_slack_ns,0.441495
fluorite-eco1,synth_cells,75111
fluorite-eco1,timed_endpoints,67234
fluorite-eco1,wire_length_um,5.0126e+06
fluorite-eco2,bench_fir_cycles_per_sample,32
fluorite-eco2,bench_idle_end_ns,46602
fluorite-eco2,bench_idle_start_ns,26602.8
fluorite-eco2,bench_partial_end_ns,163736
fluorite-eco2,bench_partial_start_ns,35856.3
fluorite-eco2,bench_steady_end_ns,547113
fluorite-eco2,bench_steady_start_ns,169036
fluorite-eco2,cell_area_um2,1.45896e+06
fluorite-eco2,core_area_um2,5.00757e+06
fluorite-eco2,die_area_um2,5.08504e+06
fluorite-eco2,excepted_endpoints,200
fluorite-eco2,exceptions,26
fluorite-eco2,hold_slack_ns,0.07658
fluorite-eco2,max_delays_ns,7.692
fluorite-eco2,period_ns,7.692
fluorite-eco2,power_mw,86.8778
fluorite-eco2,setup_slack_ns,0.294251
fluorite-eco2,synth_cells,74554
fluorite-eco2,timed_endpoints,67258
fluorite-eco2,wire_length_um,5.03765e+06
