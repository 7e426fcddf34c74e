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

  # HOLD AFTER ROUTING
  # Hold is repaired once more on the extracted layout. The release asks
  # 10 ps at sign-off, and routing took up to 5 ps of the margin that the
  # earlier stages repair to, so the gated layout first signed off at
  # 9.8 ps on a scan path. Only new and resized cells may move, and the
  # nets that reach them are routed again.
  set final_hold_margin 11
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_patch.before.spef
  read_spef $build_dir/6_patch.before.spef
  set masters [dict create]
  foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $final_hold_margin
  set changed {}
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  fence_new_cells_and_clocks
  detailed_placement -max_displacement $detail_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[dict size $touched] > 0} {
    set pin_keepouts [keep_m5_off_macro_pins]
    detailed_route -or_seed $place_seed -verbose 1
    release_keepouts $pin_keepouts
  }
  filler_placement $fill_masters
  puts "hold: [llength $changed] cells new or resized, [dict size $touched] nets routed again"

  set reroutes [reroute_deck_markers $build_dir/6_patches.tsv]
  connect_supplies

  # The second round of the script looks about the rerouted spots and
  # about every net that the hold repair routed again.
  set near [open $build_dir/6_patch.near.tsv w]
  puts $near "# spots routed again in the first round of the deck patches (flow/dia/patch.tcl)"
  foreach line [split [read [set in [open $build_dir/6_patches.tsv]]] \n] {
    if {[lindex [split $line \t] 1] eq "reroute"} {
      puts $near $line
    }
  }
  close $in
  dict for {name net} $touched {
    set box ""
    foreach iterm [$net getITerms] {
      set rect [$iterm getBBox]
      set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {$box eq ""} {
        set box $pin
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $pin 0])}] [expr {min([lindex $box 1], [lindex $pin 1])}] \
          [expr {max([lindex $box 2], [lindex $pin 2])}] [expr {max([lindex $box 3], [lindex $pin 3])}]]
      }
    }
    if {$box ne ""} {
      foreach layer {M4 M5} {
        puts $near [join [concat [list $name reroute $layer] $box] \t]
      }
    }
  }
  close $near

  write_db $build_dir/6_patch.odb
  write_def $build_dir/6_patch.def
  write_layer_shapes $build_dir/6_patch.shapes.tsv {M4 M5}
  write_stage_report 6_patch [dict create deck_patches $patches via_trims $trims reroutes $reroutes \
    hold_cells [llength $changed] hold_nets [dict size $touched]]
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
