name,figure,value
stowage_eq,bench_rls_turnaround_cycles,26
stowage_eq,bench_rls_update_cycles,74
stowage_eq,bench_taps,12
stowage_eq,cell_area_um2,2.15822e+06
stowage_eq,core_area_um2,4.39811e+06
stowage_eq,die_area_um2,4.49134e+06
stowage_eq,excepted_endpoints,8
stowage_eq,exceptions,12
stowage_eq,hold_slack_ns,0.106254
stowage_eq,max_delays_ns,9.999
stowage_eq,period_ns,6.666
stowage_eq,power_mw,113.791
stowage_eq,rls_interval_over_pass,26
stowage_eq,setup_slack_ns,0.269962
stowage_eq,synth_cells,128651
stowage_eq,timed_endpoints,65393
stowage_eq,wire_length_um,6.90022e+06
