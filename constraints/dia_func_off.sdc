set clk_period 1111
set apb_period 10000
source [file join [file dirname [info script]] dia_clocks.sdc]

# MODE
# Functional mode with the region powered down. The system ties scan_en and
# test_mode low, so every flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The sequencer holds the clamps closed while the region is off, so the
# region's outputs reach no always-on logic. Synthesis keeps the register's
# polarity, so its QN pin holds the inverse of the enable and 1 there is a
# closed clamp.
set_case_analysis 1 [get_pins u_pwr_seq.clamp_open_q*/QN]

set crossing_ends clocks
source [file join [file dirname [info script]] dia_ports.sdc]

# TEST PORTS
# scan_in is never captured while scan_en is low, and scan_out is not read in
# the functional modes. Both are only bounded, so that the chain ends are not
# held to the port budgets of the functional clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
