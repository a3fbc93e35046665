name,figure,value
raintree,bench_full_load_end_ns,1.3019e+07
raintree,bench_full_load_start_ns,1.1329e+07
raintree,bench_latestart_symbols,26
raintree,bench_rejoin_cut_symbols,55
raintree,bench_rejoin_reset_symbols,83
raintree,bench_shortlimit_symbols,36
raintree,bench_symbol_bits,2550
raintree,bench_symbol_cycles,21760
raintree,cell_area_um2,1.58953e+06
raintree,core_area_um2,4.87314e+06
raintree,die_area_um2,8.9626e+06
raintree,excepted_endpoints,2084
raintree,exceptions,30
raintree,hold_slack_ns,0.028566
raintree,max_delays_ns,594.708
raintree,multicycles,89
raintree,period_ns,9.708
raintree,power_mw,66.3278
raintree,setup_slack_ns,0.107682
raintree,synth_cells,129158
raintree,timed_endpoints,111138
raintree,wire_length_um,5.01908e+06
