name,figure,value
kfme,bench_pair_cycles,971
kfme,cell_area_um2,1.91464e+06
kfme,core_area_um2,3.75598e+06
kfme,die_area_um2,3.84598e+06
kfme,excepted_endpoints,292
kfme,exceptions,12
kfme,hold_slack_ns,-0.173406
kfme,max_delays_ns,27.407
kfme,period_ns,7.407
kfme,power_mw,150.632
kfme,setup_slack_ns,-1.28207
kfme,synth_cells,179260
kfme,timed_endpoints,63392
kfme,wire_length_um,6.20884e+06
