# The macros are read from run-time copies of their Liberty with zeroed
# power tables, and scripts/power_split.py adds their specified power.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FAIL power_split: $name is not set"
    exit 1
  }
  return $default
}

proc fail {message} {
  puts "FAIL power_split: $message"
  exit 1
}

set def [setting POWER_DEF]
set spef [setting POWER_SPEF]
set sdc [setting POWER_SDC]
set views [setting POWER_VIEWS]
set activity [setting POWER_ACTIVITY]
set out [setting POWER_OUT]
set threads [setting POWER_THREADS 4]
set platform [setting POWER_PLATFORM $::env(FLOW_HOME)/platforms/asap7]

# INPUTS
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set lefs [list $tech_lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_128x64.lef
# The typical corner: every cell group of the three threshold flavours, as
# the hand-off's typical models read them.
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
  }
}
if {[llength $libs] != 15} {
  fail "found [llength $libs] typical Liberty files of the kit, expected 15"
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  lappend libs $views/$macro.lib
}
foreach file [concat $lefs $libs [list $def $spef $sdc $activity]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
# The macro copies must be the zeroed ones: the specified power is added
# later and must not be counted twice.
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  set handle [open $views/$macro.lib]
  set text [read $handle]
  close $handle
  if {![string match "*power zeroed*" [string range $text 0 400]]} {
    fail "$views/$macro.lib is not a copy with zeroed power tables (scripts/macro_views.py)"
  }
}
file mkdir $out
set_thread_count $threads

foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# ACTIVITY
# The simulator counts each net of the design. Every pin on a net takes the
# net's toggle density and duty, top-level input ports included (sign-off:
# 'the activity of 95% of the pins, clock pins included').
set handle [open $activity]
gets $handle first
if {![regexp {window_from_ns (\S+) window_to_ns (\S+) duration_ns (\S+)} $first -> from_ns to_ns duration_ns]} {
  fail "no window in $activity"
}
set net_activity [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name density duty
  dict set net_activity $name [list $density $duty]
}
close $handle

set nets_found 0
set nets_missing {}
set pins_set 0
foreach net [get_nets *] {
  set name [get_full_name $net]
  if {![dict exists $net_activity $name]} {
    if {[lsearch -exact {VDD VSS VDD_DIR} $name] < 0} {
      lappend nets_missing $name
    }
    continue
  }
  incr nets_found
  lassign [dict get $net_activity $name] density duty
  foreach pin [get_pins -quiet -of_objects $net] {
    sta::set_power_pin_activity $pin $density $duty
    incr pins_set
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && [dict exists $net_activity $name]} {
    lassign [dict get $net_activity $name] density duty
    sta::set_power_pin_activity [sta::get_port_pin $port] $density $duty
    incr pins_set
  }
}
puts "activity: $nets_found nets of the layout annotated, [llength $nets_missing] without activity, $pins_set pins set"
if {[llength $nets_missing] > 0} {
  puts "nets without activity (first 20): [lrange $nets_missing 0 19]"
}

# COVERAGE
# Every non-supply pin of a cell with Liberty, and the clock pins of the
# registers and macros among them.
set pins_all 0
set pins_annotated 0
set pins_clock_equal 0
set pins_clock_unequal 0
set clock_unequal {}
set unannotated {}
foreach inst [get_cells *] {
  set cell [get_property $inst liberty_cell]
  if {$cell eq "" || $cell eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    incr pins_all
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "user" || $origin eq "saif" || $origin eq "vcd"} {
      incr pins_annotated
      continue
    }
    # OpenSTA keeps the ideal clock on clock-network pins that no gate
    # separates from the clock port. Those count when the workload measured
    # the same toggle rate on the pin's net.
    set net [get_nets -quiet -of_objects $pin]
    set name [expr {$net eq "" ? "" : [get_full_name $net]}]
    if {$origin eq "clock" && [dict exists $net_activity $name]} {
      set measured [lindex [dict get $net_activity $name] 0]
      set ideal $density
      if {$measured > 0 && abs($ideal - $measured) <= 0.001 * $measured} {
        incr pins_clock_equal
        continue
      }
      if {[llength $clock_unequal] < 20} {
        lappend clock_unequal "[get_full_name $pin]:ideal=$ideal:measured=$measured"
      }
      incr pins_clock_unequal
    }
    if {[llength $unannotated] < 20} {
      lappend unannotated "[get_full_name $pin]:$origin"
    }
  }
}
set clock_pins_all 0
set clock_pins_annotated 0
set clock_pins [all_registers -edge_triggered -clock_pins]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match fakeram* $master] || [string match fakeregfile* $master]} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {[regexp {clk$} [get_property $pin lib_pin_name]]} {
        lappend clock_pins $pin
      }
    }
  }
}
foreach pin $clock_pins {
  incr clock_pins_all
  set origin [lindex [get_property $pin activity] 2]
  if {$origin eq "user" || $origin eq "saif" || $origin eq "vcd"} {
    incr clock_pins_annotated
  }
}
puts [format "coverage: %d of %d pins (%.2f%%) carry the workload's activity, %d more (%.2f%%) the ideal clock equal to the workload's measure (within 0.1%%), %d the ideal clock unlike the measure; register and macro clock pins %d of %d from the workload" \
  $pins_annotated $pins_all [expr {100.0 * $pins_annotated / max(1, $pins_all)}] \
  $pins_clock_equal [expr {100.0 * $pins_clock_equal / max(1, $pins_all)}] $pins_clock_unequal \
  $clock_pins_annotated $clock_pins_all]
