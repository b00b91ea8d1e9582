name,figure,value
flamenco_trd,bench_cycles,5418
flamenco_trd,bench_decode_rate,1
flamenco_trd,bench_discontinuity_latency_cycles,13
flamenco_trd,cell_area_um2,697550
flamenco_trd,core_area_um2,4.36934e+06
flamenco_trd,die_area_um2,4.49384e+06
flamenco_trd,excepted_endpoints,825
flamenco_trd,exceptions,20
flamenco_trd,hold_slack_ns,0.131836
flamenco_trd,max_delays_ns,48.323
flamenco_trd,period_ns,13.333
flamenco_trd,power_mw,103.487
flamenco_trd,setup_slack_ns,0.002135
flamenco_trd,synth_cells,50454
flamenco_trd,timed_endpoints,35118
flamenco_trd,wire_length_um,4.17578e+06
