source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] post_place.tcl]
source [file join [file dirname [info script]] scan.tcl]

stage_start 7_apb_reset
set_thread_count $thread_count

# START
# Release 1.2's final routed database, its chain tables and its extracted
# parasitics. The change order writes only under its own build folder.
set start_dir [env_or ECO_START build/eco/pnr]
require_file $start_dir/6_final.odb "routed database of release 1.2"
require_file $start_dir/6_final.spef "extracted parasitics of release 1.2"
require_file $start_dir/scan_chains.tsv "chain table of release 1.2"
require_file $start_dir/scan_summary.tsv "chain summary of release 1.2"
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

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

proc pin_net {inst_name pin} {
  set iterm [[find_instance $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name has no net on $pin"
  }
  return [$iterm getNet]
}

proc new_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  return [odb::dbNet_create [block] $name]
}

set new_insts {}
set removed {}
set touched_nets [dict create]

proc add_cell {master name connections} {
  set inst [odb::dbInst_create [block] [master_of $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect $net
    dict set ::touched_nets [$net getName] 1
  }
  lappend ::new_insts $inst
  return $inst
}

# A replaced gate gives its output net to the new one and is removed.
proc replace_cell {old_name master name connections} {
  set old [find_instance $old_name]
  set output [[$old findITerm Y] getNet]
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched_nets [$net getName] 1
    }
  }
  lappend ::removed [list $old_name [[$old getMaster] getName]]
  odb::dbInst_destroy $old
  return [add_cell $master $name [concat $connections [list Y $output]]]
}

remove_fillers
global_route -start_incremental

# NETS
# The bridge's view of rst_n on apb_pclk (raw: it falls with rst_n at once)
# and the synchronized APB reset, both taken at their cells' outputs.
set raw [pin_net u_rst_sync_pclk.u_bypass Y]
set apb_reset_n [pin_net u_rst_sync_apb.u_bypass Y]
set raw_loads {}
foreach iterm [$raw getITerms] {
  if {[$iterm isInputSignal]} {
    lappend raw_loads $iterm
  }
}
puts "eco: [$raw getName] has [llength $raw_loads] loads"

# SYNCHRONIZER
# Two flops that reset to 1 with the APB side, as the patched RTL's
# u_clk_side_sync. The flops take the scan twin of the synthesized cell and
# the names that synthesis gives them, so that both equivalence checks
# match them by name.
set flop_master [scan_twin DFFHQNx1_ASAP7_75t_R]
set apb_reset [new_net eco_net_apb_reset]
set first_d [new_net eco_net_clk_side_first_d]
set first_qn [new_net eco_net_clk_side_first_qn]
set second_d [new_net eco_net_clk_side_second_d]
set running_n [new_net eco_net_clk_side_running_n]
set synced [new_net eco_net_clk_side_synced]
set running [new_net eco_net_clk_side_running]
add_cell INVx1_ASAP7_75t_R eco_apb_reset_inverter [list A $apb_reset_n Y $apb_reset]
add_cell OR2x2_ASAP7_75t_R eco_clk_side_first_d [list A $apb_reset B $raw Y $first_d]
set first_flop [add_cell $flop_master {u_apb.u_clk_side_sync.first_stage$_SDFF_PP1_} [list D $first_d QN $first_qn]]
add_cell NAND2x1_ASAP7_75t_R eco_clk_side_second_d [list A $first_qn B $apb_reset_n Y $second_d]
set second_flop [add_cell $flop_master {u_apb.u_clk_side_sync.q$_SDFF_PP1_} [list D $second_d QN $running_n]]
add_cell INVx1_ASAP7_75t_R eco_clk_side_synced [list A $running_n Y $synced]

# In test mode the copy follows the pin, as the reset synchronizers do. The
# select is the kit's AND-OR cell, like their bypass, so that no consensus
# term takes the raw copy in the functional modes; test_mode and its inverse
# are taken from the bypass cell of the synchronizer beside it.
set test_mode [pin_net u_rst_sync_pclk.u_bypass A1]
set test_mode_n [pin_net u_rst_sync_pclk.u_bypass B1]
add_cell AO22x1_ASAP7_75t_R eco_clk_side_running [list A1 $test_mode A2 $raw B1 $test_mode_n B2 $synced Y $running]

