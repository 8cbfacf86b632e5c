set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set pdk_dir [env_or PDK_ROOT /opt/pdk]/ihp-sg13g2
set sram_dir $pdk_dir/libs.ref/sg13g2_sram

# physical views
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master [list $sram_bank_master $sram_list_master] {
  read_lef $sram_dir/lef/$master.lef
}

set site_name CoreSite
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set tech_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $tech_dbu}]
set row_height [expr {double([$site getHeight]) / $tech_dbu}]

# timing views
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master [list $sram_bank_master $sram_list_master] {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# wire parasitics
source $platform_dir/setRC.tcl
set extraction_rules $platform_dir/IHP_rcx_patterns.rules

# routing tracks
# The platform's track file misses the cell pins on Metal1, Metal4 and Metal5,
# so every signal layer gets the cell grid: 0.48 um across and 0.42 um up.
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set top_layers {TopMetal1 TopMetal2}
