name,figure,value
stowage_eq,bench_rls_turnaround_cycles,26
stowage_eq,bench_rls_update_cycles,74
stowage_eq,bench_taps,12
stowage_eq,cell_area_um2,2.20952e+06
stowage_eq,core_area_um2,4.14975e+06
stowage_eq,die_area_um2,4.24033e+06
stowage_eq,excepted_endpoints,8
stowage_eq,exceptions,12
stowage_eq,hold_slack_ns,0.094233
stowage_eq,max_delays_ns,9.999
stowage_eq,period_ns,6.666
stowage_eq,power_mw,116.026
stowage_eq,rls_interval_over_pass,26
stowage_eq,setup_slack_ns,0.277776
stowage_eq,synth_cells,132119
stowage_eq,timed_endpoints,66686
stowage_eq,wire_length_um,6.98289e+06