# The request logic takes the synchronized copy in place of the raw one.
foreach iterm $raw_loads {
  $iterm connect $running
}
dict set touched_nets [$raw getName] 1

# COMPLETION
# Each read data output is the register's bit with the clk side up, and
# apb_pslverr is also high on a completion while the clk side is down. A
# NOR gate of the register's inverted output takes the place of the
# inverter at each read data buffer; the inverter stays, since it also
# feeds the register's hold path. The AND gate of apb_pslverr drives its
# buffer alone and is replaced.
set down [new_net eco_net_clk_side_down]
add_cell NAND2x1_ASAP7_75t_R eco_clk_side_down [list A $running B $raw Y $down]

proc output_buffer {port} {
  set net [[[block] findBTerm $port] getNet]
  set driver [net_driver $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    error "eco: $port is not driven by an output buffer"
  }
  return [$driver getInst]
}

proc buffer_gate {buffer} {
  set gate [net_driver [[$buffer findITerm A] getNet]]
  if {$gate eq ""} {
    error "eco: [$buffer getName] has no driver"
  }
  return [$gate getInst]
}

for {set bit 0} {$bit < 32} {incr bit} {
  set buffer [output_buffer "apb_prdata\[$bit\]"]
  set inverter [buffer_gate $buffer]
  if {![string match INV* [[$inverter getMaster] getName]]} {
    error "eco: apb_prdata\[$bit\] is driven by [[$inverter getMaster] getName]"
  }
  set data_n [[$inverter findITerm A] getNet]
  set gated [new_net "eco_net_prdata_$bit"]
  dict set touched_nets [[[$inverter findITerm Y] getNet] getName] 1
  add_cell NOR2x1_ASAP7_75t_R "eco_prdata_$bit" [list A $data_n B $down Y $gated]
  [$buffer findITerm A] connect $gated
}

set error_gate [buffer_gate [output_buffer apb_pslverr]]
set ready_gate [buffer_gate [output_buffer apb_pready]]
foreach gate [list $error_gate $ready_gate] {
  if {![string match AND2* [[$gate getMaster] getName]] || [[$gate findITerm B] getNet] ne $apb_reset_n} {
    error "eco: [$gate getName] is not the AND of a completion flop and the APB reset"
  }
}
if {[llength [[[$error_gate findITerm Y] getNet] getITerms]] != 2} {
  error "eco: [$error_gate getName] drives more than the buffer of apb_pslverr"
}
set error_q [[$error_gate findITerm A] getNet]
set ready_q [[$ready_gate findITerm A] getNet]
replace_cell [$error_gate getName] AO32x1_ASAP7_75t_R eco_pslverr \
  [list A1 $apb_reset_n A2 $down A3 $ready_q B1 $apb_reset_n B2 $error_q]
puts "eco: [llength $new_insts] cells added, [llength $removed] replaced"

# PLACEMENT
# Each new cell goes to the centre of its inputs' drivers and its output's
# loads, taken over the placed ones; a few passes let cells of a chain
# follow one another.
proc source_point {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {![$inst isPlaced]} {
      return {}
    }
    return [instance_center $inst]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_new_cells {insts} {
  foreach inst $insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set point [source_point $net]
        if {$point ne ""} {
          lappend points $point
        }
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst isPlaced]} {
          lappend points [instance_center $other_inst]
        }
      }
    }
    if {[llength $points] > 0} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      $inst setLocation [dbu [snap_down $x $::site_width]] [dbu [snap_down $y $::row_height]]
      $inst setPlacementStatus PLACED
    }
  }
}

for {set pass 0} {$pass < 6} {incr pass} {
  place_new_cells $new_insts
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
}

