if {[info procs stage_start] eq ""} {
  source [file join [file dirname [info script]] setup.tcl]
}

# SCAN REPLACEMENT
proc scan_twin {master_name} {
  foreach {plain scan} $::scan_twins {
    if {[string match $plain* $master_name]} {
      set vt [string range $master_name [string length $plain] end]
      return $scan$vt
    }
  }
  return ""
}

# The plain flop is replaced by a new instance of the same name, since the
# database refuses a master swap between cells with different pin lists.
proc replace_scan_flops {} {
  set block [block]
  set db [ord::get_db]
  set enable [port_net $::scan_enable_port]
  set replaced 0
  set left_out {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      if {[is_sequential $inst] && ![is_macro $inst] && ![string match ICG* [$master getName]]} {
        lappend left_out [$inst getName] [$master getName]
      }
      continue
    }
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    if {$status ne "NONE"} {
      $flop setOrient $orient
      $flop setLocation $x $y
      $flop setPlacementStatus $status
    }
    incr replaced
  }
  return [list $replaced $left_out]
}

# CLOCK ROOTS
# A flop's clock is followed back through buffers and clock gates to its port.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# A first synchronizer stage takes its data from a port or from a flop on
# another clock. No chain may end on one.
proc first_sync_stage {inst clock roots} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0
  }
  set source [$driver getInst]
  if {[dict exists $roots [$source getName]]} {
    return [expr {[dict get $roots [$source getName]] ne $clock}]
  }
  return 0
}

# CHAIN SHARES
# Each group of flops gets the chains that its length needs, the region at
# least the planned number, and the rest go by size.
proc chain_shares {groups total region_chains max_length} {
  set shares [dict create]
  set left $total
  dict for {key flops} $groups {
    set need [expr {int(ceil([llength $flops] / double($max_length)))}]
    if {[lindex $key 0] eq "region"} {
      set need [expr {max($need, $region_chains)}]
    }
    dict set shares $key $need
    incr left -$need
  }
  if {$left < 0} {
    error "scan: [expr {$total - $left}] chains needed, $total ports"
  }
  while {$left > 0} {
    set best ""
    set best_length 0
    dict for {key flops} $groups {
      if {[lindex $key 0] eq "region"} {
        continue
      }
      set length [expr {double([llength $flops]) / [dict get $shares $key]}]
      if {$length > $best_length} {
        set best $key
        set best_length $length
      }
    }
    if {$best eq ""} {
      break
    }
    dict incr shares $best
    incr left -1
  }
  return $shares
}

# PARTITION
# Recursive bisection along the longer side gives compact clusters of
# nearly equal size.
proc bisect {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set first [expr {$count / 2}]
  set split [expr {round([llength $sorted] * double($first) / $count)}]
  return [concat \
    [bisect [lrange $sorted 0 [expr {$split - 1}]] $first] \
    [bisect [lrange $sorted $split end] [expr {$count - $first}]]]
}

# ORDER
# A chain climbs the left half of its cluster and comes down the right half,
# in serpentine bands, so that both of its ends lie near the south edge.
proc serpentine {points upward} {
  if {[llength $points] == 0} {
    return {}
  }
  set bands [expr {max(1, int(sqrt([llength $points]) / 2))}]
  set ys [lmap point $points {lindex $point 2}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set step [expr {([tcl::mathfunc::max {*}$ys] - $y0) / $bands + 1e-6}]
  set rows [dict create]
  foreach point $points {
    set band [expr {int(([lindex $point 2] - $y0) / $step)}]
    dict lappend rows $band $point
  }
  set order {}
  set bands_in_order [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set bands_in_order [lreverse $bands_in_order]
  }
  set forward 1
  foreach band $bands_in_order {
    set row [lsort -real -index 1 [dict get $rows $band]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  return $order
}

proc chain_order {points} {
  set sorted [lsort -real -index 1 $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $sorted $half end] 0]]
}

# NETLIST EDITS
proc port_net {name} {
  set block [block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc remove_if_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [net_driver $net]
    if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      remove_if_unloaded [$driver getInst]
    }
  }
}

