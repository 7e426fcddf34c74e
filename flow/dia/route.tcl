source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] post_place.tcl]

stage_start 5_route
set_thread_count $thread_count
read_built_stage 4_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO PIN ACCESS
set pin_keepouts [keep_m5_off_macro_pins]

# GLOBAL ROUTE
# Detailed routing never starts on overflow. The stage then stops after
# writing the guides and the congestion table, from which the map is drawn.
set congestion_report $build_dir/5_route.congestion.rpt
file delete $congestion_report
set overflow [catch {global_route -congestion_report_file $congestion_report} message]
write_guides $build_dir/5_route.guide

# CONGESTION TABLE
# Demand and capacity of each gcell, summed over the signal layers.
set tech [[ord::get_db] getTech]
lassign [split $signal_layers -] bottom_layer top_layer
set low_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set high_level [[$tech findLayer $top_layer] getRoutingLevel]
set routing_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level >= $low_level && $level <= $high_level} {
    lappend routing_layers $layer
  }
}
set grid [[block] getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set out [open $build_dir/5_route.congestion.tsv w]
puts $out "x_um\ty_um\tusage\tcapacity"
for {set i 0} {$i < [llength $grid_x]} {incr i} {
  for {set j 0} {$j < [llength $grid_y]} {incr j} {
    set usage 0
    set capacity 0
    foreach layer $routing_layers {
      incr usage [expr {int([$grid getUsage $layer $i $j])}]
      incr capacity [expr {int([$grid getCapacity $layer $i $j])}]
    }
    puts $out [format "%.3f\t%.3f\t%d\t%d" [microns [lindex $grid_x $i]] [microns [lindex $grid_y $j]] $usage $capacity]
  }
}
close $out
if {$overflow} {
  puts "REPORT 5_route global_route_overflow 1"
  error "global route overflow: $message"
}

# GLOBAL ROUTE REPAIR
# The routes' wires cost hold most in shift, where the scan paths are short,
# so both repairs run again on them ahead of detailed routing. Slew and
# capacitance are repaired first, on the routes' estimate, with the static
# controls free.
estimate_parasitics -global_routing
set global_figures [timing_figures 5_global_route]
write_stage_report 5_global_route [dict merge [design_figures] $global_figures [dict create global_route_overflow 0]]
global_route -start_incremental
repair_electrical global_routing $route_slew_margin $route_cap_margin
read_timing
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
fence_new_cells_and_clocks
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental

# FILL
# Fill and decap cells go in before detailed routing, because decaps added
# after it can break spacing to wires on M1.
filler_placement $fill_masters
set region_supplied [connect_supplies]

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected
# to find nothing. The router repairs what it finds while routing.
set global_antennas [check_antennas -report_file $build_dir/5_route.antenna_global.rpt]

# DETAILED ROUTE
detailed_route \
  -output_drc $build_dir/5_route.drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -or_seed $place_seed \
  -verbose 1
set route_violations [detailed_route_num_drvs]
release_keepouts $pin_keepouts
set routed_antennas [check_antennas -report_file $build_dir/5_route.antenna.rpt]

# SAVE
set region_supplied [connect_supplies]
save_stage 5_route
estimate_parasitics -global_routing
set figures [dict merge [fill_figures [design_figures]] [timing_figures 5_route] [memory_figures]]
dict set figures global_route_overflow 0
dict set figures antenna_violations_global $global_antennas
dict set figures antenna_violations $routed_antennas
dict set figures route_violations $route_violations
dict set figures region_supplied $region_supplied
write_stage_report 5_route $figures
if {$route_violations > 0} {
  error "detailed route left $route_violations violations"
}
