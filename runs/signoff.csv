name,figure,value
stowage_eq,bench_rls_turnaround_cycles,26
stowage_eq,bench_rls_update_cycles,218
stowage_eq,bench_taps,24
stowage_eq,cell_area_um2,3.35917e+06
stowage_eq,core_area_um2,6.38977e+06
stowage_eq,die_area_um2,6.50205e+06
stowage_eq,excepted_endpoints,8
stowage_eq,exceptions,12
stowage_eq,hold_slack_ns,0.130577
stowage_eq,max_delays_ns,9.999
stowage_eq,period_ns,6.666
stowage_eq,power_mw,253.313
stowage_eq,rls_interval_over_pass,26
stowage_eq,setup_slack_ns,0.323385
stowage_eq,synth_cells,210476
stowage_eq,timed_endpoints,98151
stowage_eq,wire_length_um,1.07768e+07
