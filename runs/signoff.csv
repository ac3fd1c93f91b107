name,figure,value
stowage_eq,bench_rls_turnaround_cycles,26
stowage_eq,bench_rls_update_cycles,74
stowage_eq,bench_taps,12
stowage_eq,cell_area_um2,2.48477e+06
stowage_eq,core_area_um2,5.12471e+06
stowage_eq,die_area_um2,5.22531e+06
stowage_eq,excepted_endpoints,8
stowage_eq,exceptions,12
stowage_eq,hold_slack_ns,0.101783
stowage_eq,max_delays_ns,9
stowage_eq,period_ns,6
stowage_eq,power_mw,140.121
stowage_eq,rls_interval_over_pass,26
stowage_eq,setup_slack_ns,0.109901
stowage_eq,synth_cells,157845
stowage_eq,timed_endpoints,71558
stowage_eq,wire_length_um,8.13979e+06
