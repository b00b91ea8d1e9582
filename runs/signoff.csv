name,figure,value
flamenco_trd,cell_area_um2,598358
flamenco_trd,core_area_um2,4.20959e+06
flamenco_trd,die_area_um2,4.33286e+06
flamenco_trd,excepted_endpoints,730
flamenco_trd,exceptions,19
flamenco_trd,hold_slack_ns,0.12114
flamenco_trd,max_delays_ns,48.323
flamenco_trd,period_ns,13.333
flamenco_trd,setup_slack_ns,-0.295383
flamenco_trd,synth_cells,42535
flamenco_trd,timed_endpoints,32519
flamenco_trd,wire_length_um,3.63597e+06