# CLOCK OF THE NEW FLOPS
# Both take the leaf net of the nearest apb_pclk flop whose clock comes from
# the port through buffers alone, since a leaf behind a clock gate would
# stop them between accesses.
proc ungated_leaf {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set new_flops [list $first_flop $second_flop]
lassign [instance_center $second_flop] flop_x flop_y
set leaf_checked [dict create]
set best ""
foreach inst [scan_flops] {
  if {$inst in $new_flops || [in_region $inst]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    continue
  }
  set name [$clock getName]
  if {![dict exists $leaf_checked $name]} {
    dict set leaf_checked $name [ungated_leaf $clock apb_pclk]
  }
  if {![dict get $leaf_checked $name]} {
    continue
  }
  lassign [instance_center $inst] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $inst $clock]
  }
}
if {$best eq ""} {
  error "eco: no ungated leaf of apb_pclk found"
}
lassign $best - clock_neighbour clock_leaf
foreach flop $new_flops {
  [$flop findITerm CLK] connect $clock_leaf
  [$flop findITerm SE] connect [[$clock_neighbour findITerm SE] getNet]
  dict set touched_nets [[[$clock_neighbour findITerm SE] getNet] getName] 1
}
dict set touched_nets [$clock_leaf getName] 1
puts "eco: the new flops on [$clock_leaf getName], beside [$clock_neighbour getName]"

# SCAN CHAIN
# Both flops join the apb_pclk chain of the nearest flop, one after the
# other, right after it. Each inverts, so the pair leaves the chain's parity
# and its output cell as they are.
proc read_table {path} {
  set in [open $path]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  return [list [lindex $lines 0] [lrange $lines 1 end]]
}
lassign [read_table $start_dir/scan_chains.tsv] chain_header chain_rows
lassign [read_table $start_dir/scan_summary.tsv] summary_header summary_rows
set best ""
foreach row $chain_rows {
  lassign [split $row \t] chain position name domain clock
  if {$domain ne "always_on" || $clock ne "apb_pclk"} {
    continue
  }
  lassign [instance_center [find_instance $name]] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $chain $position $name]
  }
}
if {$best eq ""} {
  error "eco: no apb_pclk chain found"
}
lassign $best - scan_chain scan_position scan_before
set shift_net [[[find_instance $scan_before] findITerm QN] getNet]
set next_si ""
foreach row $chain_rows {
  lassign [split $row \t] chain position name
  if {$chain == $scan_chain && $position == $scan_position + 1} {
    set next_si [[find_instance $name] findITerm SI]
  }
}
if {$next_si eq ""} {
  error "eco: $scan_before ends chain $scan_chain, and a synchronizer stage may not end a chain"
}
if {[$next_si getNet] ne $shift_net} {
  error "eco: [[$next_si getInst] getName] does not follow $scan_before in chain $scan_chain"
}
[$first_flop findITerm SI] connect $shift_net
[$second_flop findITerm SI] connect $first_qn
$next_si connect $running_n
dict set touched_nets [$shift_net getName] 1
puts "eco: chain $scan_chain takes both flops after position $scan_position ($scan_before)"

set chains [open $build_dir/scan_chains.tsv w]
puts $chains $chain_header
foreach row $chain_rows {
  lassign [split $row \t] chain position name domain clock
  if {$chain == $scan_chain && $position > $scan_position} {
    incr position 2
  }
  puts $chains [join [list $chain $position $name $domain $clock [expr {$position % 2}]] \t]
  if {$chain == $scan_chain && $position == $scan_position} {
    foreach flop $new_flops {
      incr position
      puts $chains [join [list $chain $position [$flop getName] $domain $clock [expr {$position % 2}]] \t]
    }
  }
}
close $chains
set summary [open $build_dir/scan_summary.tsv w]
puts $summary $summary_header
foreach row $summary_rows {
  lassign [split $row \t] chain domain clock length inverter
  if {$chain == $scan_chain} {
    incr length 2
  }
  puts $summary [join [list $chain $domain $clock $length $inverter] \t]
}
close $summary

