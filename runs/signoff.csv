name,figure,value
dia,bench_ops_per_kcycle,1500
dia,cell_area_um2,13134.9
dia,core_area_um2,45944.3
dia,die_area_um2,47854.4
dia,excepted_endpoints,596
dia,exceptions,26
dia,hold_slack_ns,0.013011
dia,max_delays_ns,1.111
dia,period_ns,1.111
dia,power_mw,73.4605
dia,setup_slack_ns,0.090555
dia,synth_cells,75435
dia,timed_endpoints,105721
dia,wire_length_um,837926
