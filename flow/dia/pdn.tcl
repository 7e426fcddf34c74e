set block [block]

# NETS
proc supply_net {name type} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
  }
  $net setSpecial
  $net setSigType $type
  return $net
}

supply_net $power_net POWER
supply_net $region_power_net POWER
supply_net $ground_net GROUND
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
connect_supplies

# DOMAINS
set_voltage_domain -name Core -power $power_net -ground $ground_net
set_voltage_domain -name $region_name -region $region_name -power $region_power_net -ground $ground_net

# STANDARD CELL GRIDS
# The always-on grid and the region's grid are alike, so that the ground
# straps of both lie on the same tracks and meet at the fence.
proc strap {grid layer settings} {
  add_pdn_stripe -grid $grid -layer $layer \
    -width [dict get $settings width] -spacing [dict get $settings spacing] \
    -pitch [dict get $settings pitch] -offset [dict get $settings offset]
}

foreach {grid domain} [list core_grid Core region_grid $region_name] {
  define_pdn_grid -name $grid -voltage_domains $domain
  add_pdn_stripe -grid $grid -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid $grid -layer M2 -width $rail_width -followpins
  strap $grid M5 $m5_strap
  strap $grid M6 $m6_strap
  strap $grid M7 $m7_strap
  strap $grid M8 $m8_strap
  strap $grid M9 $m9_strap
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch
}

# MACRO GRIDS
set region_macros {}
set core_macros {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  if {[string match $region_instance_pattern [$inst getName]]} {
    lappend region_macros [$inst getName]
  } else {
    lappend core_macros [$inst getName]
  }
}
foreach {grid domain macros} [list region_macro_grid $region_name $region_macros core_macro_grid Core $core_macros] {
  define_pdn_grid -name $grid -macro -instances $macros -voltage_domains $domain \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid $grid -layers {M4 M5}
}

pdngen