# The scan output is driven from the chain's last net by a buffer, or by an
# inverter where the chain holds an odd number of flops. Each scan flop gives
# its scan input inverted on QN, so every chain then shifts out what it took
# in. A buffer that synthesis left on the port is reused, and its constant
# input cell is removed.
proc drive_scan_output {port tail x y invert} {
  set master [[ord::get_db] findMaster [expr {$invert ? $::scan_output_inverter : $::scan_output_buffer}]]
  set net [port_net $port]
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[is_buffer $inst] && $input ne "NULL"} {
      set old [$input getNet]
      $input connect $tail
      if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        remove_if_unloaded [[net_driver $old] getInst]
      }
      $inst swapMaster $master
      return $inst
    }
    $driver disconnect
    remove_if_unloaded $inst
  }
  set buffer [new_cell [$master getName] "${port}_driver" $x $y]
  [$buffer findITerm A] connect $tail
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc clamp_enable_net {} {
  foreach inst [[block] getInsts] {
    if {[string match u_clamp.* [$inst getName]] && [[$inst getMaster] getName] eq $::clamp_master} {
      return [[$inst findITerm B] getNet]
    }
  }
  error "scan: no clamp cell found for the region chains"
}

# SCAN ENABLE TREE
# Loads are taken in chain order, so each buffer serves flops that lie
# together. Region loads get buffers of their own inside the fence.
proc buffer_scan_enable {loads prefix region} {
  set level 0
  set index 0
  while {[llength $loads] > 1 || $level == 0} {
    incr level
    set next {}
    for {set start 0} {$start < [llength $loads]} {incr start $::scan_fanout} {
      set chunk [lrange $loads $start [expr {$start + $::scan_fanout - 1}]]
      set x 0.0
      set y 0.0
      foreach iterm $chunk {
        lassign [instance_center [$iterm getInst]] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
      }
      set x [expr {$x / [llength $chunk]}]
      set y [expr {$y / [llength $chunk]}]
      set buffer [new_cell $::scan_buffer ${prefix}_${level}_$index $x $y]
      incr index
      set net [odb::dbNet_create [block] [$buffer getName]_out]
      [$buffer findITerm A] connect [[lindex $chunk 0] getNet]
      [$buffer findITerm Y] connect $net
      foreach iterm $chunk {
        $iterm connect $net
      }
      if {$region} {
        [fence_group] addInst $buffer
      }
      lappend next [$buffer findITerm A]
    }
    set loads $next
  }
  return $index
}

