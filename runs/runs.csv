# stage reached, setup WNS and TNS (ps, slow corner, func_on), hold WNS (ps), global-route overflow, router violations, standard-cell area (um2); one row per run
run,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2
trial_placement,older RTL,3_detail_place,-113,n/a,n/a,n/a,n/a,n/a
trial_route,older RTL,5_route,6,0,-0.6,0,0,n/a
tracker24_place,580268a,3_detail_place,-159.2,-1709.6,14.3,n/a,n/a,12786.8
tracker24_cts,580268a,4_cts,34.1,0.0,14.3,n/a,n/a,12971.5
tracker24_route,580268a,5_route,127.8,0.0,14.9,0,0,13020.3
tracker24_final,580268a,6_final,141.9,0.0,13.2,0,0,13020.3
repair_place,4fdf285,3_detail_place,-36.0,-294.2,14.3,n/a,n/a,12825.2
repair_cts,4fdf285,4_cts,51.3,0.0,14.5,n/a,n/a,12975.0
repair_global_route,4fdf285,5_global_route,-1.4,-1.4,5.9,0,n/a,12975.0
repair_route,4fdf285,5_route,86.2,0.0,15.1,0,0,13028.3
repair_final,4fdf285,6_final,106.4,0.0,11.1,0,0,13028.3
final_place,5a88ffb,3_detail_place,-17.1,-17.1,16.1,n/a,n/a,12819.7
final_cts,5a88ffb,4_cts,2.8,0.0,14.7,n/a,n/a,13089.7
final_global_route,5a88ffb,5_global_route,35.4,0.0,0.8,0,n/a,13089.7
final_route,5a88ffb,5_route,65.4,0.0,14.9,0,0,13134.9
final_final,5a88ffb,6_final,91.8,0.0,10.9,0,0,13134.9
gated_x1_place,4897b28,3_detail_place,22.0,0.0,5.2,n/a,n/a,11604.6
gated_x1_cts,4897b28,4_cts,47.0,0.0,7.2,n/a,n/a,12366.0
gated_x1_global_route,4897b28,5_global_route,36.5,0.0,-7.9,0,n/a,12366.0
gated_x1_route,4897b28,5_route,36.1,0.0,14.8,0,0,12582.5
tree_clusters_global_route,trial,5_global_route,38.9,0.0,-4.3,0,n/a,12135.5
tree_clusters_route,trial,5_route,97.5,0.0,14.9,0,0,12269.3
gated_place,37e7e1c,3_detail_place,-24.0,-32.9,-5.4,n/a,n/a,11616.6
gated_cts,37e7e1c,4_cts,5.0,0.0,11.0,n/a,n/a,12112.9
gated_global_route,37e7e1c,5_global_route,16.5,0.0,-7.4,0,n/a,12112.9
gated_route,37e7e1c,5_route,61.0,0.0,15.0,0,0,12235.3
gated_final_first,37e7e1c,6_final,66.9,0.0,9.8,0,3,12235.3
gated_final,635ecdb,6_final,66.6,0.0,15.6,0,0,12383.5
release_1.1,39dceef,6_final,66.6,0.0,15.6,0,0,12383.5
eco_apb,a9ee6bc,6_final,66.6,0.0,15.4,n/a,0,12391.1
eco_outputs,42fe287,6_final,66.6,0.0,15.4,n/a,0,12391.1
