source [file join [file dirname [info script]] .. flow dia setup.tcl]

# MODEL WRITER PROBE
# One buffer, one full adder and one flop, at SS. The buffer's 9 fF load
# slows the adder's B input, so that the shortest path from a falling b to
# the flop runs from B to CON and on from CON to SN. The probe compares the
# hold that flat timing finds with the hold that the written model holds.
set netlist [env_or PROBE_NETLIST tests/cases/model_adder.v]
set model [env_or PROBE_MODEL $build_dir/model_probe.lib]
require_file $netlist "probe netlist"
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design model_adder

create_clock -name clk -period 1111 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {a b ci}]
set_input_transition 0 [all_inputs]
set_load 9 [get_nets b_buffered]

proc hold_figure {args} {
  set paths [find_timing_paths {*}$args -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL probe: no hold path $args"
    exit 1
  }
  return [expr {-[get_property [lindex $paths 0] slack]}]
}

set through_carry [hold_figure -fall_from [get_ports b] -through [get_pins adder/CON]]
set flat [hold_figure -fall_from [get_ports b]]
report_checks -fall_from [get_ports b] -path_delay min -fields {slew input_pins} -digits 2
write_timing_model -library_name model_adder -cell_name model_adder $model

# The written model's hold of b (falling) against clk, at zero slew.
set in [open $model]
set text [read $in]
close $in
set start [string first {pin("b")} $text]
set end [string first "pin(" $text [expr {$start + 1}]]
set group [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
if {$start < 0 || ![regexp {timing_type : hold_rising;\s*rise_constraint\([^)]*\)\s*\{[^\}]*\}\s*fall_constraint\([^)]*\)\s*\{\s*values\("([-0-9.]+)} $group -> written]} {
  puts "FAIL probe: no hold of b in $model"
  exit 1
}
puts [format "probe: flat hold of b (fall) %.2f ps, through CON %.2f ps, written model %.2f ps, model %+.2f ps against flat" \
  $flat $through_carry $written [expr {$written - $flat}]]
if {abs($flat - $through_carry) < 0.01 && $written < $flat - 0.01} {
  puts "probe: the model writer leaves out the path through the arc from CON to SN"
} else {
  puts "probe: the model writer follows the worst hold path"
}
