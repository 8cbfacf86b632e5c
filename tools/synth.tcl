set out_dir [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/syn"}]
set threads [expr {[llength $argv] > 1 ? [lindex $argv 1] : 4}]
set design_file [expr {[llength $argv] > 2 ? [lindex $argv 2] : "design.json"}]
file mkdir $out_dir
set_thread_count $threads

# libraries at the slow corner, standard cells first for the units
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# wires from the layers, not from the wire-load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# latches, scan flops and delay cells come from later stages only
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*
    sg13g2_sdf* sg13g2_dlygate*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources in the order of the design description
set description [open $design_file]
set text [read $description]
close $description
regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed
set sources [lmap {quoted name} [regexp -all -inline {"([^"]+)"} $listed] { set name }]
read_rtl -top xtc {*}$sources

read_sdc -read_dir /opt/signoff constraints/flow.sdc

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
write_netlist $out_dir/xtc.v
