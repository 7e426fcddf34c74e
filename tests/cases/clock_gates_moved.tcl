source flow/dia/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CLOCK_GATES_SOURCE)

# The first inferred region gate, 5 um below the fence
set gates {}
foreach inst [[fence_group] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
set gate [find_instance [lindex [lsort $gates] 0]]
lassign [$gate getLocation] x y
lassign [fence_box] fence_x0 fence_y0
$gate setLocation $x [dbu [snap_down [expr {$fence_y0 - 5.0}] $row_height]]
puts "damaged: [$gate getName] moved out of the fence"

write_def $::env(CLOCK_GATES_COPY)
