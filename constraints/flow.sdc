# Constraints of the flow: synthesis, placement, tree and routing repairs.
# scan_en is left free, so that the repairs see both the functional and the
# shift paths.

# test mode select
# scan_mode is static while a test runs and only bypasses the reset
# synchronizers and opens the clock gates. The flow holds it at its functional
# value, because at the 6.25 ns clock its path into every asynchronous clear
# would be repaired for a timing that no mode has; the shift mode times that
# path against its own 40 ns clocks.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] block.sdc]

# reset hold
# The shift mode times each reset from the tester like any other input, with
# a minimum input delay of 0 at the mean arrival of its domain's clock, and so
# checks hold into the first synchronizer stage. The flow gives the resets the
# same minimum delay so that hold repair covers that path.
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$control_clock -min 0.0 [get_ports rst_cfg_n]
