name,figure,value
enfield_dls,bench_decision_cycles,2294
enfield_dls,cell_area_um2,7194.44
enfield_dls,core_area_um2,21751.5
enfield_dls,die_area_um2,22143.4
enfield_dls,excepted_endpoints,7546
enfield_dls,exceptions,10
enfield_dls,hold_slack_ns,0.010045
enfield_dls,max_delays_ns,11.0173
enfield_dls,period_ns,1.01725
enfield_dls,setup_slack_ns,0.067593
enfield_dls,synth_cells,39363
enfield_dls,timed_endpoints,42053
enfield_dls,wire_length_um,266066
