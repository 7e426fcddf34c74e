source [file join [file dirname [info script]] .. flow dia setup.tcl]
source [file join [file dirname [info script]] .. flow dia post_place.tcl]

# TARGETS
# These are the specification's figures, kept here apart from the flow's
# settings so that the settings are held to them.
set spec_utilization 0.54
set spec_aspect 1.5
set spec_top_signal_layer M7
set spec_chains 28
set spec_chain_length 700
set spec_sides {
  west {fill_valid fill_ready fill_data* inv_valid inv_ready inv_data*}
  east {eg_valid eg_ready eg_data*}
  south {clk rst_n apb_* pm_sleep_req pm_sleep_ack scan_en test_mode scan_in* scan_out*}
}

# The floorplan meets 54% within 0.1 point from the netlist. Placement may
# add up to 1.5 points of buffers (timing repair in global placement, the
# scan enable tree and the scan output buffers); more means the netlist
# missed its clock by far and the outline should be sized again.
set utilization_below 0.005
set utilization_above 0.015
set aspect_tolerance 0.005
set clock_pin_offset 0.05 ;# of the die width, from the middle of the south edge

set checks [split [env_or CHECK_ONLY "outline,utilization,settings,halos,pins,macros,fence,supply,chains,clock_gates,layers"] ,]
set failures 0
proc fail {check message} {
  puts "FAIL $check: $message"
  incr ::failures
}
proc pass {check message} {
  puts "pass $check: $message"
}
proc wanted {check} {
  return [expr {$check in $::checks}]
}

# INPUTS
set def [env_or CHECK_DEF $build_dir/3_detail_place.def]
foreach file [concat [list $def $tech_lef] $cell_lefs $macro_lefs] {
  if {![file readable $file]} {
    puts "FAIL inputs: cannot read $file"
    exit 1
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def
set block [block]
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# OUTLINE
if {[wanted outline]} {
  set aspect [expr {$die_width / $die_height}]
  if {abs($aspect - $spec_aspect) > $aspect_tolerance * $spec_aspect} {
    fail outline [format "die %.3f x %.3f um is %.4f:1, not 3:2" $die_width $die_height $aspect]
  } else {
    pass outline [format "die %.3f x %.3f um, %.4f:1" $die_width $die_height $aspect]
  }
}

# UTILIZATION
if {[wanted utilization]} {
  set figures [design_figures]
  set utilization [expr {[dict get $figures utilization_pct] / 100.0}]
  if {$utilization < $spec_utilization - $utilization_below || $utilization > $spec_utilization + $utilization_above} {
    fail utilization [format "%.2f%% of the core, outside %.1f%% to %.1f%%" [expr {100 * $utilization}] \
      [expr {100 * ($spec_utilization - $utilization_below)}] [expr {100 * ($spec_utilization + $utilization_above)}]]
  } else {
    pass utilization [format "%.2f%% of the core" [expr {100 * $utilization}]]
  }
}

# FLOW SETTINGS
proc top_layer {range} {
  return [lindex [split $range -] end]
}
proc layer_number {name} {
  return [string range $name 1 end]
}
if {[wanted settings]} {
  if {abs($target_utilization - $spec_utilization) > 1e-9 || abs($die_aspect - $spec_aspect) > 1e-9} {
    fail settings "target utilization $target_utilization and aspect $die_aspect differ from the specification"
  }
  foreach {name range} [list signal $signal_layers clock $clock_layers] {
    if {[layer_number [top_layer $range]] > [layer_number $spec_top_signal_layer]} {
      fail settings "$name layers $range reach above $spec_top_signal_layer"
    }
  }
  if {$scan_chain_count != $spec_chains || $scan_max_length > $spec_chain_length} {
    fail settings "scan settings $scan_chain_count chains of $scan_max_length differ from the specification"
  }
  foreach side {west east south} {
    if {[lsort [set pins_$side]] ne [lsort [dict get $spec_sides $side]]} {
      fail settings "$side pins [set pins_$side] differ from the specification"
    }
  }
  if {$failures == 0} {
    pass settings "utilization, aspect, layers, scan and pin sides as specified"
  }
}

# MACRO KEEP-OUTS
proc grown {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}
set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend macros $inst
  }
}
if {[wanted halos]} {
  set intruders 0
  foreach macro $macros {
    set keepout [grown [instance_box $macro] [expr {$macro_halo - 0.01}]]
    foreach inst [$block getInsts] {
      if {$inst eq $macro || ![$inst isPlaced]} {
        continue
      }
      if {[overlaps [instance_box $inst] $keepout]} {
        if {$intruders < 5} {
          fail halos "[$inst getName] lies within $macro_halo um of [$macro getName]"
        }
        incr intruders
      }
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      if {[overlaps $row_box $keepout]} {
        fail halos "row [$row getName] runs into the keep-out of [$macro getName]"
      }
    }
  }
  if {$intruders == 0} {
    pass halos "no cell within $macro_halo um of the [llength $macros] macros"
  } else {
    puts "  $intruders cells in keep-outs"
  }
}