# GROUND BRIDGES
# Each grid stops its straps short of the fence, which leaves the region's
# ground apart from the rest. The ground straps of both grids lie on the same
# tracks, so the gaps across the fence are filled with metal of the strap's
# own width.
proc bridge_ground_straps {layers} {
  set block [block]
  set ground [$block findNet $::ground_net]
  lassign [fence_box] rx0 ry0 rx1 ry1
  set edges [list [dbu $rx0] [dbu $ry0] [dbu $rx1]]
  set straps [dict create]
  foreach swire [$ground getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni $layers} {
        continue
      }
      if {[$layer getDirection] eq "VERTICAL"} {
        dict lappend straps [list $layer V [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
      } else {
        dict lappend straps [list $layer H [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set bridge [odb::dbSWire_create $ground ROUTED]
  set count 0
  dict for {key spans} $straps {
    lassign $key layer direction low high
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set start [lindex $spans [expr {$i - 1}] 1]
      set end [lindex $spans $i 0]
      if {$end <= $start || $end - $start > [dbu 12.0]} {
        continue
      }
      set across 0
      foreach edge $edges {
        if {$edge >= $start && $edge <= $end} {
          set across 1
        }
      }
      if {!$across} {
        continue
      }
      if {$direction eq "V"} {
        odb::dbSBox_create $bridge $layer $low $start $high $end STRIPE
      } else {
        odb::dbSBox_create $bridge $layer $start $low $end $high STRIPE
      }
      incr count
    }
  }
  return $count
}

set bridges [bridge_ground_straps {M5 M6 M7 M8 M9}]
puts "power grid: $bridges ground bridges across the fence"

foreach net [list $power_net $region_power_net $ground_net] {
  check_power_grid -net $net -floorplanning -dont_require_terminals -error_file $build_dir/1_floorplan.$net.grid.rpt
}

# BUMPS
# Sites lie on a square array and alternate between ground and a supply; a
# supply site inside the fence feeds the region. The array's offset is
# chosen below. Each pad feeds its net where that net's top straps pass
# under it.
proc bump_sites {offset_x offset_y ground_parity} {
  lassign [core_box] x0 y0 x1 y1
  set region [fence_box]
  set half [expr {$::bump_pad / 2.0}]
  set sites {}
  for {set i 0} {$offset_x + $i * $::bump_pitch <= $x1} {incr i} {
    set x [expr {$offset_x + $i * $::bump_pitch}]
    if {$x < $x0} {
      continue
    }
    for {set j 0} {$offset_y + $j * $::bump_pitch <= $y1} {incr j} {
      set y [expr {$offset_y + $j * $::bump_pitch}]
      if {$y < $y0} {
        continue
      }
      if {($i + $j) % 2 == $ground_parity} {
        set net $::ground_net
      } elseif {[inside_box $x $y $region]} {
        set net $::region_power_net
      } else {
        set net $::power_net
      }
      set whole [expr {[inside_box [expr {$x - $half}] [expr {$y - $half}] $region] && [inside_box [expr {$x + $half}] [expr {$y + $half}] $region]}]
      lappend sites [list $net $x $y $whole]
    }
  }
  return $sites
}

# The straps of each supply on the bump layer, as {x y0 y1} in microns.
proc top_straps {net} {
  set straps {}
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::bump_layer} {
        continue
      }
      lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
  return $straps
}

# The area that each supply serves, sampled on a square grid: ground the
# whole core, the region's supply the fence, the always-on supply the rest.
proc supply_samples {step} {
  lassign [core_box] x0 y0 x1 y1
  set region [fence_box]
  set samples [dict create]
  for {set x [expr {$x0 + $step / 2.0}]} {$x < $x1} {set x [expr {$x + $step}]} {
    for {set y [expr {$y0 + $step / 2.0}]} {$y < $y1} {set y [expr {$y + $step}]} {
      dict lappend samples $::ground_net [list $x $y]
      if {[inside_box $x $y $region]} {
        dict lappend samples $::region_power_net [list $x $y]
      } else {
        dict lappend samples $::power_net [list $x $y]
      }
    }
  }
  return $samples
}

# Static drop grows with the distance from a cell to the nearest pad of its
# supply. The array is chosen first for the shortest such distance over all
# three supplies (to the micron), counting only pads that a strap of their
# net passes under, then for the most region pads held whole, then for the
# most region and always-on pads.
proc choose_bump_array {} {
  set half [expr {$::bump_pad / 2.0}]
  set straps [dict create]
  foreach net [list $::power_net $::region_power_net $::ground_net] {
    dict set straps $net [top_straps $net]
  }
  set samples [supply_samples $::bump_reach_step]
  set best {}
  set best_score {}
  for {set parity 0} {$parity < 2} {incr parity} {
    for {set ox 0.0} {$ox < $::bump_pitch} {set ox [expr {$ox + 1.0}]} {
      for {set oy 0.0} {$oy < $::bump_pitch} {set oy [expr {$oy + 1.0}]} {
        set whole 0
        set region_pads 0
        set core_pads 0
        set pads [dict create]
        foreach site [bump_sites $ox $oy $parity] {
          lassign $site net x y inside
          set fed 0
          foreach strap [dict get $straps $net] {
            lassign $strap strap_x strap_y0 strap_y1
            if {abs($strap_x - $x) <= $half && $strap_y1 >= $y - $half && $strap_y0 <= $y + $half} {
              set fed 1
              break
            }
          }
          if {!$fed} {
            continue
          }
          dict lappend pads $net [list $x $y]
          if {$net eq $::region_power_net} {
            incr region_pads
            incr whole $inside
          } elseif {$net eq $::power_net} {
            incr core_pads
          }
        }
        set reach 0.0
        dict for {net points} $samples {
          if {![dict exists $pads $net]} {
            set reach 1e9
            break
          }
          foreach point $points {
            lassign $point px py
            set nearest 1e9
            foreach pad [dict get $pads $net] {
              lassign $pad x y
              set d [expr {hypot($x - $px, $y - $py)}]
              if {$d < $nearest} {
                set nearest $d
              }
            }
            if {$nearest > $reach} {
              set reach $nearest
            }
          }
        }
        set score [list [expr {-round($reach)}] $whole $region_pads $core_pads]
        if {$best_score eq "" || [better $score $best_score]} {
          set best_score $score
          set best [list $ox $oy $parity]
        }
      }
    }
  }
  puts [format "bumps: farthest cell %d um from a pad of its supply" [expr {-[lindex $best_score 0]}]]
  return $best
}

# Lexical comparison of two score lists, larger first.
proc better {score other} {
  foreach a $score b $other {
    if {$a > $b} {
      return 1
    } elseif {$a < $b} {
      return 0
    }
  }
  return 0
}

proc feed_points {net x y} {
  set half [expr {$::bump_pad / 2.0}]
  set points {}
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::bump_layer} {
        continue
      }
      set strap_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set strap_y0 [microns [$box yMin]]
      set strap_y1 [microns [$box yMax]]
      if {abs($strap_x - $x) > $half || $strap_y1 < $y - $half || $strap_y0 > $y + $half} {
        continue
      }
      set point_y [expr {min(max($y, $strap_y0), $strap_y1)}]
      lappend points [list $strap_x $point_y]
    }
  }
  return $points
}

lassign [choose_bump_array] bump_x bump_y bump_parity
set sources [dict create]
set pads [dict create]
foreach site [bump_sites $bump_x $bump_y $bump_parity] {
  lassign $site net x y
  set points [feed_points $net $x $y]
  if {[llength $points] == 0} {
    continue
  }
  dict lappend pads $net [list $x $y]
  foreach point $points {
    dict lappend sources $net $point
  }
}
foreach net [list $power_net $region_power_net $ground_net] {
  if {![dict exists $pads $net]} {
    error "bumps: no pad feeds $net"
  }
  puts [format "bumps: %s %d pads, %d feed points" $net [llength [dict get $pads $net]] [llength [dict get $sources $net]]]
}
puts [format "bumps: array offset %.1f %.1f um, ground parity %d" $bump_x $bump_y $bump_parity]

set out [open $build_dir/power_sources.toml w]
puts $out "\[power\]"
dict for {net points} $sources {
  set items [lmap point $points {format {["%s", %.3f, %.3f]} $bump_layer {*}$point}]
  puts $out "sources.$net = \[[join $items {, }]\]"
}
close $out
set out [open $build_dir/bumps.tsv w]
puts $out "net\tx_um\ty_um"
dict for {net sites} $pads {
  foreach site $sites {
    puts $out [format "%s\t%.3f\t%.3f" $net {*}$site]
  }
}
close $out
