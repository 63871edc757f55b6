name,figure,value
fluorite,bench_fir_cycles_per_sample,32
fluorite,bench_idle_end_ns,46602
fluorite,bench_idle_start_ns,26602.8
fluorite,bench_partial_end_ns,163736
fluorite,bench_partial_start_ns,35856.3
fluorite,bench_steady_end_ns,547113
fluorite,bench_steady_start_ns,169036
fluorite,cell_area_um2,1.42736e+06
fluorite,core_area_um2,5.00757e+06
fluorite,die_area_um2,5.08504e+06
fluorite,excepted_endpoints,200
fluorite,exceptions,26
fluorite,hold_slack_ns,0.041017
fluorite,max_delays_ns,7.692
fluorite,period_ns,7.692
fluorite,power_mw,85.3814
fluorite,setup_slack_ns,0.441519
fluorite,synth_cells,74609
fluorite,timed_endpoints,67234
fluorite,wire_length_um,4.96523e+06
