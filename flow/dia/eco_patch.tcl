source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] post_place.tcl]
source [file join [file dirname [info script]] deck_patches.tcl]

# DECK PATCHES OF THE CHANGE ORDER
# The first round of release 1.1's final stage, without its hold repair:
# that repair works over the whole block and would add buffers to paths
# that the change left alone. Hold on the changed paths was repaired in the
# change order's own stage.
stage_start 6_patch
set_thread_count $thread_count
read_built_stage 6_fill
set patches [apply_deck_patches $build_dir/6_patches.tsv]
set trims [apply_via_trims $build_dir/6_patches.tsv]
set reroutes [reroute_deck_markers $build_dir/6_patches.tsv]
connect_supplies

# The second round looks again about the spots routed anew here.
set near [open $build_dir/6_patch.near.tsv w]
puts $near "# spots routed again in the first round of the deck patches (flow/dia/eco_patch.tcl)"
set in [open $build_dir/6_patches.tsv]
foreach line [split [read $in] \n] {
  if {[lindex [split $line \t] 1] eq "reroute"} {
    puts $near $line
  }
}
close $in
close $near

write_db $build_dir/6_patch.odb
write_def $build_dir/6_patch.def
write_layer_shapes $build_dir/6_patch.shapes.tsv {M4 M5}
write_stage_report 6_patch [dict create deck_patches $patches via_trims $trims reroutes $reroutes hold_cells 0 hold_nets 0]
