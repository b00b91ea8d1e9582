name,figure,value
flamenco_trd,bench_cycles,5419
flamenco_trd,bench_decode_rate,1
flamenco_trd,bench_discontinuity_latency_cycles,13
flamenco_trd,cell_area_um2,668509
flamenco_trd,core_area_um2,4.31261e+06
flamenco_trd,die_area_um2,4.43667e+06
flamenco_trd,excepted_endpoints,827
flamenco_trd,exceptions,20
flamenco_trd,hold_slack_ns,0.140559
flamenco_trd,max_delays_ns,71.656
flamenco_trd,period_ns,13.333
flamenco_trd,power_mw,102.042
flamenco_trd,setup_slack_ns,0.265599
flamenco_trd,synth_cells,49756
flamenco_trd,timed_endpoints,35129
flamenco_trd,wire_length_um,4.08056e+06
