source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] post_place.tcl]
source [file join [file dirname [info script]] deck_patches.tcl]

# DECK PATCHES
# The router follows the technology LEF, which leaves out some spacing
# rules of the flow's DRC deck for the kit (M5.S.5, M4.S.2 to M4.S.4).
# scripts/drc_patch.py lengthened the ends of signal wires along their own
# tracks where the filled layout breaks them; the pieces join the nets'
# wiring here. Where a supply's via pad of two cuts ends too close to
# signal metal, the script named the cut that goes; those vias are trimmed.
# Where neither clears a marker, the script named a net to route again.
# The first round applies all three and hands its layout back to the
# script, which patches the rerouted nets' surroundings; the second round
# applies those pieces alone.
set round [env_or PATCH_ROUND 2]
if {$round == 1} {
  stage_start 6_patch
  set_thread_count $thread_count
  read_built_stage 6_fill
  set patches [apply_deck_patches $build_dir/6_patches.tsv]
  set trims [apply_via_trims $build_dir/6_patches.tsv]
  set reroutes [reroute_deck_markers $build_dir/6_patches.tsv]
  connect_supplies
  write_db $build_dir/6_patch.odb
  write_def $build_dir/6_patch.def
  write_layer_shapes $build_dir/6_patch.shapes.tsv {M4 M5}
  write_stage_report 6_patch [dict create deck_patches $patches via_trims $trims reroutes $reroutes]
  exit 0
}

stage_start 6_final
set_thread_count $thread_count
read_built_stage 6_patch
set second_patches [apply_deck_patches $build_dir/6_repatches.tsv]
set first_report [open $build_dir/6_patch.json]
set first_figures [read $first_report]
close $first_report
foreach key {deck_patches via_trims reroutes} {
  if {![regexp "\"$key\": (\[0-9\]+)" $first_figures -> first($key)]} {
    error "the first round's report gives no $key"
  }
}
set patches [expr {$first(deck_patches) + $second_patches}]
set trims $first(via_trims)
set reroutes $first(reroutes)

# SUPPLIES
set region_supplied [connect_supplies]

# CHECKS
# The router's own check, with the technology LEF's rules, must find
# nothing, patches included.
check_placement -verbose -report_file_name $build_dir/6_final.placement.rpt
set antennas [check_antennas -report_file $build_dir/6_final.antenna.rpt]
set drc_markers [count_drc_markers 6_final]

# SAVE
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $build_dir/6_final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
set fill_report [open $build_dir/6_fill.json]
set fill_added [regexp -inline {"fill_added": [0-9]+} [read $fill_report]]
close $fill_report
if {$fill_added eq ""} {
  error "the fill stage's report gives no fill_added"
}
set figures [dict merge [fill_figures [design_figures]] [timing_figures 6_final] [memory_figures]]
dict set figures fill_added [lindex [split [lindex $fill_added 0] " "] end]
dict set figures deck_patches $patches
dict set figures via_trims $trims
dict set figures reroutes $reroutes
dict set figures antenna_violations $antennas
dict set figures drc_markers $drc_markers
dict set figures region_supplied $region_supplied
write_stage_report 6_final $figures
if {$drc_markers > 0} {
  error "the final layout has $drc_markers design rule markers"
}
