name,figure,value
dia,bench_ops_per_kcycle,1500
dia,cell_area_um2,12383.5
dia,core_area_um2,43948.3
dia,die_area_um2,45817.3
dia,excepted_endpoints,600
dia,exceptions,26
dia,hold_slack_ns,0.015237
dia,max_delays_ns,1.111
dia,period_ns,1.111
dia,power_mw,62.5431
dia,setup_slack_ns,0.080535
dia,synth_cells,62364
dia,timed_endpoints,106722
dia,wire_length_um,730687
