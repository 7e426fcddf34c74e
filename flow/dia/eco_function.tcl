source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] post_place.tcl]
source [file join [file dirname [info script]] scan.tcl]

stage_start 7_cones
set_thread_count $thread_count

# START
# Release 1.1's final routed database, its chain tables and its extracted
# parasitics. The change order writes only under its own build folder.
set start_dir [env_or ECO_START build/pnr]
set plan_file [env_or ECO_PLAN $build_dir/eco_plan.tsv]
require_file $start_dir/6_final.odb "routed database of release 1.1"
require_file $start_dir/6_final.spef "extracted parasitics of release 1.1"
require_file $start_dir/scan_chains.tsv "chain table of release 1.1"
require_file $start_dir/scan_summary.tsv "chain summary of release 1.1"
require_file $plan_file "cone plan"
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

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name not found"
  }
  return $net
}

proc plan_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_net_* $name]} {
      error "eco: the plan names $name, which the routed database lacks"
    }
    set net [odb::dbNet_create [block] $name]
  }
  return $net
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

remove_fillers
global_route -start_incremental

# CONES
# The plan lists the new registers, the gates of the changed registers'
# cones and the data pins they drive. A new register takes its scan twin.
set new_insts {}
set old_data_nets {}
set plan [open $plan_file]
foreach line [split [read $plan] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    register {
      lassign $fields - name master output
      set twin [scan_twin $master]
      if {$twin eq ""} {
        error "eco: no scan twin of $master"
      }
      set inst [odb::dbInst_create $block [master_of $twin] $name]
      [$inst findITerm QN] connect [plan_net $output]
      lappend new_insts $inst
      set new_register $inst
    }
    cell {
      lassign $fields - name master
      lappend new_insts [odb::dbInst_create $block [master_of $master] $name]
    }
    pin {
      lassign $fields - name pin net
      set iterm [[find_instance $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
      }
      $iterm connect [plan_net $net]
    }
    data {
      lassign $fields - name net
      set iterm [[find_instance $name] findITerm D]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend old_data_nets $old
      }
      $iterm connect [plan_net $net]
    }
    default {
      error "eco: cannot read the plan line '$line'"
    }
  }
}
close $plan
if {![info exists new_register]} {
  error "eco: the plan holds no new register"
}

# DEAD GATES
# Gates left without a load once the old data nets were let go are removed,
# back to the first gate that still drives something. Registers, macros and
# clock cells stay whatever they drive.
set swept {}
set touched_nets [dict create]
proc sweep_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  if {[llength [$net getITerms]] > ($driver ne "" ? 1 : 0)} {
    return
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {[is_sequential $inst] || [is_macro $inst] || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    return
  }
  set inputs [dict create]
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
      dict set inputs [$input getName] 1
    }
  }
  lappend ::swept [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach name [dict keys $inputs] {
    dict set ::touched_nets $name 1
    set input [[block] findNet $name]
    if {$input ne "NULL"} {
      sweep_net $input
    }
  }
}
foreach name [lsort -unique [lmap net $old_data_nets {$net getName}]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    sweep_net $net
  }
}
puts "eco: [llength $new_insts] cells added, [llength $swept] dead gates removed"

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

# NEAREST COPY
# A cone input that the routed block already buffers may take any copy of
# it behind buffers alone. Each new pin takes the copy whose driver lies
# nearest, and the cells are placed once more. Taken at the root, the
# synchronized reset gained a long branch there, and the ready outputs that
# it gates left 31 ps later at SS.
proc buffered_copies {net depth} {
  set copies [list $net]
  if {$depth == 0} {
    return $copies
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![is_buffer $inst] || ![string match {BUF*} $master] && ![string match {HB*} $master]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getSigType] ni {POWER GROUND CLOCK} && [llength [$output getBTerms]] == 0} {
      lappend copies {*}[buffered_copies $output [expr {$depth - 1}]]
    }
  }
  return $copies
}

