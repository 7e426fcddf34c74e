source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] post_place.tcl]

stage_start 4_cts
set_thread_count $thread_count
read_corner_libraries
require_file $build_dir/3_detail_place.odb "database of stage 3_detail_place"
read_db $build_dir/3_detail_place.odb
set ::clock_tree_built 0
read_timing

# PORT BUFFERS
# Every switching port meets a buffer of its own, so that no port drives or
# loads logic directly. The placement stages add none.
buffer_ports -inputs -outputs

# REGION CLOCK GATE
# The gate is a weak cell, and placement leaves it well below the fence. It
# is moved to the middle of the fence's lower edge, so that it drives a
# short net into the region's branch. The band there is the clamps' guide,
# in which only its members are placed.
set gate [find_instance $region_clock_gate]
[[block] findGroup $region_clock_gate_guide] addInst $gate
lassign [fence_box] fence_x0 fence_y0 fence_x1 fence_y1
$gate setLocation [dbu [expr {($fence_x0 + $fence_x1) / 2.0}]] [dbu [expr {$fence_y0 - 3 * $row_height}]]
detailed_placement -max_displacement $detail_max_displacement
puts [format "clock: region clock gate at %.2f %.2f" {*}[instance_center $gate]]

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them
# well before the flops. Their clock pins are taken off before the tree is
# built and hung on the flop tree afterwards.
set macro_clock_pins {fakeram_256x128 {clk} fakeregfile_128x64 {wclk rclk}}
set held_pins [dict create]
set held_roots [dict create]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_clock_pins $master]} {
    continue
  }
  foreach pin [dict get $macro_clock_pins $master] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin has no clock"
    }
    dict lappend held_pins [$inst getName] $iterm
    dict set held_roots [$inst getName] [$net getName]
    $iterm disconnect
  }
}
puts "clock: the clock pins of [dict size $held_pins] macros held back"

# TREE
# The tree builder's own options come with the tools' command lines.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set tree_options [env_or CLOCK_TREE_ARGS ""]
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  {*}$tree_options
report_cts -out_file $build_dir/4_cts.tree.rpt

# SMALL CLOCKS
# The tree builder may leave a clock with few registers on its port. A
# buffer then drives them, so that the clock still has a tree.
foreach port $clock_ports {
  set net [[[block] findBTerm $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_sequential [$iterm getInst]]} {
      incr direct
    }
  }
  if {$direct > 0} {
    insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] \
      -buffer_name ${port}_tree -net_name ${port}_tree
    puts "clock: $port drove $direct registers directly, a buffer added"
  }
}

# HANG SRAMS ON THE FLOP TREE
# An SRAM clock pin loads 25 fF, as much as a whole leaf of flops, so each
# macro gets a leaf buffer of its own. It is a sibling of the leaf buffer
# nearest to its pins, on the branch that the pins had before, so that the
# macro is clocked at the depth of the flops around it. The buffer is a
# strong one, since a register file's two pins behind a small leaf cell saw
# 74 ps of slew at the typical corner.
set macro_clock_buffer BUFx16f_ASAP7_75t_SL
dict for {macro iterms} $held_pins {
  set root [[block] findNet [dict get $held_roots $macro]]
  lassign [clock_branch $root] cells leaves
  set box [[lindex $iterms 0] getBBox]
  set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best ""
  set best_distance 1e9
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [instance_center [$driver getInst]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of [$root getName] for $macro"
  }
  set leaf_buffer [$best getInst]
  set parent [net_driver_input $leaf_buffer]
  set load_pins {}
  foreach iterm $iterms {
    $iterm connect $parent
    lappend load_pins [get_pins $macro/[[$iterm getMTerm] getName]]
  }
  set name [string map {. _} $macro]
  insert_buffer -buffer_cell $macro_clock_buffer -net [$parent getName] -load_pins $load_pins \
    -location [list $pin_x $pin_y] -buffer_name clock_$name -net_name clock_$name
  puts [format "clock: %s beside %s, %.1f um from its pins" $macro [$leaf_buffer getName] $best_distance]
}

# TREE PLACEMENT
fence_new_cells_and_clocks
detailed_placement -max_displacement $detail_max_displacement

# SETUP REPAIR
# The constraints are read again with the tree built, so that the port
# budgets follow the mean clock arrival.
set ::clock_tree_built 1
read_timing
read_shift_mode

# ELECTRICAL REPAIR
# The tree and the port buffers change the loads; the static controls' nets
# (clamp enable, scan_en) are repaired here with their holds lifted.
repair_electrical
read_timing
fence_new_cells_and_clocks
detailed_placement -max_displacement $detail_max_displacement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
fence_new_cells_and_clocks
detailed_placement -max_displacement $detail_max_displacement

# HOLD REPAIR
# Both corners and the shift mode are loaded, so hold is repaired at FF and
# in shift too. The SRAM inputs ask 50 ps of hold, which this repair pays
# with buffers ahead of them.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
fence_new_cells_and_clocks
detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring

# SAVE
set region_supplied [connect_supplies]
check_placement -verbose -report_file_name $build_dir/4_cts.placement.rpt
save_stage 4_cts
estimate_parasitics -placement
set figures [dict merge [design_figures] [timing_figures 4_cts] [memory_figures]]
dict set figures region_supplied $region_supplied
write_stage_report 4_cts $figures
