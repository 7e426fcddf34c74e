# ARGUMENTS
set top dia
set out build/syn
set sdc constraints/dia_func_on.sdc
set threads 4
set platform $::env(FLOW_HOME)/platforms/asap7
set includes {}
set parameters {}
set sources {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top { set argv [lassign $argv top] }
        -out { set argv [lassign $argv out] }
        -sdc { set argv [lassign $argv sdc] }
        -threads { set argv [lassign $argv threads] }
        -platform { set argv [lassign $argv platform] }
        -include { set argv [lassign $argv folder]; lappend includes $folder }
        -parameter { set argv [lassign $argv setting]; lappend parameters $setting }
        default { lappend sources $word }
    }
}
if {![llength $sources]} {
    error "no RTL files given"
}
file mkdir $out
set_thread_count $threads

# LIBRARIES
# The first Vt read gives the flops, so RVT comes first. The macros come last
# because their Liberty is in ns and the first file sets the units.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# CELLS
# Flops are limited to DFFHQNx1..x3, which the scan step swaps for SDFH of
# the same drive. DFFHQx4, the falling-edge flops and the latches have no
# such twin. DFFASRHQNx1 stays free for the reset synchronizers, the only
# flops with an asynchronous clear. The thin xp cells are kept out as in the
# platform, to ease pin access. The integrated clock gates stay free: the
# clock gating below names its cell.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF*}

# DESIGN
set read_options {}
foreach folder $includes {
    lappend read_options -include $folder
}
foreach setting $parameters {
    lappend read_options -parameter $setting
}
read_rtl -top $top {*}$read_options $sources

# The units under the top keep their borders, so that every cell of the
# switched region carries the u_dir prefix that its fence is drawn from, and
# the cell counts can be told by unit.
set units {dia_ingress dia_bank_fifo dia_dir dia_clamp dia_count_filter dia_victim_queue
           dia_tracker dia_egress dia_pwr_seq dia_apb dia_clock_gate dia_reset_sync}
set_keep_hierarchy $units

# Registers keep the names and polarity of the RTL, also where they are
# constant or equal to others, so that sign-off pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the
# clock tree's estimate is dropped and clocks are ideal, as at the first
# timing of the layout.
set_clock_latency 0 [all_clocks]

# Kit cells that the RTL places (clamps, clock gate, reset synchronizers)
# stay exactly as instantiated.
set placed {}
foreach cell [get_cells *] {
    if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
        lappend placed $cell
    }
}
set_dont_touch $placed

# CLOCK GATING
# Register enables become integrated clock gates in place of hold
# multiplexers. A gate costs about three multiplexers of area, so sets of
# fewer than four bits keep their multiplexers. Up to 32 bits share a gate,
# about one leaf of the clock tree: a bank queue entry of 63 bits then takes
# two gates, where the cell's own drive would have split it into eleven.
# The gate drives the root buffer of its own branch of the clock tree, which
# the weakest gate took 57 ps to do at the slow corner, so the x4 gate is
# used. Its test enable is tied low here and joined to scan_en by the scan
# stage of the layout.
set clock_gate_cell ICGx4_ASAP7_75t_R
set clock_gate_min_bits 4
set clock_gate_max_bits 32

# No gate for the synchronizers, whose first stage must see every edge,
# nor for the power sequencer, which drives the clamps, the region's clock
# enable and reset, and must run through every power state.
set ungated {u_sleep_sync u_apb/u_ack_sync u_apb/u_req_sync u_pwr_seq}
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits -max_bits $clock_gate_max_bits \
  -except $ungated

# SYNTHESIS
synthesize -stages $out/stages
write_hints $out/hints

# REPORTS
write_netlist -flat -paths $out/$top.synth.v
report_results > $out/$top.synth.results.txt
report_checks -path_count 20 > $out/$top.synth.timing.txt
report_estimate -path_count 4 > $out/$top.synth.estimate.txt
report_cell_usage -flat > $out/$top.synth.cells.txt

# Cells, flops, area and Vt by unit, from the written netlist, where every
# cell name begins with the instance of its unit.
set areas {}
foreach cell [get_lib_cells *] {
    dict set areas [get_name $cell] [get_property $cell area]
}
set netlist [open $out/$top.synth.v]
set text [read $netlist]
close $netlist
foreach {line master name} [regexp -all -inline -line {^\s*(\w+)\s+\\?([^\s(]+)\s*\($} $text] {
    if {![dict exists $areas $master]} continue
    set unit [lindex [split $name .] 0]
    if {[string index $unit 0] eq "_" || $unit eq $name} {
        set unit $top
    }
    set kind logic
    if {[string match *fake* $master]} {
        set kind macro
    } elseif {[regexp {^(DFF|SDF)} $master]} {
        set kind flop
    }
    set vt [lindex [regexp -inline {_ASAP7_75t_(\w+)$} $master] 1]
    foreach key [list $unit total] {
        if {![info exists count($key,cells)]} {
            foreach field {cells logic flop macro R L SL area} {
                set count($key,$field) 0
            }
        }
        incr count($key,cells)
        incr count($key,$kind)
        if {$vt ne ""} {
            incr count($key,$vt)
        }
        set count($key,area) [expr {$count($key,area) + [dict get $areas $master]}]
    }
}
set table [open $out/$top.synth.units.txt w]
set layout "%-20s %8s %7s %6s %10s %6s %6s %6s"
puts $table [format $layout unit cells flops macros area_um2 rvt lvt slvt]
set names [lsort -unique [lmap key [array names count *,cells] { lindex [split $key ,] 0 }]]
foreach unit [concat [lsearch -all -inline -not $names total] total] {
    set row [list $unit $count($unit,cells) $count($unit,flop) $count($unit,macro) [format %.1f $count($unit,area)]]
    foreach vt {R L SL} {
        lappend row [format %.1f%% [expr {100.0 * $count($unit,$vt) / $count($unit,cells)}]]
    }
    puts $table [format $layout {*}$row]
}
close $table
