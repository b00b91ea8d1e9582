name,figure,value
flamenco_trd,bench_cycles,5418
flamenco_trd,bench_decode_rate,1
flamenco_trd,bench_discontinuity_latency_cycles,13
flamenco_trd,cell_area_um2,652545
flamenco_trd,core_area_um2,4.26174e+06
flamenco_trd,die_area_um2,4.38549e+06
flamenco_trd,excepted_endpoints,825
flamenco_trd,exceptions,20
flamenco_trd,hold_slack_ns,0.135868
flamenco_trd,max_delays_ns,48.323
flamenco_trd,period_ns,13.333
flamenco_trd,power_mw,97.6845
flamenco_trd,setup_slack_ns,0.080105
flamenco_trd,synth_cells,47367
flamenco_trd,timed_endpoints,33059
flamenco_trd,wire_length_um,3.93891e+06
