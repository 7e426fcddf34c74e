set clk_period 10000
set apb_period 10000
source [file join [file dirname [info script]] dia_clocks.sdc]

# MODE
# Scan shift. scan_en puts every scan flop on its SI input, and test_mode
# holds the clamps open and the region clock gate on, so the region's chains
# shift whatever the sequencer holds.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set crossing_ends registers
source [file join [file dirname [info script]] dia_ports.sdc]

# TEST PORTS
# The tester drives both clocks from one source in this mode and times every
# chain against clk. It drives scan_in and samples scan_out with 40% of the
# shift period outside.
set scan_budget [expr {0.4 * $clk_period}]
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay {*}$outside -max $scan_budget $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max $scan_budget $scan_out
set_output_delay {*}$outside -min 0 $scan_out
