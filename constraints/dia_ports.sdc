# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# INGRESS (clk)
set ingress_in [get_ports {fill_valid fill_data* inv_valid inv_data*}]
set ingress_out [get_ports {fill_ready inv_ready}]
set_input_delay {*}$outside -max 445 $ingress_in
set_input_delay {*}$outside -min 0 $ingress_in
set_output_delay {*}$outside -max 445 $ingress_out
set_output_delay {*}$outside -min 0 $ingress_out

# EGRESS (clk)
set egress_in [get_ports eg_ready]
set egress_out [get_ports {eg_valid eg_data*}]
set_input_delay {*}$outside -max 555 $egress_in
set_input_delay {*}$outside -min 0 $egress_in
set_output_delay {*}$outside -max 555 $egress_out
set_output_delay {*}$outside -min 0 $egress_out

# APB (apb_pclk)
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4500 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# ASYNCHRONOUS INPUTS AND OUTPUTS
# One functional clk period bounds every crossing in every mode, so the
# bound does not loosen when shift slows the clocks.
set crossing_bound 1111

# The resets assert at the clear pins of the reset synchronizers and are
# released on each domain's own clock. They are bounded to reach those pins
# within one cycle. Past the synchronizers the domains are timed from their
# flops, and the asserting edge itself needs no timing.
set resets [get_ports {rst_n apb_presetn}]
set_max_delay $crossing_bound -ignore_clock_latency -from $resets -to [all_registers -async_pins]
set_false_path -hold -from $resets -to [all_registers -async_pins]

# pm_sleep_req passes a two-flop synchronizer and is bounded to reach its
# first stage within one cycle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports pm_sleep_req]
set_false_path -hold -from [get_ports pm_sleep_req]

# pm_sleep_ack answers a four-phase handshake that the power manager
# synchronizes on its own clock, so it has no budget, only a bound.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports pm_sleep_ack]
set_false_path -hold -to [get_ports pm_sleep_ack]

# CLOCK CROSSINGS
# clk and apb_pclk are asynchronous. Requests and acknowledges cross through
# synchronizers, and the data that they qualify is held until it is taken,
# so each crossing is bounded to one clk period and has no hold check.
# In shift the scan ports are timed against clk while chains of apb_pclk
# begin and end at them, so there the clk ends are registers and the scan
# ports keep their own checks. In the functional modes the ends are the
# clocks: that bounds the same paths, and leaves the paths within clk free
# of exceptions, which synthesis needs before it turns an enable into a
# clock gate.
if {$crossing_ends eq "registers"} {
    set clk_ends [all_registers -clock clk]
} else {
    set clk_ends [get_clocks clk]
}
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_pclk] -to $clk_ends
set_false_path -hold -from [get_clocks apb_pclk] -to $clk_ends
set_max_delay $crossing_bound -ignore_clock_latency -from $clk_ends -to [get_clocks apb_pclk]
set_false_path -hold -from $clk_ends -to [get_clocks apb_pclk]