# LEGALIZATION
# Only new cells may move.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
fence_new_cells_and_clocks
detailed_placement -max_displacement $detail_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
write_db $build_dir/7_apb_reset.odb
write_def $build_dir/7_apb_reset.def
# REPAIR
# Release 1.2's extraction stands for the unchanged wires, and the new nets
# have their pins alone. Hold is repaired to the margin of the final round
# of release 1.1, which every old path already meets, so only paths through
# the new cells take buffers.
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $start_dir/6_final.spef
}
set before [timing_figures 7_apb_reset]
puts "eco: before repair: $before"
set final_hold_margin 11
set repair_masters [dict create]
foreach inst [$block getInsts] {
  dict set repair_masters [$inst getName] [[$inst getMaster] getName]
}
if {[dict get $before setup_wns_ps] < 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
}
if {min([dict get $before hold_wns_ps], [dict get $before hold_wns_slow_ps], [dict get $before hold_wns_shift_ps]) < $final_hold_margin} {
  repair_timing -hold -hold_margin $final_hold_margin
}
set repaired {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $repair_masters $name] || [dict get $repair_masters $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
fence_new_cells_and_clocks
detailed_placement -max_displacement $detail_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: repair: [llength $repaired] cells new or resized"
write_db $build_dir/7_apb_repair.odb
write_def $build_dir/7_apb_repair.def

# ROUTING
# The wires of every net that reaches a new or resized cell, or lost a
# removed one, are taken up and routed again.
proc add_touched {insts} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched_nets [$net getName] 1
      }
    }
  }
}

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

add_touched [concat $new_insts $repaired]
lassign [route_touched] rerouted route_violations
puts "eco: first route: $rerouted nets, $route_violations violations"

# REPAIR ON THE ROUTED CHANGE
# The change's wires are extracted with the rest, and slew, capacitance
# and timing are repaired once more. Every cell and net that the change
# left alone is held as it is, so the repair can only buffer the change's
# nets and size its cells, and only what it adds or resizes may move.
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts && ![$inst isDoNotTouch]} {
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
puts "eco: [llength $held_insts] cells and [llength $held_nets] nets held during the repair"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_apb_route.spef
read_spef $build_dir/7_apb_route.spef
set routed [timing_figures 7_apb_route]
puts "eco: after the first route: $routed"
set route_masters [dict create]
foreach inst [$block getInsts] {
  dict set route_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins u_pwr_seq.clamp_open_q*/QN]
repair_design -slew_margin 0 -cap_margin 0
read_timing
read_spef $build_dir/7_apb_route.spef
if {[dict get $routed setup_wns_ps] < 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
}
repair_timing -hold -hold_margin $final_hold_margin
foreach object [concat $held_insts $held_nets] {
  $object setDoNotTouch 0
}
set route_repaired {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $route_masters $name] || [dict get $route_masters $name] ne [[$inst getMaster] getName]} {
    lappend route_repaired $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
fence_new_cells_and_clocks
detailed_placement -max_displacement $detail_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: repair after routing: [llength $route_repaired] cells new or resized"
set repaired [concat $repaired $route_repaired]
add_touched $route_repaired
lassign [route_touched] rerouted route_violations
puts "eco: second route: $rerouted nets, $route_violations violations"
filler_placement $fill_masters
set region_supplied [connect_supplies]

# SAVE
# The result stands in the change order's folder as its routed database,
# from which the fill, deck patch and final stages run as for release 1.2.
set added 0
set resized 0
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
set report [open $build_dir/7_apb_reset.cells.tsv w]
puts $report "change\tinstance\tcell"
foreach inst $new_insts {
  puts $report "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach inst $repaired {
  puts $report "repair\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $report "removed\t[join $entry \t]"
}
close $report
save_stage 5_route
set figures [fill_figures [design_figures]]
dict set figures cells_added $added
dict set figures cells_resized $resized
dict set figures cells_removed [llength $removed]
dict set figures change_cells [llength $new_insts]
dict set figures repair_cells [llength $repaired]
dict set figures rerouted_nets $rerouted
dict set figures route_violations $route_violations
dict set figures scan_chain $scan_chain
dict set figures region_supplied $region_supplied
write_stage_report 7_apb_reset $figures
if {$route_violations > 0} {
  error "eco: routing left $route_violations violations"
}
