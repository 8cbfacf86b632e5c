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
# sign-off scales the extracted capacitance by 1.12 at the slow corner and
# 0.88 at the fast one (the C_UNIT of its SPEF files), so estimates and
# extraction are scaled alike to aim the repairs at the wires it times
#
# the RC file writes 2 ohms for Via1 to Via4 into the database, a tenth of the
# tech LEF's 20 ohms that sign-off extracts with (flow-6). The LEF values are
# saved here and restored ahead of each extraction
set cut_resistance [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    dict set cut_resistance [$layer getName] [$layer getResistance]
  }
}
source $platform_dir/setRC.tcl
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
set corner_capacitance_scale {slow 1.12 fast 0.88}

set file [open $platform_dir/setRC.tcl]
set rc_lines [split [read $file] \n]
close $file
foreach line $rc_lines {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
    dict for {corner scale} $corner_capacitance_scale {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind resistance capacitance]} {
    dict for {corner scale} $corner_capacitance_scale {
      set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}
proc restore_cut_resistance {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# corner files are the typical extraction with a scaled C_UNIT line
proc extract_corner_parasitics {prefix} {
  restore_cut_resistance
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef ${prefix}_typ.spef
  dict for {corner scale} $::corner_capacitance_scale {
    set in [open ${prefix}_typ.spef]
    set out [open ${prefix}_$corner.spef w]
    fconfigure $in -translation binary
    fconfigure $out -translation binary
    set scaled 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $out "*C_UNIT [expr {$value * $scale}] $unit"
        set scaled 1
        break
      }
      puts $out $line
    }
    if {!$scaled} {
      error "extract_corner_parasitics: ${prefix}_typ.spef has no C_UNIT line"
    }
    fcopy $in $out
    close $in
    close $out
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# routing tracks
# the platform's track file misses the cell pins on Metal1, Metal4 and Metal5,
# so every signal layer takes the cell grid of 0.48 um across and 0.42 um up
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set top_layers {TopMetal1 TopMetal2}

# options and commands of the place-and-route tool
source tools/layout_hooks.tcl
