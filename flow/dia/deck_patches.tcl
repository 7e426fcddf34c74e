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
    if {[llength [set fields [split $line \t]]] != 6} {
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