# PIN SIDES
proc pin_side {bterm} {
  lassign [die_box] x0 y0 x1 y1
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
  set side ""
  set best 1e30
  foreach {name distance} $distances {
    if {$distance < $best} {
      set best $distance
      set side $name
    }
  }
  return [list $side $x $y]
}
if {[wanted pins]} {
  set wrong 0
  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set expected ""
    dict for {side patterns} $spec_sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set expected $side
        }
      }
    }
    if {[llength [$bterm getBPins]] == 0} {
      fail pins "$name has no pin shape"
      incr wrong
      continue
    }
    lassign [pin_side $bterm] side x y
    incr placed
    if {$expected eq ""} {
      fail pins "$name belongs to no interface"
      incr wrong
    } elseif {$side ne $expected} {
      fail pins [format "%s sits on the %s edge at %.2f %.2f, not on the %s edge" $name $side $x $y $expected]
      incr wrong
    }
    if {$name eq "clk" && abs($x - ($die_x0 + $die_x1) / 2.0) > $clock_pin_offset * $die_width} {
      fail pins [format "clk at x %.2f is not at the middle of the south edge" $x]
      incr wrong
    }
  }
  if {$wrong == 0} {
    pass pins "$placed pins on their interface's edge"
  }
}

# MACROS
proc macro_role {name} {
  if {[string match *tag_sram* $name]} {
    return tag
  } elseif {[string match *sharer_sram* $name]} {
    return sharer
  }
  return queue
}
if {[wanted macros]} {
  set wrong 0
  set expected_orient {tag MY sharer R0 queue {R0 MY}}
  set grid [[ord::get_db] getTech]
  set manufacturing [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
  foreach macro $macros {
    set name [$macro getName]
    set orient [$macro getOrient]
    set allowed [dict get $expected_orient [macro_role $name]]
    if {$orient ni $allowed} {
      fail macros "$name is $orient, expected $allowed"
      incr wrong
    }
    lassign [$macro getLocation] x y
    if {$x % $manufacturing || $y % $manufacturing} {
      fail macros "$name is off the manufacturing grid"
      incr wrong
    }
    lassign [core_box] core_x0 core_y0
    if {($x - [dbu $core_x0]) % [dbu $site_width] || ($y - [dbu $core_y0]) % [dbu $row_height]} {
      fail macros "$name is off the placement sites"
      incr wrong
    }
    lassign [instance_box $macro] x0 y0 x1 y1
    if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
      fail macros "$name lies outside the die"
      incr wrong
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail macros "$name is not fixed ([$macro getPlacementStatus])"
      incr wrong
    }
    foreach other $macros {
      if {$other ne $macro && [overlaps [instance_box $macro] [instance_box $other]]} {
        fail macros "$name overlaps [$other getName]"
        incr wrong
      }
    }
  }
  if {[llength $macros] != 12} {
    fail macros "[llength $macros] macros, expected 12"
    incr wrong
  }
  if {$wrong == 0} {
    pass macros "12 macros, tags MY, sharers R0, queues R0 or MY, fixed, on sites and apart"
  }
}

# FENCE
if {[wanted fence] || [wanted supply] || [wanted clock_gates]} {
  set region [$block findRegion $region_name]
  if {$region eq "NULL" || [$block findGroup $region_name] eq "NULL"} {
    fail fence "no region and group $region_name"
  } else {
    set box [fence_box]
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      fail fence "region $region_name is [$region getRegionType], not exclusive"
    }
  }
}
if {[wanted fence] && [info exists box]} {
  set outside 0
  set strangers 0
  set unfenced 0
  set members 0
  foreach inst [$block getInsts] {
    if {[is_macro $inst] || [is_physical $inst]} {
      continue
    }
    lassign [instance_box $inst] x0 y0 x1 y1
    set within [expr {[inside_box $x0 $y0 $box] && [inside_box $x1 $y1 $box]}]
    set touches [overlaps [instance_box $inst] $box]
    set name [$inst getName]
    if {[string match $region_instance_pattern $name] && ![in_region $inst]} {
      if {$unfenced < 5} {
        fail fence "$name is not in the region's group"
      }
      incr unfenced
    }
    if {[in_region $inst]} {
      incr members
      if {!$within} {
        if {$outside < 5} {
          fail fence [format "%s lies outside the fence at %.2f %.2f" $name $x0 $y0]
        }
        incr outside
      }
    } elseif {$touches} {
      if {$strangers < 5} {
        fail fence [format "%s is no region cell but lies in the fence at %.2f %.2f" $name $x0 $y0]
      }
      incr strangers
    }
  }
  foreach macro $macros {
    set inside_fence [overlaps [instance_box $macro] $box]
    set named [string match $region_instance_pattern [$macro getName]]
    if {$inside_fence != $named} {
      fail fence "[$macro getName] is on the wrong side of the fence"
      incr strangers
    }
  }
  if {$outside + $strangers + $unfenced == 0} {
    pass fence "$members region cells inside the fence, no other cell in it"
  } else {
    puts "  $unfenced unfenced, $outside outside, $strangers strangers"
  }
}

