source flow/settings.tcl
source flow/platform.tcl
set_thread_count $thread_count

read_verilog $netlist_file
link_design $design_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops go in before the outline is sized, so the utilization holds for
# the cells as placed
if {[file exists flow/scan_insert.tcl]} {
  source flow/scan_insert.tcl
} else {
  puts "scan: flow/scan_insert.tcl not found, flops are left as synthesized"
}

# outline from the cell area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set sizing_area [expr {$planned_cell_area > 0 ? $planned_cell_area : $cell_area}]
puts [format "outline: netlist cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
if {$planned_cell_area > 0} {
  puts [format "outline: sized for the planned cell area of %.0f um2" $planned_cell_area]
}

set core_area [expr {($sizing_area + $macro_area) / $core_utilization}]
set core_height [expr {round(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $core_aspect / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($sizing_area + $macro_area) / ($core_width * $core_height)}]]

# tracks
foreach layer $signal_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
foreach layer $top_layers {
  make_tracks $layer
}

source flow/macros.tcl
source flow/grid.tcl
source flow/pins.tcl

# the grid generator cuts straps near any routing blockage, so the reserved
# tracks are blocked only once the straps stand between them
source flow/rules.tcl
reserve_feedthrough_tracks
pad_listed_cells

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
