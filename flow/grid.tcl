# supply nets
add_global_connection -net $supply_power -pin_pattern {^VDD$} -power
add_global_connection -net $supply_power -pin_pattern {^VDD!$}
add_global_connection -net $supply_power -pin_pattern {^VDDARRAY!$}
add_global_connection -net $supply_ground -pin_pattern {^VSS$} -ground
add_global_connection -net $supply_ground -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $supply_power -ground $supply_ground

# Metal4 and Metal5 straps are centred between two reserved tracks, 0.5 um
# and 0.25 um clear of a feedthrough wire, with offsets from the block origin
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set reserved_step_x [expr {$reserved_track_period * $track_pitch_x}]
set reserved_step_y [expr {$reserved_track_period * $track_pitch_y}]

# the offset places the centre line of the first strap
proc strap_offset {core_edge step pitch} {
  set phase [expr {$::reserved_track_phase * $step / $::reserved_track_period}]
  set centre [expr {$phase + $step / 2.0}]
  set offset [expr {fmod($centre - $core_edge, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}

# core grid
# rails reach Metal5 through Metal4 straps, because a via stack straight up
# would land on a reserved Metal5 track in three rows of five
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $metal4_strap_width -pitch $metal4_strap_pitch \
  -offset [strap_offset $core_lx $reserved_step_x $metal4_strap_pitch]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -offset [strap_offset $core_ly $reserved_step_y $metal5_strap_pitch]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM supply pins run upright on Metal4 and meet Metal5 straps of each
# macro's own grid, whose offset keeps them between the reserved tracks
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set grid_name "sram [regsub -all {[^A-Za-z0-9_]+} $name _]"
  set bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
  set pattern "^[regsub -all {[^A-Za-z0-9_]} $name {\\&}]\$"
  define_pdn_grid -name $grid_name -macro -instances [list $pattern] -grid_over_boundary -starts_with POWER
  add_pdn_stripe -grid $grid_name -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
    -offset [strap_offset $bottom $reserved_step_y $metal5_strap_pitch]
  add_pdn_connect -grid $grid_name -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid_name -layers {Metal5 TopMetal1}
}

pdngen

foreach net [list $supply_power $supply_ground] {
  check_power_grid -net $net -floorplanning -error_file $build_dir/reports/grid_$net.rpt
}
