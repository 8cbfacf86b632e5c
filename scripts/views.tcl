# library conditions of the view corners
set view_conditions {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  typ {stdcell typ_1p20V_25C sram typ_1p20V_25C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}

proc view_libraries {corner} {
  if {![dict exists $::view_conditions $corner]} {
    error "views: no library condition for corner $corner"
  }
  set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_lib [env_or PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set stdcell [dict get $::view_conditions $corner stdcell]
  set sram [dict get $::view_conditions $corner sram]
  set libraries [list $platform_lib/sg13g2_stdcell_$stdcell.lib]
  foreach master [list $::sram_bank_master $::sram_list_master] {
    lappend libraries $sram_lib/${master}_$sram.lib
  }
  foreach library $libraries {
    if {![file exists $library]} {
      error "views: $library not found"
    }
  }
  return $libraries
}
