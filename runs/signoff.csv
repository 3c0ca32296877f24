name,figure,value
enfield_dls,bench_decision_cycles,2294
enfield_dls,cell_area_um2,7252.44
enfield_dls,core_area_um2,21751.5
enfield_dls,die_area_um2,22143.4
enfield_dls,excepted_endpoints,3900
enfield_dls,exceptions,10
enfield_dls,hold_slack_ns,0.011455
enfield_dls,max_delays_ns,11.0173
enfield_dls,period_ns,1.01725
enfield_dls,power_mw,36.1112
enfield_dls,setup_slack_ns,0.07452
enfield_dls,synth_cells,39694
enfield_dls,timed_endpoints,42052
enfield_dls,wire_length_um,259726
enfield_dls_column,bench_decision_cycles,2294
enfield_dls_column,cell_area_um2,7325.4
enfield_dls_column,core_area_um2,17118.7
enfield_dls_column,die_area_um2,17496
enfield_dls_column,excepted_endpoints,3920
enfield_dls_column,exceptions,10
enfield_dls_column,hold_slack_ns,0.011431
enfield_dls_column,max_delays_ns,11.0173
enfield_dls_column,period_ns,1.01725
enfield_dls_column,power_mw,15.8011
enfield_dls_column,setup_slack_ns,0.057077
enfield_dls_column,synth_cells,38920
enfield_dls_column,timed_endpoints,42224
enfield_dls_column,wire_length_um,280722
enfield_dls_compact,bench_decision_cycles,2294
enfield_dls_compact,cell_area_um2,7384.29
enfield_dls_compact,core_area_um2,17147.8
enfield_dls_compact,die_area_um2,17496
enfield_dls_compact,excepted_endpoints,3916
enfield_dls_compact,exceptions,10
enfield_dls_compact,hold_slack_ns,0.009861
enfield_dls_compact,max_delays_ns,11.0173
enfield_dls_compact,period_ns,1.01725
enfield_dls_compact,power_mw,36.3339
enfield_dls_compact,setup_slack_ns,0.070722
enfield_dls_compact,synth_cells,39948
enfield_dls_compact,timed_endpoints,42468
enfield_dls_compact,wire_length_um,273879
enfield_dls_compact_eco,bench_decision_cycles,2294
enfield_dls_compact_eco,cell_area_um2,7384.29
enfield_dls_compact_eco,core_area_um2,17147.8
enfield_dls_compact_eco,die_area_um2,17496
enfield_dls_compact_eco,excepted_endpoints,3918
enfield_dls_compact_eco,exceptions,10
enfield_dls_compact_eco,hold_slack_ns,0.009838
enfield_dls_compact_eco,max_delays_ns,11.0173
enfield_dls_compact_eco,period_ns,1.01725
enfield_dls_compact_eco,power_mw,36.2756
enfield_dls_compact_eco,setup_slack_ns,0.070733
enfield_dls_compact_eco,synth_cells,39867
enfield_dls_compact_eco,timed_endpoints,42470
enfield_dls_compact_eco,wire_length_um,274050
enfield_dls_eco,bench_decision_cycles,2294
enfield_dls_eco,cell_area_um2,7316.55
enfield_dls_eco,core_area_um2,21751.5
enfield_dls_eco,die_area_um2,22143.4
enfield_dls_eco,excepted_endpoints,3916
enfield_dls_eco,exceptions,10
enfield_dls_eco,hold_slack_ns,0.011085
enfield_dls_eco,max_delays_ns,11.0173
enfield_dls_eco,period_ns,1.01725
enfield_dls_eco,power_mw,36.2826
enfield_dls_eco,setup_slack_ns,0.045045
enfield_dls_eco,synth_cells,39948
enfield_dls_eco,timed_endpoints,42170
enfield_dls_eco,wire_length_um,271195
enfield_dls_fast,bench_decision_cycles,2294
enfield_dls_fast,cell_area_um2,7246.32
enfield_dls_fast,core_area_um2,21751.5
enfield_dls_fast,die_area_um2,22143.4
enfield_dls_fast,excepted_endpoints,3916
enfield_dls_fast,exceptions,10
enfield_dls_fast,hold_slack_ns,0.01234
enfield_dls_fast,max_delays_ns,10.9042
enfield_dls_fast,period_ns,0.90422
enfield_dls_fast,power_mw,40.7087
enfield_dls_fast,setup_slack_ns,0.043595
enfield_dls_fast,synth_cells,40198
enfield_dls_fast,timed_endpoints,42288
enfield_dls_fast,wire_length_um,262459
enfield_dls_low_power,bench_decision_cycles,2294
enfield_dls_low_power,cell_area_um2,7333.03
enfield_dls_low_power,core_area_um2,17147.8
enfield_dls_low_power,die_area_um2,17496
enfield_dls_low_power,excepted_endpoints,3920
enfield_dls_low_power,exceptions,10
enfield_dls_low_power,hold_slack_ns,0.012817
enfield_dls_low_power,max_delays_ns,11.0173
enfield_dls_low_power,period_ns,1.01725
enfield_dls_low_power,power_mw,16.0831
enfield_dls_low_power,setup_slack_ns,0.071379
enfield_dls_low_power,synth_cells,38920
enfield_dls_low_power,timed_endpoints,42224
enfield_dls_low_power,wire_length_um,263217
enfield_dls_low_power_fast,bench_decision_cycles,2294
enfield_dls_low_power_fast,cell_area_um2,7276.79
enfield_dls_low_power_fast,core_area_um2,17147.8
enfield_dls_low_power_fast,die_area_um2,17496
enfield_dls_low_power_fast,excepted_endpoints,3920
enfield_dls_low_power_fast,exceptions,10
enfield_dls_low_power_fast,hold_slack_ns,0.008127
enfield_dls_low_power_fast,max_delays_ns,10.9042
enfield_dls_low_power_fast,period_ns,0.90422
enfield_dls_low_power_fast,power_mw,17.7295
enfield_dls_low_power_fast,setup_slack_ns,0.043576
enfield_dls_low_power_fast,synth_cells,38336
enfield_dls_low_power_fast,timed_endpoints,42224
enfield_dls_low_power_fast,wire_length_um,267389
