source flow/dia/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CLOCK_GATES_SOURCE)

# The first inferred always-on gate, enabled straight from the first region flop
set gates {}
set flops {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *clockgate* $name] && ![in_region $inst]} {
    lappend gates $name
  } elseif {[in_region $inst] && [$inst findITerm QN] ne "NULL" && [[$inst findITerm QN] getNet] ne "NULL"} {
    lappend flops $name
  }
}
set gate [find_instance [lindex [lsort $gates] 0]]
set flop [find_instance [lindex [lsort $flops] 0]]
[$gate findITerm ENA] connect [[$flop findITerm QN] getNet]
puts "damaged: ENA of [$gate getName] from QN of [$flop getName]"

write_def $::env(CLOCK_GATES_COPY)
