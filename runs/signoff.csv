name,figure,value
flamenco_trd,bench_cycles,5419
flamenco_trd,bench_decode_rate,1
flamenco_trd,bench_discontinuity_latency_cycles,13
flamenco_trd,cell_area_um2,677736
flamenco_trd,core_area_um2,4.33033e+06
flamenco_trd,die_area_um2,4.45451e+06
flamenco_trd,excepted_endpoints,827
flamenco_trd,exceptions,20
flamenco_trd,hold_slack_ns,0.149319
flamenco_trd,max_delays_ns,71.656
flamenco_trd,period_ns,13.333
flamenco_trd,power_mw,102.614
flamenco_trd,setup_slack_ns,0.14278
flamenco_trd,synth_cells,50609
flamenco_trd,timed_endpoints,35129
flamenco_trd,wire_length_um,4.18081e+06
