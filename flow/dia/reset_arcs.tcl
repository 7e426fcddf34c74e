source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] post_place.tcl]

# LAYOUT
# The final routed layout of PNR_BUILD at the slow corner alone, with its
# sign-off extraction when one is given.
set final_db $build_dir/6_final.odb
require_file $final_db "routed database"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $final_db
set spef [env_or RESET_ARCS_SPEF $build_dir/6_final.spef]
require_file $spef "extracted parasitics"
read_spef $spef
read_constraints

# RESET ARCS
# The clear arcs of the reset synchronizers carry a reset's fall to the
# outputs without a clock edge. The timer leaves them out unless told.
set sta_preset_clear_arcs_enabled 1
set report $build_dir/reset_arcs.rpt
set out [open $report w]
puts $out "layout: $final_db"
puts $out "parasitics: $spef"
puts $out "output\treset\tearly_ps\tlate_ps"
foreach reset {rst_n apb_presetn} {
  foreach port [get_ports -quiet {apb_* fill_ready inv_ready eg_valid eg_data* pm_sleep_ack}] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set late_path [find_timing_paths -from [get_ports $reset] -to $port -path_delay max -unconstrained]
    if {[llength $late_path] == 0} {
      continue
    }
    set early_path [find_timing_paths -from [get_ports $reset] -to $port -path_delay min -unconstrained]
    set late_ps [format %.1f [get_property [lindex $late_path 0] arrival]]
    set early_ps [format %.1f [get_property [lindex $early_path 0] arrival]]
    puts $out "[get_full_name $port]\t$reset\t$early_ps\t$late_ps"
  }
}
close $out
puts "reset arcs written to $report"
