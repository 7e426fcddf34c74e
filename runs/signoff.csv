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
dia_eco,bench_ops_per_kcycle,1500
dia_eco,cell_area_um2,12387
dia_eco,core_area_um2,43948.3
dia_eco,die_area_um2,45817.3
dia_eco,excepted_endpoints,600
dia_eco,exceptions,26
dia_eco,hold_slack_ns,0.015237
dia_eco,max_delays_ns,1.111
dia_eco,period_ns,1.111
dia_eco,power_mw,62.5448
dia_eco,setup_slack_ns,0.080919
dia_eco,synth_cells,62403
dia_eco,timed_endpoints,106728
dia_eco,wire_length_um,731190
