source [file join [file dirname [info script]] .. flow dia handoff.tcl]

# FLAT PORT TIMING
# The routed block at one corner in one mode, with the hand-off parasitics,
# timed as write_timing_model times it: every data port launched or
# captured at the edge of one clock with no external delay, no uncertainty
# and no slew at the ports. Each line gives a port's worst setup, hold or
# clock-to-output figure against one clock, for a rising and a falling port.
# The closed run keeps the mode's exceptions. The raw run reads a copy of
# the constraints without them, as the model writer leaves out the bounds.
set mode [env_or VIEWS_MODE func_on]
set corner [env_or VIEWS_CORNER ss]
set exceptions [env_or VIEWS_EXCEPTIONS closed]
set sdc [env_or VIEWS_SDC $handoff_work/sdc/dia_$mode.sdc]
set spef [env_or VIEWS_SPEF $handoff_dir/dia_$corner.spef]
set load [env_or VIEWS_LOAD_FF 4]
set report [env_or VIEWS_FLAT $handoff_work/flat_${exceptions}_${mode}_$corner.tsv]

proc fail {message} {
  puts "FAIL views: $message"
  exit 1
}

foreach file [list $sdc $spef $final_db] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
read_final_layout $corner
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# PORT CONDITIONS
set_clock_uncertainty 0 [all_clocks]
set_input_transition 0 [all_inputs]
set_load $load [all_outputs]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap port [get_property $clock sources] {get_full_name $port}]
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}

# A figure is the path's arrival and margin less the capture clock's
# latency. A port under set_max_delay -ignore_clock_latency thus reads as
# the block was closed to it, with no clock latency on either side.
proc worst_figure {kind args} {
  set delay [expr {$kind in {setup late} ? "max" : "min"}]
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  set arrival [$path data_arrival_time]
  set margin [$path margin]
  set latency [$path target_clk_delay]
  switch $kind {
    setup - late {set figure [expr {$arrival + $margin - $latency}]}
    hold {set figure [expr {$latency + $margin - $arrival}]}
    early {set figure [expr {$arrival - $margin - $latency}]}
  }
  return [expr {$figure * 1e12}]
}

set out [open $report.new w]
puts $out "# mode $mode corner $corner load_ff $load exceptions $exceptions"

# SETUP AND HOLD
# A delay without -add_delay replaces the mode's budget on the port.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set_input_delay 0 -clock $clock $data_inputs
  foreach port $data_inputs {
    set port_name [get_full_name $port]
    foreach edge {rise fall} {
      foreach kind {setup hold} {
        set figure [worst_figure $kind -${edge}_from $port -to $clock]
        if {$figure ne ""} {
          puts $out [format "%s\t%s\t%s\t%s\t%.3f" $port_name $name $kind $edge $figure]
        }
      }
    }
  }
}

# CLOCK TO OUTPUT
# The model writes its delays, the clock tree's among them, without the
# mode's derates, which the top applies to the model as to any cell. Its
# setup and hold carry them, since no derate reaches a check. The delays
# are timed here without derates to match.
unset_timing_derate
foreach clock [all_clocks] {
  set name [get_name $clock]
  set_output_delay 0 -clock $clock [all_outputs]
  foreach port [all_outputs] {
    set port_name [get_full_name $port]
    foreach edge {rise fall} {
      foreach kind {late early} {
        set figure [worst_figure $kind -from $clock -${edge}_to $port]
        if {$figure ne ""} {
          puts $out [format "%s\t%s\t%s\t%s\t%.3f" $port_name $name $kind $edge $figure]
        }
      }
    }
  }
}

# INSERTION
# The latest and earliest clock arrival, for each edge at the clock pin,
# over the registers and macros that each clock reaches, counted from the
# edge in the clock's waveform.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $name -rise_clock $name -clock_pins]
  foreach edge {rise fall} edge_time [lmap time [$clock waveform] {expr {$time * 1e12}}] {
    set late ""
    set early ""
    foreach pin $pins {
      set max [get_property $pin arrival_max_$edge]
      set min [get_property $pin arrival_min_$edge]
      if {![string is double -strict $max] || abs($max) > 1e6} {
        continue
      }
      set max [expr {$max - $edge_time}]
      set min [expr {$min - $edge_time}]
      if {$late eq "" || $max > $late} {
        set late $max
      }
      if {$early eq "" || $min < $early} {
        set early $min
      }
    }
    if {$late eq ""} {
      fail "$name reaches no register"
    }
    puts $out [format "%s\t%s\tinsertion_max\t%s\t%.3f" $name $name $edge $late]
    puts $out [format "%s\t%s\tinsertion_min\t%s\t%.3f" $name $name $edge $early]
  }
}
close $out
file rename -force $report.new $report
puts "pass views: flat timing of mode $mode at $corner with the $exceptions constraints written to $report"