# SUPPLY
if {[wanted supply] && [info exists box]} {
  set wrong 0
  set counted 0
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm $power_net]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[is_macro $inst]} {
      set inside [string match $region_instance_pattern [$inst getName]]
    } elseif {[is_physical $inst]} {
      lassign [instance_center $inst] x y
      set inside [inside_box $x $y $box]
    } else {
      set inside [in_region $inst]
    }
    set expected [expr {$inside ? $region_power_net : $power_net}]
    set net [$iterm getNet]
    set actual [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    if {$actual ne $expected} {
      if {$wrong < 5} {
        fail supply "[$inst getName] has its supply on $actual, expected $expected"
      }
      incr wrong
    }
    incr counted
  }
  if {$wrong == 0} {
    pass supply "$counted supply pins on the rail of their side"
  } else {
    puts "  $wrong supply pins on the wrong rail"
  }
}

# SCAN CHAINS
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# The scan inputs that a net reaches, also through buffers and inverters
# that repair put on the way.
proc scan_loads {net {depth 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {$depth < 4 && [$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $loads
}

# Through the clamp and the output buffer or inverter, a chain's last net
# reaches the scan output port.
proc reaches_port {net port} {
  for {set depth 0} {$depth < 4} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" && ([is_buffer $inst] || [string match u_clamp.* [$inst getName]])} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set next [$out getNet]
          }
        }
      }
    }
    if {$next eq ""} {
      return 0
    }
    set net $next
  }
  return 0
}

if {[wanted chains]} {
  set wrong 0
  set chains 0
  set region_chains 0
  set lengths {}
  set on_chain [dict create]
  for {set chain 0} {$chain < $spec_chains} {incr chain} {
    set port "scan_in\[$chain\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail chains "$port is missing or unconnected"
      incr wrong
      continue
    }
    set net [$bterm getNet]
    set length 0
    set sides {}
    set clocks {}
    set last ""
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] == 0} {
        break
      }
      if {[llength $loads] > 1} {
        fail chains "chain $chain forks at net [$net getName]"
        incr wrong
        break
      }
      set flop [[lindex $loads 0] getInst]
      if {[dict exists $on_chain [$flop getName]]} {
        fail chains "chain $chain loops back at [$flop getName]"
        incr wrong
        break
      }
      dict set on_chain [$flop getName] $chain
      incr length
      lappend sides [in_region $flop]
      lappend clocks [clock_port [[$flop findITerm CLK] getNet]]
      set last $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    incr chains
    lappend lengths $length
    incr region_chains [expr {[lindex $sides 0] == 1}]
    if {$length == 0 || ![reaches_port $net "scan_out\[$chain\]"]} {
      fail chains "chain $chain ($length flops) does not reach scan_out\[$chain\]"
      incr wrong
    }
    if {$length > $spec_chain_length} {
      fail chains "chain $chain holds $length flops, over $spec_chain_length"
      incr wrong
    }
    if {[llength [lsort -unique $sides]] > 1} {
      fail chains "chain $chain crosses the region boundary"
      incr wrong
    }
    if {[llength [lsort -unique $clocks]] > 1} {
      fail chains "chain $chain mixes the clocks [lsort -unique $clocks]"
      incr wrong
    }
    if {$last ne ""} {
      set data [[$last findITerm D] getNet]
      if {$data ne "NULL"} {
        set source [net_driver $data]
        set from_port [expr {[llength [$data getBTerms]] > 0}]
        set from_other_clock [expr {$source ne "" && [[$source getInst] findITerm CLK] ne "NULL" &&
          [clock_port [[[$source getInst] findITerm CLK] getNet]] ne [lindex $clocks end]}]
        if {$from_port || $from_other_clock} {
          fail chains "chain $chain ends on [$last getName], a synchronizer's first stage"
          incr wrong
        }
      }
    }
  }
  set unchained 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $on_chain [$inst getName]]} {
      if {$unchained < 5} {
        fail chains "[$inst getName] is on no chain"
      }
      incr unchained
    }
  }
  if {$wrong + $unchained == 0} {
    pass chains "$chains chains ($region_chains in the region) of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, each on one side and one clock"
  }
}

