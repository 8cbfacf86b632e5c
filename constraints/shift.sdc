# clocks
# both clock ports carry the 25 MHz test clock during shift
create_clock -name clk_core -period 40 [get_ports clk_core]
create_clock -name clk_cfg -period 40 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test mode
# scan_mode is held high throughout the test. scan_en is left free, so this
# mode also times its buffer tree and the capture cycles, with the 16 ns
# budget of the other ports
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] ports.tcl]

# budgets count from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set control_clock [at_mean_arrival clk_cfg]

# ports by clock
# with the synchronizers bypassed, each reset reaches the clears of its own
# domain directly and is timed like any other input from the tester
set control_domain_inputs [concat $control_inputs [get_ports rst_cfg_n]]
set core_domain_inputs [concat $hub_inputs $scan_inputs [get_ports rst_core_n]]
set core_domain_outputs [concat $hub_outputs $scan_outputs]

# clk_cfg ports
set_input_delay {*}$control_clock -max 16.0 $control_domain_inputs
set_input_delay {*}$control_clock -min 0.0 $control_domain_inputs
set_output_delay {*}$control_clock -max 16.0 $control_outputs
set_output_delay {*}$control_clock -min 0.0 $control_outputs

# clk_core ports
set_input_delay {*}$core_clock -max 16.0 $core_domain_inputs
set_input_delay {*}$core_clock -min 0.0 $core_domain_inputs
set_output_delay {*}$core_clock -max 16.0 $core_domain_outputs
set_output_delay {*}$core_clock -min 0.0 $core_domain_outputs
