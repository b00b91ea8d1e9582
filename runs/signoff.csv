name,figure,value
flamenco_trd,bench_cycles,5418
flamenco_trd,bench_decode_rate,1
flamenco_trd,bench_discontinuity_latency_cycles,13
flamenco_trd,cell_area_um2,612900
flamenco_trd,core_area_um2,4.20959e+06
flamenco_trd,die_area_um2,4.33286e+06
flamenco_trd,excepted_endpoints,818
flamenco_trd,exceptions,19
flamenco_trd,hold_slack_ns,0.124096
flamenco_trd,max_delays_ns,48.323
flamenco_trd,period_ns,13.333
flamenco_trd,power_mw,94.6958
flamenco_trd,setup_slack_ns,0.037964
flamenco_trd,synth_cells,46025
flamenco_trd,timed_endpoints,33059
flamenco_trd,wire_length_um,3.64244e+06
