source [file join [file dirname [info script]] .. common.tcl]

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
set macro_libs [list \
  $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $platform_dir/lib/NLDM/fakeregfile_128x64.lib]
set row_height 0.27
set site_width 0.054
set macro_y_grid 2.16 ;# rows and the M4 tracks of the macro pins meet every 2.16 um
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# The thin xp cells are kept out, as in synthesis, to ease pin access.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG* SDFL*}

# CONSTRAINTS OF THE OTHER MODES
# The gate checks that every object these name exists and that they leave no
# endpoint unconstrained, beside the layout's own constraints (PNR_SDC).
set gate_mode_sdcs {constraints/dia_func_off.sdc constraints/dia_shift.sdc}

# RUN
set thread_count [env_or PNR_THREADS 8]
set place_seed 1

# SUPPLIES
set power_net VDD
set region_power_net VDD_DIR
set ground_net VSS
set upf_file [env_or PNR_UPF upf/dia.upf]

# FLOORPLAN
set site asap7sc7p5t
set target_utilization 0.54
set die_aspect 1.5
set core_margin 2.16 ;# a multiple of the row, site and M4 pitches
set macro_halo 2.0
set bank_channel 12.0
set side_band 10.8 ;# always-on columns west and east of the region
set region_density 0.45 ;# cell area over the region's free rows
set region_strip_min 5.4
set region_row_gap 1.08 ;# between region rows and always-on rows
set region_name DIR
set region_instance_pattern u_dir.*
set tag_macros {u_dir.u_bank_%d.u_tag_sram.u_macro}
set sharer_macros {u_dir.u_bank_%d.u_sharer_sram.u_macro}
set queue_macros {u_victim_queue_%d.u_rf_low.u_macro u_victim_queue_%d.u_rf_high.u_macro}
set queue_channel 10.8
set clamp_band 6.48
set fifo_band 21.6
set guide_density 0.5
set guide_density_max 0.85

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 5.0
set pins_west {fill_valid fill_ready fill_data* inv_valid inv_ready inv_data*}
set pins_east {eg_valid eg_ready eg_data*}
set pins_south {apb_* pm_sleep_req pm_sleep_ack clk rst_n scan_en test_mode scan_in* scan_out*}

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M5-M7

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set tap_share 0.0069 ;# tap area over the core, as measured on this floorplan

# POWER GRID
set rail_width 0.018
set row_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.288 spacing 0.096 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.1 pitch 5.4 offset 0.8}
set m9_strap {width 1.6 spacing 1.1 pitch 5.4 offset 0.8}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# BUMPS
set bump_pitch 50.0
set bump_pad 20.0
set bump_layer M9
set bump_reach_step 10.0 ;# um between the points at which the distance to a pad is taken

# EARLY IR DROP
set ir_limit_pct 2.4
set ir_corner_voltage 0.7
set logic_power_mw 70.0 ;# first estimate at TT, macros included
set macro_power_mw {fakeram_256x128 4.0 fakeregfile_128x64 2.5}

# SCAN
set scan_chain_count 28
set scan_region_chains 4
set scan_max_length 700
set scan_enable_port scan_en
set scan_fanout 24
set scan_buffer BUFx4_ASAP7_75t_R
set scan_output_buffer BUFx2_ASAP7_75t_R
set scan_output_inverter INVx2_ASAP7_75t_R
set clamp_master AND2x2_ASAP7_75t_R
set scan_twins {
  DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
  DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
  DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
}

# GLOBAL PLACEMENT
set place_density 0.62
set place_pad 1

# DETAILED PLACEMENT
set detail_max_displacement {40 10}
# At global route the estimate read 7 to 10% under sign-off's extracted slew
# on the scan_en tree and the test_mode inverter, so the repair there keeps
# 15% of each limit free.
set route_slew_margin 15
set route_cap_margin 15
