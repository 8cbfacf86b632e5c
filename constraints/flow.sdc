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