if {$pins_clock_unequal > 0} {
  puts "clock pins whose ideal clock differs from the workload (first 20): $clock_unequal"
}
if {[llength $unannotated] > 0} {
  puts "pins not from the workload (first 20, with the origin used): $unannotated"
}
report_activity_annotation > $out/annotation.txt

# GROUPS

# Groups as report_power makes them: macro, pad, clock network (every output
# of the instance on the clock network), sequential, combinational.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

proc instance_group {inst} {
  set cell [get_property $inst liberty_cell]
  if {$cell eq "" || $cell eq "NULL"} {
    return none
  }
  set master [get_property $inst ref_name]
  if {[string match fakeram* $master] || [string match fakeregfile* $master]} {
    return macro
  }
  set outputs 0
  set clocked 0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    incr outputs
    if {[sta::is_clock $pin]} {
      incr clocked
    }
  }
  if {$clocked == $outputs} {
    return clock
  }
  if {[dict exists $::registers [get_full_name $inst]]} {
    return sequential
  }
  return combinational
}

set groups [dict create]
foreach inst [get_cells *] {
  dict set groups [get_full_name $inst] [instance_group $inst]
}

# POWER
report_power -digits 6 > $out/report_power.txt
report_power -format json -digits 9 > $out/design.json
set scene [sta::cmd_scene]

set handle [open $out/instances.tsv w]
puts $handle "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [get_cells *] {
  set group [dict get $groups [get_full_name $inst]]
  if {$group eq "none"} {
    set power {0 0 0 0}
  } else {
    set power [sta::instance_power $inst $scene]
  }
  lassign $power internal switching leakage total
  puts $handle [join [list [get_full_name $inst] [get_property $inst ref_name] $group $internal $switching $leakage $total] "\t"]
  incr count
}
close $handle

set handle [open $out/meta.json w]
puts $handle "{"
puts $handle "  \"layout_def\": \"[file normalize $def]\","
puts $handle "  \"spef\": \"[file normalize $spef]\","
puts $handle "  \"sdc\": \"[file normalize $sdc]\","
puts $handle "  \"macro_views\": \"[file normalize $views]\","
puts $handle "  \"corner\": \"TT (kit *_TT_nldm_2* Liberty, 0.7 V)\","
puts $handle "  \"activity\": \"[file normalize $activity]\","
puts $handle "  \"window_from_ns\": $from_ns,"
puts $handle "  \"window_to_ns\": $to_ns,"
puts $handle "  \"duration_ns\": $duration_ns,"
puts $handle "  \"instances\": $count,"
puts $handle "  \"nets_annotated\": $nets_found,"
puts $handle "  \"nets_without_activity\": [llength $nets_missing],"
puts $handle "  \"pins\": $pins_all,"
puts $handle "  \"pins_annotated\": $pins_annotated,"
puts $handle "  \"pins_ideal_clock_equal\": $pins_clock_equal,"
puts $handle "  \"pins_ideal_clock_unequal\": $pins_clock_unequal,"
puts $handle "  \"clock_pins\": $clock_pins_all,"
puts $handle "  \"clock_pins_annotated\": $clock_pins_annotated"
puts $handle "}"
close $handle
puts "power_split: wrote $count instances to $out/instances.tsv"