# CLOCK GATES
proc region_side {inst} {
  if {[is_macro $inst]} {
    return [string match $::region_instance_pattern [$inst getName]]
  }
  return [in_region $inst]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_clamp {inst} {
  return [expr {[string match u_clamp.* [$inst getName]] && [regexp {^(AND2|OR2)} [[$inst getMaster] getName]]}]
}

proc gate_fault {message} {
  if {$::wrong < 5} {
    fail clock_gates $message
  }
  incr ::wrong
}

# Cells clocked by a gate, through the buffers of the tree and through the
# gates that it clocks in turn, which are listed too.
proc gated_cells {gate} {
  set cells {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
        continue
      }
      lappend cells $inst
      if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $cells
}

# The first region cell in the fan-in of a net, or the undriven net, found
# back through combinational cells. Registers, ports, tie cells and clamps
# end the search. Results are kept by net, since the enables share logic.
set enable_sources [dict create]
proc region_source {net} {
  set name [$net getName]
  if {[dict exists $::enable_sources $name]} {
    return [dict get $::enable_sources $name]
  }
  dict set ::enable_sources $name ""
  set source ""
  set driver [net_driver $net]
  if {$driver eq ""} {
    if {[llength [$net getBTerms]] == 0} {
      set source "undriven net $name"
    }
  } else {
    set inst [$driver getInst]
    if {[region_side $inst]} {
      set source "region cell [$inst getName]"
    } elseif {![is_clamp $inst] && ![is_sequential $inst] && ![is_macro $inst] && ![string match TIE* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set source [region_source [$iterm getNet]]
          if {$source ne ""} {
            break
          }
        }
      }
    }
  }
  dict set ::enable_sources $name $source
  return $source
}

if {[wanted clock_gates] && ![info exists box]} {
  fail clock_gates "no fence to place the gates against"
} elseif {[wanted clock_gates]} {
  set wrong 0
  set region_gates 0
  set always_on_gates 0
  set region_gate_seen 0
  foreach gate [$block getInsts] {
    if {![is_clock_gate $gate]} {
      continue
    }
    set name [$gate getName]
    lassign [instance_center $gate] x y
    set inside [inside_box $x $y $box]
    set supply [$gate findITerm $power_net]
    set supply [expr {$supply eq "NULL" || [$supply getNet] eq "NULL" ? "nothing" : [[$supply getNet] getName]}]
    set expected_supply [expr {$inside ? $region_power_net : $power_net}]
    set side [expr {$inside ? "inside" : "outside"}]
    if {$supply ne $expected_supply} {
      gate_fault "$name stands $side the fence and is supplied by $supply, not $expected_supply"
    }

    # The region's own gate stands outside the fence and clocks the region.
    set clocks_region $inside
    if {$name eq $region_clock_gate} {
      set region_gate_seen 1
      set clocks_region 1
      if {$inside} {
        gate_fault "$name, the region's clock gate, stands inside the fence"
      }
    }
    set cells [gated_cells $gate]
    if {[llength $cells] == 0} {
      gate_fault "$name clocks nothing"
    }
    foreach cell $cells {
      if {[region_side $cell] != $clocks_region} {
        gate_fault "$name stands $side the fence and clocks [expr {$clocks_region ? "the always-on" : "the region"}] cell [$cell getName]"
        break
      }
    }

    if {$inside} {
      incr region_gates
      continue
    }
    incr always_on_gates
    set enable [[$gate findITerm ENA] getNet]
    if {$enable eq "NULL"} {
      gate_fault "ENA of the always-on gate $name is unconnected"
    } elseif {[set source [region_source $enable]] ne ""} {
      gate_fault "ENA of the always-on gate $name depends on the $source, not through a clamp"
    }
  }
  if {!$region_gate_seen} {
    gate_fault "no region clock gate $region_clock_gate"
  }
  if {$wrong == 0} {
    pass clock_gates "$region_gates gates in the region on $region_power_net and $always_on_gates always-on on $power_net, each clocking its own side, and no always-on enable reaches a region cell but through a clamp"
  } else {
    puts "  $wrong clock gate faults"
  }
}

# ROUTING LAYERS
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && $layer ne ""} {
      lappend layers [$layer getName]
    }
  }
  return [lsort -unique $layers]
}

if {[wanted layers]} {
  set limit [layer_number $spec_top_signal_layer]
  set wrong 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[layer_number [[$shape getTechLayer] getName]] > $limit} {
          fail layers "pin [$bterm getName] on [[$shape getTechLayer] getName]"
          incr wrong
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach layer [wire_layers $net] {
      if {[layer_number $layer] > $limit} {
        fail layers "net [$net getName] is routed on $layer"
        incr wrong
      }
    }
    if {[llength [$net getSWires]] > 0} {
      fail layers "signal net [$net getName] has special wires"
      incr wrong
    }
  }
  if {$wrong == 0} {
    pass layers "signal pins and wires on $spec_top_signal_layer and below"
  }
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
