# DECK PATCHES
# The M4 and M5 shapes of every net, wires, router patches and via pads
# alike, for scripts/drc_patch.py: net, kind, layer and box in database
# units. Supply nets' shapes are marked svia and swire.
proc write_layer_shapes {path layers} {
  set out [open $path.new w]
  puts $out "# M4 and M5 shapes of every net, written by the fill stage (flow/dia/finish.tcl)"
  set count 0
  foreach net [[block] getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set walker [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $walker begin $wire
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[[$shape getVia] getBlockVia] getBoxes]}]
          lassign [$shape getViaXY] x y
          foreach box $boxes {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $layers} {
              continue
            }
            puts $out [join [list $name via [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] \t]
            incr count
          }
        } else {
          set layer [$shape getTechLayer]
          if {[$layer getName] ni $layers} {
            continue
          }
          set kind [expr {[$walker isPatch] ? "patch" : "wire"}]
          puts $out [join [list $name $kind [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
          incr count
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
        set kind [expr {[$box isVia] ? "svia" : "swire"}]
        foreach part $parts {
          set layer [$part getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ni $layers} {
            continue
          }
          puts $out [join [list $name $kind [$layer getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]] \t]
          incr count
        }
      }
    }
  }
  close $out
  file rename -force $path.new $path
  puts "shapes: $count of layers $layers written to $path"
  return $count
}

# Each patch is a rectangle of metal on one signal net, added to the net's
# wiring as the router adds its own patches: a path of one point with a
# rectangle about it, built in a scratch net and appended.
proc apply_deck_patches {path} {
  require_file $path "deck patches"
  set tech [[ord::get_db] getTech]
  set in [open $path]
  set lines [split [read $in] \n]
  close $in
  set count 0
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[lindex $fields 1] in {trim reroute}} {
      continue
    }
    if {[llength $fields] != 6} {
      error "deck patches: line not understood: $line"
    }
    lassign $fields name layer_name x0 y0 x1 y1
    set net [[block] findNet $name]
    set layer [$tech findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL" || [$net getWire] eq "NULL"} {
      error "deck patches: no routed net $name or no layer $layer_name"
    }
    set scratch [odb::dbNet_create [block] __deck_patch__]
    set scratch_wire [odb::dbWire_create $scratch]
    set encoder [odb::dbWireEncoder]
    $encoder begin $scratch_wire
    $encoder newPath $layer ROUTED
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    $encoder addPoint $x $y
    $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    $encoder end
    [$net getWire] append $scratch_wire
    odb::dbNet_destroy $scratch
    incr count
  }
  puts "deck patches: $count added from $path"
  return $count
}

# Each trim takes one cut out of a supply's via of two cuts at the given
# origin, on the side that scripts/drc_patch.py names, and ends the via's
# pad on M4 at the kept cut with the enclosure that it had there; the pad
# keeps its length by reaching as far past its other end. The
# trimmed via is a copy of the block's via under a new name, with its
# origin at the kept cut; the special wire's box is replaced by one of the
# copy there, so that every shape stays where the script judged it.
proc trimmed_via {via side trim_layer} {
  set name "[$via getName]_[string toupper [string index $side 0]]X"
  if {[info exists ::via_trim_copies] && [dict exists $::via_trim_copies $name]} {
    return [dict get $::via_trim_copies $name]
  }
  set cuts {}
  set pad ""
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      lappend cuts $box
    } elseif {[$layer getName] eq $trim_layer} {
      set pad $box
    }
  }
  if {$pad eq "" || [llength $cuts] < 2} {
    error "via trims: [$via getName] has no pad on $trim_layer or fewer than two cuts"
  }
  set pad_x [expr {([$pad xMin] + [$pad xMax]) / 2.0}]
  set pad_y [expr {([$pad yMin] + [$pad yMax]) / 2.0}]
  set kept {}
  foreach cut $cuts {
    set cut_x [expr {([$cut xMin] + [$cut xMax]) / 2.0}]
    set cut_y [expr {([$cut yMin] + [$cut yMax]) / 2.0}]
    switch $side {
      east {set goes [expr {$cut_x > $pad_x}]}
      west {set goes [expr {$cut_x < $pad_x}]}
      north {set goes [expr {$cut_y > $pad_y}]}
      south {set goes [expr {$cut_y < $pad_y}]}
    }
    if {!$goes} {
      lappend kept $cut
    }
  }
  if {[llength $kept] == 0 || [llength $kept] == [llength $cuts]} {
    error "via trims: [$via getName] has no cut to leave out on its $side side"
  }
  lassign [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]] x0 y0 x1 y1
  set cut_x0 [tcl::mathfunc::min {*}[lmap c $cuts {$c xMin}]]
  set cut_y0 [tcl::mathfunc::min {*}[lmap c $cuts {$c yMin}]]
  set cut_x1 [tcl::mathfunc::max {*}[lmap c $cuts {$c xMax}]]
  set cut_y1 [tcl::mathfunc::max {*}[lmap c $cuts {$c yMax}]]
  # The pad keeps its length, and so the technology's minimum area.
  switch $side {
    east {
      set cut [expr {$x1 - ([tcl::mathfunc::max {*}[lmap c $kept {$c xMax}]] + $x1 - $cut_x1)}]
      set x0 [expr {$x0 - $cut}]
      set x1 [expr {$x1 - $cut}]
    }
    west {
      set cut [expr {[tcl::mathfunc::min {*}[lmap c $kept {$c xMin}]] - ($cut_x0 - $x0) - $x0}]
      set x0 [expr {$x0 + $cut}]
      set x1 [expr {$x1 + $cut}]
    }
    north {
      set cut [expr {$y1 - ([tcl::mathfunc::max {*}[lmap c $kept {$c yMax}]] + $y1 - $cut_y1)}]
      set y0 [expr {$y0 - $cut}]
      set y1 [expr {$y1 - $cut}]
    }
    south {
      set cut [expr {[tcl::mathfunc::min {*}[lmap c $kept {$c yMin}]] - ($cut_y0 - $y0) - $y0}]
      set y0 [expr {$y0 + $cut}]
      set y1 [expr {$y1 + $cut}]
    }
  }
  # The copy's origin is the centre of its kept cuts, so that the via's
  # point lies inside each of its pads: the power grid analysis joins a
  # via to the shapes that hold its point.
  set dx [expr {([tcl::mathfunc::min {*}[lmap c $kept {$c xMin}]] + [tcl::mathfunc::max {*}[lmap c $kept {$c xMax}]]) / 2}]
  set dy [expr {([tcl::mathfunc::min {*}[lmap c $kept {$c yMin}]] + [tcl::mathfunc::max {*}[lmap c $kept {$c yMax}]]) / 2}]
  if {[[block] findVia $name] ne "NULL"} {
    error "via trims: the block already has a via $name"
  }
  set copy [odb::dbVia_create [block] $name]
  foreach box [$via getBoxes] {
    if {$box eq $pad} {
      odb::dbBox_create $copy [$box getTechLayer] [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 - $dx}] [expr {$y1 - $dy}]
    } elseif {$box ni $cuts || $box in $kept} {
      odb::dbBox_create $copy [$box getTechLayer] [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
        [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]
    }
  }
  dict set ::via_trim_copies $name [list $copy $dx $dy]
  return [list $copy $dx $dy]
}