set moved_pins 0
foreach inst $new_insts {
  lassign [instance_center $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match eco_net_* [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set best $net
    set best_distance ""
    foreach copy [buffered_copies $net 4] {
      set point [source_point $copy]
      if {$point eq ""} {
        continue
      }
      lassign $point copy_x copy_y
      set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm connect $best
      dict set touched_nets [$net getName] 1
      incr moved_pins
    }
  }
}
puts "eco: $moved_pins cone inputs moved to a nearer buffered copy"

# BRANCH BUFFERS
# An old net whose new loads lie far from its driver gets one buffer beside
# the driver, which drives those loads alone, so the old net gains a single
# pin and no long wire. Without it the synchronized reset's root took three
# loads across the block, and the ready outputs that it gates left 29 ps
# later at SS.
set branch_distance 10.0
set branch_buffer BUFx2_ASAP7_75t_R
set branch_loads [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match eco_net_* [$net getName]] && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict lappend branch_loads [$net getName] $iterm
    }
  }
}
set branch_count 0
dict for {name iterms} $branch_loads {
  set net [$block findNet $name]
  set point [source_point $net]
  set xs [lmap iterm $iterms {lindex [instance_center [$iterm getInst]] 0}]
  set ys [lmap iterm $iterms {lindex [instance_center [$iterm getInst]] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $branch_distance} {
    continue
  }
  set buffer [odb::dbInst_create $block [master_of $branch_buffer] "eco_branch_$branch_count"]
  set branch [odb::dbNet_create $block "eco_net_branch_$branch_count"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $iterms {
    $iterm connect $branch
  }
  $buffer setLocation [dbu [snap_down [lindex $point 0] $site_width]] [dbu [snap_down [lindex $point 1] $row_height]]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  dict set touched_nets $name 1
  incr branch_count
}
puts "eco: $branch_count branch buffers"
for {set pass 0} {$pass < 3} {incr pass} {
  place_new_cells [lrange $new_insts 0 end-$branch_count]
}

# CLOCK OF THE NEW REGISTER
# The register takes the leaf net of the nearest always-on register whose
# clock comes from clk through buffers alone. A leaf behind an inferred gate
# (the command registers', enabled by take_request) gives no edge in the
# cycle that the write takes effect.
proc ungated_clk_leaf {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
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

lassign [instance_center $new_register] register_x register_y
set leaf_checked [dict create]
set best ""
foreach inst [scan_flops] {
  if {$inst eq $new_register || [in_region $inst]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    continue
  }
  set name [$clock getName]
  if {![dict exists $leaf_checked $name]} {
    dict set leaf_checked $name [ungated_clk_leaf $clock]
  }
  if {![dict get $leaf_checked $name]} {
    continue
  }
  lassign [instance_center $inst] x y
  set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $inst $clock]
  }
}
if {$best eq ""} {
  error "eco: no ungated leaf of clk found"
}
lassign $best - clock_neighbour clock_leaf
[$new_register findITerm CLK] connect $clock_leaf
[$new_register findITerm SE] connect [[$clock_neighbour findITerm SE] getNet]
puts "eco: [$new_register getName] on [$clock_leaf getName], beside [$clock_neighbour getName]"

# SCAN CHAIN
# The register joins the always-on clk chain of the nearest flop, right
# after it. Its only output is inverted, so the chain's parity changes and
# the chain's output inverter or buffer is swapped for the other kind.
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
  if {$domain ne "always_on" || $clock ne "clk"} {
    continue
  }
  lassign [instance_center [find_instance $name]] x y
  set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $chain $position $name]
  }
}
lassign $best - scan_chain scan_position scan_before
set before_inst [find_instance $scan_before]
set shift_net [[$before_inst findITerm QN] getNet]
set next_si ""
foreach row $chain_rows {
  lassign [split $row \t] chain position name
  if {$chain == $scan_chain && $position == $scan_position + 1} {
    set next_si [[find_instance $name] findITerm SI]
  }
}
set last_position 0
foreach row $chain_rows {
  lassign [split $row \t] chain position name
  if {$chain == $scan_chain && $position > $last_position} {
    set last_position $position
    set last_name $name
  }
}
set last_output [[[find_instance $last_name] findITerm QN] getNet]
set net [[[block] findBTerm "scan_out\[$scan_chain\]"] getNet]
set chain_end ""
for {set depth 0} {$depth < 8 && $chain_end eq ""} {incr depth} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
  if {$net eq $last_output} {
    set chain_end [$driver getInst]
  }
}
if {$chain_end eq ""} {
  error "eco: no output buffer or inverter found after the last flop of chain $scan_chain"
}
if {$next_si eq ""} {
  set next_si [$chain_end findITerm A]
}
if {[$next_si getNet] ne $shift_net} {
  error "eco: [$next_si getInst] does not follow $scan_before in chain $scan_chain"
}
[$new_register findITerm SI] connect $shift_net
$next_si connect [[$new_register findITerm QN] getNet]
dict set touched_nets [$shift_net getName] 1
set end_master [[$chain_end getMaster] getName]
set swapped_master [expr {$end_master eq $scan_output_inverter ? $scan_output_buffer : $scan_output_inverter}]
if {$end_master ni [list $scan_output_inverter $scan_output_buffer]} {
  error "eco: the end of chain $scan_chain is a $end_master"
}
$chain_end swapMaster [master_of $swapped_master]
puts "eco: chain $scan_chain takes [$new_register getName] after position $scan_position, its end [$chain_end getName] becomes $swapped_master"

