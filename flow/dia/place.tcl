source [file join [file dirname [info script]] setup.tcl]

set step [env_or PNR_STEP global]

proc report_timing_figures {name} {
  estimate_parasitics -placement
  set report $::build_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
  report_worst_slack -max -digits 1 >> $report
  report_tns -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  set figures [dict create \
    setup_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] \
    setup_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] \
    hold_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach path [find_timing_paths -path_group $name -group_path_count 1 -sort_by_slack] {
      dict set figures setup_wns_${name}_ps [format %.1f [get_property $path slack]]
    }
  }
  return $figures
}

if {$step eq "global"} {
  # GLOBAL PLACEMENT
  stage_start 2_place
  set_thread_count $thread_count
  read_stage 1_floorplan
  set_placement_padding -global -left $place_pad -right $place_pad
  global_placement \
    -timing_driven \
    -routability_driven \
    -density $place_density \
    -random_seed $place_seed
  connect_supplies
  save_stage 2_place
  set figures [dict merge [design_figures] [report_timing_figures 2_place]]
  write_stage_report 2_place $figures
  source [file join [file dirname [info script]] gate.tcl]
} elseif {$step eq "detail"} {
  # DETAILED PLACEMENT
  stage_start 3_detail_place
  set_thread_count $thread_count
  read_stage 2_stitch
  # Electrical repair: the timing-driven global placement leaves high-fanout
  # nets on weak drivers (an INVx1 driving a 64-bit result bus into the 24
  # tracker entries took 480 ps), so slew, capacitance and fanout are
  # repaired here, ahead of the scan-aware legalisation.
  repair_electrical
  read_constraints
  lassign [fence_new_cells] joined left
  puts "region: $joined cells joined the fence, $left left it"
  detailed_placement -max_displacement $detail_max_displacement
  optimize_mirroring
  set region_supplied [connect_supplies]
  check_placement -verbose -report_file_name $build_dir/3_detail_place.placement.rpt
  save_stage 3_detail_place
  set figures [dict merge [design_figures] [report_timing_figures 3_detail_place]]
  dict set figures fence_joined $joined
  dict set figures fence_left $left
  dict set figures region_supplied $region_supplied
  write_stage_report 3_detail_place $figures
} else {
  error "unknown placement step $step"
}
