name,figure,value
kfme,bench_pair_cycles,970
kfme,cell_area_um2,1.91753e+06
kfme,core_area_um2,3.75598e+06
kfme,die_area_um2,3.84598e+06
kfme,excepted_endpoints,300
kfme,exceptions,12
kfme,hold_slack_ns,0.002631
kfme,max_delays_ns,27.407
kfme,period_ns,7.407
kfme,power_mw,150.74
kfme,setup_slack_ns,-0.917304
kfme,synth_cells,178670
kfme,timed_endpoints,62968
kfme,wire_length_um,6.26185e+06