set chains [open $build_dir/scan_chains.tsv w]
puts $chains $chain_header
foreach row $chain_rows {
  lassign [split $row \t] chain position name domain clock
  if {$chain == $scan_chain && $position > $scan_position} {
    incr position
  }
  puts $chains [join [list $chain $position $name $domain $clock [expr {$position % 2}]] \t]
  if {$chain == $scan_chain && $position == $scan_position} {
    set position [expr {$scan_position + 1}]
    puts $chains [join [list $chain $position [$new_register getName] $domain $clock [expr {$position % 2}]] \t]
  }
}
close $chains
set summary [open $build_dir/scan_summary.tsv w]
puts $summary $summary_header
foreach row $summary_rows {
  lassign [split $row \t] chain domain clock length inverter
  if {$chain == $scan_chain} {
    incr length
    set inverter [expr {$length % 2}]
  }
  puts $summary [join [list $chain $domain $clock $length $inverter] \t]
}
close $summary

# LEGALIZATION
# Only new cells and the swapped chain end may move.
set movable [concat $new_insts [list $chain_end]]
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $movable && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
fence_new_cells_and_clocks
detailed_placement -max_displacement $detail_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
write_db $build_dir/7_cones.odb
write_def $build_dir/7_cones.def

# REPAIR
# Release 1.1's extraction stands for the unchanged wires, and the new nets
# have their pins alone. Hold is repaired to the margin of the final round
# of release 1.1, which every old path already meets, so only paths through
# the new cells take buffers.
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $start_dir/6_final.spef
}
set before [timing_figures 7_cones]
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
write_db $build_dir/7_repair.odb
write_def $build_dir/7_repair.def

# ROUTING
# The wires of every net that reaches a new, resized or swapped cell, or
# lost a removed one, are taken up and routed again.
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

add_touched [concat $new_insts $repaired [list $chain_end]]
lassign [route_touched] rerouted route_violations
puts "eco: first route: $rerouted nets, $route_violations violations"

# REPAIR ON THE ROUTED CHANGE
# The new cones' wires are extracted with the rest, and slew, capacitance
# and timing are repaired once more. Every cell and net that the change
# left alone is held as it is, so the repair can only buffer the change's
# nets and size its cells, and only what it adds or resizes may move. Left
# free, the repair changed about 1,000 cells all over the block, on nets
# that met these limits at sign-off in release 1.1.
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
write_spef $build_dir/7_route.spef
read_spef $build_dir/7_route.spef
set routed [timing_figures 7_route]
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
read_spef $build_dir/7_route.spef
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
# from which the fill, deck patch and final stages run as for release 1.1.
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
set report [open $build_dir/7_cones.cells.tsv w]
puts $report "change\tinstance\tcell"
foreach inst $new_insts {
  puts $report "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach inst $repaired {
  puts $report "repair\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach entry $swept {
  puts $report "removed\t[join $entry \t]"
}
puts $report "swapped\t[$chain_end getName]\t$swapped_master"
close $report
save_stage 5_route
set figures [fill_figures [design_figures]]
dict set figures cells_added $added
dict set figures cells_resized $resized
dict set figures cells_removed [llength $swept]
dict set figures cone_cells [llength $new_insts]
dict set figures repair_cells [llength $repaired]
dict set figures rerouted_nets $rerouted
dict set figures route_violations $route_violations
dict set figures scan_chain $scan_chain
dict set figures region_supplied $region_supplied
write_stage_report 7_cones $figures
if {$route_violations > 0} {
  error "eco: routing left $route_violations violations"
}
