# PATHS
set build_dir $::env(PNR_BUILD)
file mkdir $build_dir

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path what} {
  if {![file readable $path]} {
    error "missing $what: $path"
  }
}

# STAGE BOOKKEEPING
proc stage_start {name} {
  set ::stage_name $name
  set ::stage_clock [clock milliseconds]
  puts "STAGE $name"
}

proc stage_seconds {} {
  return [expr {([clock milliseconds] - $::stage_clock) / 1000.0}]
}

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  set sdc $::env(PNR_SDC)
  require_file $sdc "constraints"
  read_sdc $sdc
  source $::rc_script
  set_dont_use $::dont_use_cells

  # The clamps isolate every region output, so repair must not merge them
  # into other gates or move the region's drivers past them.
  set_dont_touch [get_cells {u_clamp.g_bit*}]
  set_layer_rc -layer M8 -resistance $::m8_resistance -capacitance 1e-10
  set_layer_rc -layer M9 -resistance $::m9_resistance -capacitance 1e-10
}

# ELECTRICAL REPAIR
# Each mode holds the static controls (scan_en, test_mode and the clamp
# enable) by case analysis, which leaves their nets without a slew, so that
# repair would pass over them. Sign-off checks slew on every net, so the holds
# are lifted for the repair; the caller reads the constraints again after it.
# The margins (percent of each limit) cover what the wires add beyond the
# estimate from placement or from the global routes.
proc repair_electrical {{parasitics placement} {slew_margin 0} {cap_margin 0}} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  unset_case_analysis [get_pins u_pwr_seq.clamp_open_q*/QN]
  estimate_parasitics -$parasitics
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}

proc read_stage {name} {
  set db $::build_dir/$name.odb
  require_file $db "database of stage $name"
  read_libraries
  read_db $db
  read_constraints
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog -remove_cells [list $::tap_master] $::build_dir/$name.v
}

# QUERIES
proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_physical {inst} {
  set type [[$inst getMaster] getType]
  return [expr {[string match CORE_WELLTAP* $type] || [string match CORE_SPACER* $type] || [string match ENDCAP* $type]}]
}

proc is_sequential {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc find_instance {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  return $inst
}

proc instance_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc instance_center {inst} {
  lassign [instance_box $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc inside_box {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc core_box {} {
  set rect [[block] getCoreArea]
  return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}

proc die_box {} {
  set rect [[block] getDieArea]
  return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# REGION MEMBERSHIP
proc fence_region {} {
  set region [[block] findRegion $::region_name]
  if {$region eq "NULL"} {
    error "region $::region_name not found"
  }
  return $region
}

proc fence_group {} {
  set group [[block] findGroup $::region_name]
  if {$group eq "NULL"} {
    error "group $::region_name not found"
  }
  return $group
}

proc fence_box {} {
  set box [lindex [[fence_region] getBoundaries] 0]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc in_region {inst} {
  set group [$inst getGroup]
  return [expr {$group ne "NULL" && [$group getName] eq $::region_name}]
}

proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![is_sequential $inst]}]
}

# Netlist cells belong to the region by name. A buffer or inverter added by
# a later step belongs to it if its driver is in the region, or if it stands
# inside the fence and drives region cells. Any other buffer leaves the region.
proc buffer_side {inst box} {
  set region_loads 0
  set driven_from_region 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [net_driver $net]
      if {$driver ne "" && [in_region [$driver getInst]]} {
        set driven_from_region 1
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [in_region [$load getInst]]} {
          incr region_loads
        }
      }
    }
  }
  lassign [instance_center $inst] x y
  set placed_inside [expr {[$inst isPlaced] && [inside_box $x $y $box]}]
  return [expr {$driven_from_region || ($placed_inside && $region_loads > 0)}]
}

proc fence_new_cells {} {
  set group [fence_group]
  set box [fence_box]
  set joined 0
  set left 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[block] getInsts] {
      if {[is_macro $inst] || [is_physical $inst]} {
        continue
      }
      set name [$inst getName]
      if {[string match $::region_instance_pattern $name]} {
        if {![in_region $inst]} {
          $group addInst $inst
          incr joined
          set changed 1
        }
        continue
      }
      if {[string match u_clamp.* $name] || [string match u_region_clock_gate.* $name] || ![is_buffer $inst]} {
        continue
      }
      set inside [buffer_side $inst $box]
      if {$inside && ![in_region $inst]} {
        $group addInst $inst
        incr joined
        set changed 1
      } elseif {!$inside && [in_region $inst]} {
        $group removeInst $inst
        incr left
        set changed 1
      }
    }
  }
  return [list $joined $left]
}

# Region cells, their taps and fill are joined to the region's rail here,
# because a global connection rule limited to a region was seen to leave them
# on the first rule's net without an error. Cells that left the region go
# back to the always-on rail.
proc connect_region_supply {} {
  set block [block]
  set region_net [$block findNet $::region_power_net]
  set core_net [$block findNet $::power_net]
  set box [fence_box]
  set count 0
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm $::power_net]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[is_macro $inst]} {
      set inside [string match $::region_instance_pattern [$inst getName]]
    } elseif {[is_physical $inst]} {
      lassign [instance_center $inst] x y
      set inside [expr {[$inst isPlaced] && [inside_box $x $y $box]}]
    } else {
      set inside [in_region $inst]
    }
    set net [expr {$inside ? $region_net : $core_net}]
    if {[$iterm getNet] ne $net} {
      $iterm connect $net
    }
    incr count $inside
  }
  return $count
}

proc connect_supplies {} {
  global_connect
  set count [connect_region_supply]
  puts "region supply: $count instances on $::region_power_net"
  return $count
}

# REPORTS
proc design_figures {} {
  set cells 0
  set cell_area 0.0
  set taps 0
  set tap_area 0.0
  set macros 0
  set macro_area 0.0
  set flops 0
  set region_cells 0
  foreach inst [[block] getInsts] {
    set area [master_area [$inst getMaster]]
    if {[is_macro $inst]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[is_physical $inst]} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[in_region $inst]} {
        incr region_cells
      }
    }
  }
  lassign [core_box] cx0 cy0 cx1 cy1
  lassign [die_box] dx0 dy0 dx1 dy1
  set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
  set utilization [expr {$core_area > 0 ? ($cell_area + $tap_area + $macro_area) / $core_area : 0}]
  return [dict create \
    cells $cells cell_area_um2 [format %.1f $cell_area] \
    region_cells $region_cells \
    taps $taps tap_area_um2 [format %.1f $tap_area] \
    macros $macros macro_area_um2 [format %.1f $macro_area] \
    die_width_um [format %.3f [expr {$dx1 - $dx0}]] die_height_um [format %.3f [expr {$dy1 - $dy0}]] \
    core_width_um [format %.3f [expr {$cx1 - $cx0}]] core_height_um [format %.3f [expr {$cy1 - $cy0}]] \
    utilization_pct [format %.2f [expr {100.0 * $utilization}]]]
}

proc write_stage_report {name figures} {
  dict set figures stage $name
  dict set figures seconds [stage_seconds]
  set json "\{"
  set first 1
  dict for {key value} $figures {
    if {!$first} {
      append json ",\n"
    }
    set first 0
    if {[string is double -strict $value]} {
      append json "  \"$key\": $value"
    } else {
      append json "  \"$key\": \"[string map {\\ \\\\ \" \\\"} $value]\""
    }
  }
  append json "\n\}\n"
  set out [open $::build_dir/$name.json w]
  puts -nonewline $out $json
  close $out
  puts "REPORT $name $figures"
}
