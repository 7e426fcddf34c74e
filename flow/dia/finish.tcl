source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] post_place.tcl]
source [file join [file dirname [info script]] deck_patches.tcl]

stage_start 6_fill
set_thread_count $thread_count
read_built_stage 5_route

# FILL
# Fill went in before detailed routing. Any gap left is filled here, and
# every row must then be full.
set before [llength [[block] getInsts]]
filler_placement $fill_masters
set fill_added [expr {[llength [[block] getInsts]] - $before}]
set row_area 0.0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [[block] getInsts] {
  if {![is_macro $inst]} {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
}
set row_gap [expr {$row_area - $cell_area}]
if {abs($row_gap) > [master_area [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_R]]} {
  error [format "rows hold %.3f um2 that no cell fills" $row_gap]
}

# SUPPLIES
set region_supplied [connect_supplies]

# SAVE
# The final stage reads this database and adds the deck patches, which
# scripts/drc_patch.py finds in the GDS streamed from this DEF and in the
# M4 and M5 shapes of every net written here.
write_db $build_dir/6_fill.odb
write_def $build_dir/6_fill.def
write_layer_shapes $build_dir/6_fill.shapes.tsv {M4 M5}
set figures [fill_figures [design_figures]]
dict set figures fill_added $fill_added
dict set figures region_supplied $region_supplied
write_stage_report 6_fill $figures