proc apply_via_trims {path {trim_layer M4}} {
  require_file $path "deck patches"
  set in [open $path]
  set lines [split [read $in] \n]
  close $in
  set count 0
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line \t] name kind x y side via_name
    if {$kind ne "trim"} {
      continue
    }
    if {$side ni {east west north south}} {
      error "via trims: line not understood: $line"
    }
    set net [[block] findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      error "via trims: no supply net $name"
    }
    set found {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL" || [$via getName] ne $via_name} {
          continue
        }
        if {[$box getViaXY] eq [list $x $y]} {
          lappend found $swire $box $via
        }
      }
    }
    if {[llength $found] != 3} {
      error "via trims: [expr {[llength $found] / 3}] vias $via_name of $name at ($x, $y), not one"
    }
    lassign $found swire box via
    lassign [trimmed_via $via $side $trim_layer] copy dx dy
    set shape [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $copy [expr {$x + $dx}] [expr {$y + $dy}] $shape
    incr count
  }
  puts "via trims: $count supply vias trimmed from $path"
  return $count
}

# A marker that no patch or trim clears is left to the router. Each named
# net loses its wiring and is routed again while obstructions stand where
# its own shapes on the marker's layer were, within one track pitch of the
# marker, so that the new route keeps its end away from the spot. An
# obstruction over a neighbour's metal would make the router move that
# neighbour too, which no deck check has seen.
proc own_shapes_near {net layer box} {
  lassign $box x0 y0 x1 y1
  set found {}
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[[$shape getVia] getBlockVia] getBoxes]}]
      lassign [$shape getViaXY] x y
      set pieces {}
      foreach part $boxes {
        if {[$part getTechLayer] eq $layer} {
          lappend pieces [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      }
    } elseif {[$shape getTechLayer] eq $layer} {
      set pieces [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    } else {
      continue
    }
    foreach piece $pieces {
      lassign $piece a b c d
      if {$a <= $x1 && $c >= $x0 && $b <= $y1 && $d >= $y0} {
        lappend found $piece
      }
    }
  }
  return $found
}

proc reroute_deck_markers {path} {
  require_file $path "deck patches"
  set tech [[ord::get_db] getTech]
  set in [open $path]
  set lines [split [read $in] \n]
  close $in
  set nets {}
  set blocks {}
  foreach line $lines {
    set fields [split $line \t]
    if {$line eq "" || [string index $line 0] eq "#" || [lindex $fields 1] ne "reroute"} {
      continue
    }
    if {[llength $fields] != 7} {
      error "reroutes: line not understood: $line"
    }
    lassign $fields name kind layer_name x0 y0 x1 y1
    set net [[block] findNet $name]
    set layer [$tech findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL" || [$net getWire] eq "NULL"} {
      error "reroutes: no routed net $name or no layer $layer_name"
    }
    set margin [$layer getPitch]
    set pieces [own_shapes_near $net $layer \
      [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]]
    if {[llength $pieces] == 0} {
      error "reroutes: $name has no $layer_name shape at the marker"
    }
    foreach piece $pieces {
      lappend blocks [odb::dbObstruction_create [block] $layer {*}$piece]
    }
    lappend nets $net
  }
  if {[llength $nets] == 0} {
    return 0
  }
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
    puts "reroutes: [$net getName] routed again"
  }
  global_route -end_incremental
  set pin_keepouts [keep_m5_off_macro_pins]
  detailed_route -or_seed $::place_seed -verbose 1
  release_keepouts $pin_keepouts
  foreach obstruction $blocks {
    odb::dbObstruction_destroy $obstruction
  }
  return [llength $nets]
}
