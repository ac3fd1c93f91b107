name,figure,value
stowage_eq,bench_rls_turnaround_cycles,26
stowage_eq,bench_rls_update_cycles,74
stowage_eq,bench_taps,12
stowage_eq,cell_area_um2,2.19993e+06
stowage_eq,core_area_um2,4.14975e+06
stowage_eq,die_area_um2,4.24033e+06
stowage_eq,excepted_endpoints,8
stowage_eq,exceptions,12
stowage_eq,hold_slack_ns,0.106396
stowage_eq,max_delays_ns,9.999
stowage_eq,period_ns,6.666
stowage_eq,power_mw,116.753
stowage_eq,rls_interval_over_pass,26
stowage_eq,setup_slack_ns,0.201088
stowage_eq,synth_cells,131145
stowage_eq,timed_endpoints,65761
stowage_eq,wire_length_um,7.28597e+06
