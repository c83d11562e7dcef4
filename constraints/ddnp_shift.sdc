# one tester clock drives clk and pclk in phase at the shift rate, so the two domains are timed together here
create_clock -name shift -period 10000 [get_ports {clk pclk}]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode is held high for the whole test, so the reset bypass and the clock gates' test path are fixed
set_case_analysis 1 [get_ports test_mode]

source constraints/ddnp_shared.sdc

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival shift]

# every port has 2 ns, scan_en included, which is left free here so that its tree to every SE pin and clock
# gate is buffered and timed at the shift rate
set_input_delay {*}$tester -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$tester -min 0 [all_inputs -no_clocks]
set_output_delay {*}$tester -max 2000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
