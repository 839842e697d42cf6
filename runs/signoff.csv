name,figure,value
kfme,bench_pair_cycles,971
kfme,cell_area_um2,1.85966e+06
kfme,core_area_um2,3.75598e+06
kfme,die_area_um2,3.84598e+06
kfme,excepted_endpoints,360
kfme,exceptions,12
kfme,hold_slack_ns,0.003008
kfme,max_delays_ns,27.407
kfme,period_ns,7.407
kfme,power_mw,151.101
kfme,setup_slack_ns,0.261456
kfme,synth_cells,181094
kfme,timed_endpoints,64794
kfme,wire_length_um,6.07937e+06
kfme_decision_eco,bench_pair_cycles,971
kfme_decision_eco,cell_area_um2,1.87489e+06
kfme_decision_eco,core_area_um2,3.75598e+06
kfme_decision_eco,die_area_um2,3.84598e+06
kfme_decision_eco,eco_changed_cells,1047
kfme_decision_eco,excepted_endpoints,472
kfme_decision_eco,exceptions,12
kfme_decision_eco,hold_slack_ns,0.00985
kfme_decision_eco,max_delays_ns,27.407
kfme_decision_eco,period_ns,7.407
kfme_decision_eco,power_mw,156.982
kfme_decision_eco,setup_slack_ns,0.02132
kfme_decision_eco,synth_cells,181936
kfme_decision_eco,timed_endpoints,65402
kfme_decision_eco,wire_length_um,6.22008e+06
kfme_eco,bench_pair_cycles,971
kfme_eco,cell_area_um2,1.86043e+06
kfme_eco,core_area_um2,3.75598e+06
kfme_eco,die_area_um2,3.84598e+06
kfme_eco,eco_changed_cells,118
kfme_eco,excepted_endpoints,360
kfme_eco,exceptions,12
kfme_eco,hold_slack_ns,0.05073
kfme_eco,max_delays_ns,27.407
kfme_eco,period_ns,7.407
kfme_eco,power_mw,155.73
kfme_eco,setup_slack_ns,0.023802
kfme_eco,synth_cells,181094
kfme_eco,timed_endpoints,64794
kfme_eco,wire_length_um,6.08112e+06
