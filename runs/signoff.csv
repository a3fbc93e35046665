name,figure,value
raintree,bench_full_load_end_ns,1.30157e+07
raintree,bench_full_load_start_ns,1.13257e+07
raintree,bench_latestart_symbols,25
raintree,bench_ownecho_symbols,70
raintree,bench_rejoin_cut_symbols,61
raintree,bench_rejoin_reset_symbols,62
raintree,bench_shortlimit_symbols,35
raintree,bench_symbol_bits,2550
raintree,bench_symbol_cycles,21760
raintree,bench_trainstep_symbols,50
raintree,cell_area_um2,1.61324e+06
raintree,core_area_um2,4.87314e+06
raintree,die_area_um2,8.9626e+06
raintree,excepted_endpoints,2058
raintree,exceptions,30
raintree,hold_slack_ns,0.028512
raintree,max_delays_ns,594.708
raintree,multicycles,89
raintree,period_ns,9.708
raintree,power_mw,67.1645
raintree,setup_slack_ns,0.068225
raintree,synth_cells,131763
raintree,timed_endpoints,112198
raintree,wire_length_um,5.08517e+06
