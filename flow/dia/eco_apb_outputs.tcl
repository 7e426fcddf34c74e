source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] post_place.tcl]

stage_start 7_apb_outputs
set_thread_count $thread_count

# START
# The APB bridge change's final routed database, its chain tables and its
# extracted parasitics. No flop is added, so the chains stay as they are.
set start_dir [env_or ECO_START build/eco_apb/pnr]
require_file $start_dir/6_final.odb "routed database of the APB bridge change"
require_file $start_dir/6_final.spef "extracted parasitics of the APB bridge change"
foreach table {scan_chains.tsv scan_summary.tsv} {
  require_file $start_dir/$table "chain table of the APB bridge change"
  file copy -force $start_dir/$table $build_dir/$table
}
read_corner_libraries
read_db $start_dir/6_final.odb
set ::clock_tree_built 1
read_timing
read_shift_mode
set block [block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

proc iterm_of {inst_name pin} {
  set iterm [[find_instance $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name has no net on $pin"
  }
  return $iterm
}

remove_fillers
global_route -start_incremental
set touched_nets [dict create]
foreach iterm [[find_instance eco_pslverr] getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched_nets [$net getName] 1
  }
}

# READ DATA
# The 32 NOR gates of apb_prdata take the synchronized copy alone, from the
# inverted output of its second flop, through the buffer that so far
# carried the combined view. Read data then changes only at apb_pclk edges.
set running_n [[iterm_of {u_apb.u_clk_side_sync.q$_SDFF_PP1_} QN] getNet]
set gate_net [[iterm_of load_slew16741 Y] getNet]
set gated 0
foreach iterm [$gate_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[string match eco_prdata_* $name]} {
    if {[$iterm getMTerm] ne [[[$iterm getInst] getMaster] findMTerm B]} {
      error "eco: $name takes the combined view on a pin other than B"
    }
    incr gated
  } elseif {$name ne "load_slew16741" && $name ne "eco_pslverr"} {
    error "eco: the combined view also reaches $name"
  }
}
if {$gated != 32} {
  error "eco: the combined view reaches $gated read data gates, not 32"
}
set buffer_input [iterm_of load_slew16741 A]
dict set touched_nets [[$buffer_input getNet] getName] 1
$buffer_input connect $running_n
dict set touched_nets [$running_n getName] 1

# ERROR RESPONSE
# apb_pslverr is the completion's error, or a completion while the clk side
# is down in either view. The APB reset no longer gates it, since
# apb_pready alone shows that reset without a clock edge.
set old_gate [find_instance eco_pslverr]
set down [[iterm_of eco_clk_side_down Y] getNet]
set ready_q [[iterm_of eco_pslverr A3] getNet]
set error_q [[iterm_of eco_pslverr B2] getNet]
set error_out [[iterm_of eco_pslverr Y] getNet]
set location [$old_gate getLocation]
set orientation [$old_gate getOrient]
odb::dbInst_destroy $old_gate
set new_gate [odb::dbInst_create $block [[ord::get_db] findMaster AO21x1_ASAP7_75t_R] eco_pslverr_error]
foreach {pin net} [list A1 $down A2 $ready_q B $error_q Y $error_out] {
  [$new_gate findITerm $pin] connect $net
}
$new_gate setOrient $orientation
$new_gate setLocation {*}$location
$new_gate setPlacementStatus PLACED
puts "eco: $gated read data gates on [$running_n getName], apb_pslverr from [$new_gate getName]"

# LEGALIZATION
# Only the cells given may move.
proc legalize {movable} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {$inst ni $movable && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  fence_new_cells_and_clocks
  detailed_placement -max_displacement $::detail_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize [list $new_gate]
write_db $build_dir/7_apb_outputs.odb
write_def $build_dir/7_apb_outputs.def

# ROUTING
# The wires of every net that the change reconnected are taken up and
# routed again.
proc route_touched {} {
  set count 0
  dict for {name -} $::touched_nets {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    incr count
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  lassign [split $::signal_layers -] bottom_layer top_layer
  set pin_keepouts [keep_m5_off_macro_pins]
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $::place_seed -verbose 1
  set violations [detailed_route_num_drvs]
  release_keepouts $pin_keepouts
  return [list $count $violations]
}

lassign [route_touched] rerouted route_violations
puts "eco: route: $rerouted nets, $route_violations violations"

# TIMING ON THE ROUTED CHANGE
# The start's extraction is replaced by one of the whole routed block.
# Slew, capacitance and timing are repaired only where a new net needs it,
# with every other cell and net held.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_apb_outputs.spef
read_spef $build_dir/7_apb_outputs.spef
set routed [timing_figures 7_apb_outputs]
puts "eco: after routing: $routed"
set final_hold_margin 11
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
  if {$inst ne $new_gate && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set route_masters [dict create]
foreach inst [$block getInsts] {
  dict set route_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins u_pwr_seq.clamp_open_q*/QN]
repair_design -slew_margin 0 -cap_margin 0
read_timing
read_spef $build_dir/7_apb_outputs.spef
if {[dict get $routed setup_wns_ps] < 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
}
if {min([dict get $routed hold_wns_ps], [dict get $routed hold_wns_slow_ps], [dict get $routed hold_wns_shift_ps]) < $final_hold_margin} {
  repair_timing -hold -hold_margin $final_hold_margin
}
foreach object [concat $held_insts $held_nets] {
  $object setDoNotTouch 0
}
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $route_masters $name] || [dict get $route_masters $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
  }
}
puts "eco: repair after routing: [llength $repaired] cells new or resized"
if {[llength $repaired] > 0} {
  legalize $repaired
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched_nets [$net getName] 1
      }
    }
  }
  lassign [route_touched] rerouted route_violations
  puts "eco: second route: $rerouted nets, $route_violations violations"
} else {
  global_route -end_incremental
}
filler_placement $fill_masters
set region_supplied [connect_supplies]

# SAVE
set added 0
set resized 0
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_physical $inst] || [[$inst getMaster] getName] in $fill_masters} {
    continue
  }
  if {![dict exists $start_masters $name]} {
    incr added
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
dict for {name master} $start_masters {
  if {[$block findInst $name] eq "NULL" && $master ni $fill_masters} {
    incr removed
  }
}
set report [open $build_dir/7_apb_outputs.cells.tsv w]
puts $report "change\tinstance\tcell"
puts $report "added\t[$new_gate getName]\tAO21x1_ASAP7_75t_R"
foreach inst $repaired {
  if {$inst ne $new_gate} {
    puts $report "repair\t[$inst getName]\t[[$inst getMaster] getName]"
  }
}
puts $report "reconnected\tload_slew16741\t[[[find_instance load_slew16741] getMaster] getName]"
puts $report "removed\teco_pslverr\tAO32x1_ASAP7_75t_R"
close $report
save_stage 5_route
set figures [fill_figures [design_figures]]
dict set figures cells_added $added
dict set figures cells_resized $resized
dict set figures cells_removed $removed
dict set figures rerouted_nets $rerouted
dict set figures route_violations $route_violations
dict set figures region_supplied $region_supplied
write_stage_report 7_apb_outputs $figures
if {$route_violations > 0} {
  error "eco: routing left $route_violations violations"
}
