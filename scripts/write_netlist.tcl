read_db $::env(XTC_NETLIST_DB)
write_verilog $::env(XTC_NETLIST_OUT)