# CLOCK GATES
# Synthesis ties the test enable of the clock gates that it infers low. In
# shift every flop behind them must be clocked, so their test enables join
# scan_en. The region's own gate keeps its test enable on test_mode.
proc tied_clock_gates {} {
  set gates {}
  foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      error "scan: clock gate [$inst getName] has no test enable"
    }
    set driver [net_driver $net]
    if {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# The procedures above serve the floorplan too. The stitch runs only as its
# own stage.
if {[env_or PNR_STEP ""] ne "stitch"} {
  return
}

# STITCH
stage_start 2_stitch
set_thread_count $thread_count
read_stage 2_place
set block [block]

set roots [dict create]
set groups [dict create]
foreach flop [scan_flops] {
  set clock [clock_root [[$flop findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan: no clock port found for [$flop getName]"
  }
  dict set roots [$flop getName] $clock
  set domain [expr {[in_region $flop] ? "region" : "always_on"}]
  lassign [instance_center $flop] x y
  dict lappend groups [list $domain $clock] [list $flop $x $y]
}
set shares [chain_shares $groups $scan_chain_count $scan_region_chains $scan_max_length]

set chains {}
dict for {key points} $groups {
  foreach cluster [bisect $points [dict get $shares $key]] {
    lappend chains [list $key $cluster]
  }
}

# Chains are given ports in the order of their clusters along x, the order
# of the port pairs along the south edge.
set ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin] port_x
  lappend ports [list $chain [microns $port_x]]
}
set ports [lsort -real -index 1 $ports]
set placed_chains {}
foreach entry $chains {
  lassign $entry key cluster
  set xs [lmap point $cluster {lindex $point 1}]
  lappend placed_chains [list $key $cluster [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
}
set placed_chains [lsort -real -index 2 $placed_chains]

set enable_loads [dict create]
set table [open $build_dir/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tdomain\tclock\tscan_in_inverted"
set summary {}
set clamp_net [clamp_enable_net]
lassign [fence_box] fence_x0 fence_y0 fence_x1 fence_y1
foreach entry $placed_chains port $ports {
  lassign $entry key cluster
  lassign $key domain clock
  lassign $port chain port_x
  set order [lmap point [chain_order $cluster] {lindex $point 0}]

  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [first_sync_stage [lindex $order $last] $clock $roots]} {
    set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
    incr last -1
  }
  if {[first_sync_stage [lindex $order end] $clock $roots]} {
    error "scan: chain $chain can only end on a synchronizer"
  }

  set net [port_net "scan_in\[$chain\]"]
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
    incr position
    puts $table [format "%d\t%d\t%s\t%s\t%s\t%d" $chain $position [$flop getName] $domain $clock [expr {$position % 2}]]
    dict lappend enable_loads $domain [$flop findITerm SE]
  }

  # A region chain leaves the region through a clamp of its own, as every
  # other region output does.
  lassign [instance_center [lindex $order end]] tail_x tail_y
  if {$domain eq "region"} {
    # The brackets are escaped as in the names that the netlist reader
    # gives, so that the DEF, the netlist and extraction name the cell alike.
    set clamp [new_cell $clamp_master "u_clamp.g_scan\\\[$chain\\\].u_and" $tail_x [expr {$fence_y0 - 1.0}]]
    [$clamp findITerm A] connect $net
    [$clamp findITerm B] connect $clamp_net
    set net [odb::dbNet_create $block "u_clamp.scan_out_$chain"]
    [$clamp findITerm Y] connect $net
  }
  set odd [expr {[llength $order] % 2}]
  drive_scan_output "scan_out\[$chain\]" $net $port_x [expr {[lindex [core_box] 1] + 0.5}] $odd
  lappend summary [list $chain $domain $clock [llength $order] $odd]
}
close $table

set table [open $build_dir/scan_summary.tsv w]
puts $table "chain\tdomain\tclock\tlength\toutput_inverter"
foreach row [lsort -integer -index 0 $summary] {
  puts $table [join $row \t]
  puts "scan: chain [join $row { }]"
}
close $table

# Gate test enables are taken in the same location order as a chain, so
# that each buffer of the enable tree serves gates that lie together.
set scan_enable_net [port_net $scan_enable_port]
set gate_points [dict create]
foreach gate [tied_clock_gates] {
  set domain [expr {[in_region $gate] ? "region" : "always_on"}]
  lassign [instance_center $gate] x y
  dict lappend gate_points $domain [list $gate $x $y]
}
set gate_count 0
dict for {domain points} $gate_points {
  foreach point [chain_order $points] {
    set pin [[lindex $point 0] findITerm SE]
    set tie [[net_driver [$pin getNet]] getInst]
    $pin connect $scan_enable_net
    remove_if_unloaded $tie
    dict lappend enable_loads $domain $pin
    incr gate_count
  }
}
puts "scan: $gate_count clock gates take their test enable from $scan_enable_port"

# SCAN ENABLE
set enable_buffers 0
dict for {domain loads} $enable_loads {
  if {$domain eq "region"} {
    incr enable_buffers [buffer_scan_enable $loads u_dir.scan_en_buffer 1]
  } else {
    incr enable_buffers [buffer_scan_enable $loads scan_en_buffer 0]
  }
}
puts "scan: $enable_buffers scan enable buffers"

connect_supplies
save_stage 2_stitch
set figures [design_figures]
dict set figures scan_chains [llength $summary]
dict set figures scan_longest [tcl::mathfunc::max {*}[lmap row $summary {lindex $row 3}]]
dict set figures scan_enable_buffers $enable_buffers
dict set figures scan_clock_gates $gate_count
write_stage_report 2_stitch $figures
