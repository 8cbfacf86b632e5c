# port groups
set hub_inputs [get_ports {raw_valid raw_last raw_data[*] raw_tag[*] cor_ready}]
set hub_outputs [get_ports {raw_ready cor_valid cor_last cor_data[*] cor_tag[*]}]
set control_inputs [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
set control_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*]}]
set reset_inputs [get_ports {rst_core_n rst_cfg_n}]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [concat $hub_outputs $scan_outputs]
set_load 0.020 $control_outputs
