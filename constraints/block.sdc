# clocks
# clk_cfg is clk_core divided by two outside the block with rising edges
# aligned, so paths between the two are timed as ordinary single-cycle paths
create_clock -name clk_core -period 6.25 [get_ports clk_core]
create_clock -name clk_cfg -period 12.5 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source [file join [file dirname [info script]] ports.tcl]

# budgets count from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set control_clock [at_mean_arrival clk_cfg]

# hub streams
set_input_delay {*}$core_clock -max 2.5 $hub_inputs
set_input_delay {*}$core_clock -min 0.0 $hub_inputs
set_output_delay {*}$core_clock -max 2.5 $hub_outputs
set_output_delay {*}$core_clock -min 0.0 $hub_outputs

# control port
set_input_delay {*}$control_clock -max 6.5 $control_inputs
set_input_delay {*}$control_clock -min 0.0 $control_inputs
set_output_delay {*}$control_clock -max 6.5 $control_outputs
set_output_delay {*}$control_clock -min 0.0 $control_outputs

# resets
# both resets are asynchronous and reach only the D input of their two-flop
# synchronizers while scan_mode is low. The delay is bounded to one clk_core
# cycle because the minimum reset length counts on it, and each mode's file
# sets hold on that input
set_max_delay 6.25 -ignore_clock_latency -from $reset_inputs

# scan
# the scan ports carry no functional data but keep the hub streams' budget, so
# the flow repairs the shift paths and the scan enable tree and the functional
# mode times scan_out from the last register of each chain
set_input_delay {*}$core_clock -max 2.5 $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set_output_delay {*}$core_clock -max 2.5 $scan_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_outputs
