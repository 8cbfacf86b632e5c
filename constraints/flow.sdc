# test mode select
# scan_en stays free so that the repairs see the functional and the shift
# paths. scan_mode is held functional because its path into every clear would
# otherwise be repaired to 6.25 ns, a timing that no mode has
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] block.sdc]

# reset hold
# same minimum delay as in the shift mode, so hold repair covers the path into
# the first synchronizer stage
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$control_clock -min 0.0 [get_ports rst_cfg_n]

# scan enable
# scan_en changes only between shift and capture of the 40 ns test clock, and
# its buffer tree is built for that rather than for the functional clocks.
# The shift mode times these paths against the test clock. Here they are
# held to 25 ns, which leaves the tree 22.5 ns after the input delay, within
# the 24 ns that the test clock leaves after its 16 ns input budget. Hold is
# checked as before
set_max_delay 25 -from [get_ports scan_en]
