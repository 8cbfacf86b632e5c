# scan held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] block.sdc]

# reset hold
# both resets are asynchronous in this mode and reach only the D input of
# their two-flop synchronizers, so hold is not checked on them
set_false_path -hold -from $reset_inputs
