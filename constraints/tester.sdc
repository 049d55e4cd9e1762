set constraints_dir [file dirname [file normalize [info script]]]

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The clock multiplexers pass scan_clk to all three trees and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraints_dir boundary.sdc]

source /opt/signoff/sdc.tcl

# tester ports
set tester_side [at_mean_arrival scan_clk]
set_input_delay {*}$tester_side -max 2500 [all_inputs -no_clocks]
set_input_delay {*}$tester_side -min 0 [all_inputs -no_clocks]
set_output_delay {*}$tester_side -max 2500 [all_outputs]
set_output_delay {*}$tester_side -min 0 [all_outputs]
