source flow/settings.tcl
source flow/platform.tcl
set_thread_count $thread_count

read_db $build_dir/1_floorplan.odb
read_sdc $sdc_file
source flow/rules.tcl

# port buffers
# sign-off's electrical check wants a buffer on every port that switches.
# buffer_ports skips the inputs that the flow holds constant (scan_mode), so
# those get one here

buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster $port_buffer_cell]
set port_buffers 0
set unbuffered_outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set others 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne $port_master} {
      incr others
    }
  }
  if {$others == 0} {
    continue
  }
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT"} {
    set safe [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name port_buffer_$safe -net_name port_net_$safe
    incr port_buffers
  } elseif {![string match $scan_output_pattern $name]} {
    # the scan outputs are tied low until the scan stage drives each
    # through a buffer of its own
    lappend unbuffered_outputs $name
  }
}
puts "place: $port_buffers inputs buffered beside buffer_ports"
if {[llength $unbuffered_outputs]} {
  error "place: outputs without a port buffer: $unbuffered_outputs"
}

# first placement
# Placement judges congestion by global routes, so it gets the router's
# layers and adjustments. Without that the placer filled the SRAM channels
# and their mouths with lane and gather logic whose routes could leave a
# channel only at its ends.

set_routing_layers -signal $signal_layer_range -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set routability_options [list -routability_driven \
  -routability_target_rc_metric $place_routability_target \
  -routability_inflation_ratio_coef $place_inflation_coefficient]
pad_listed_cells
global_placement -timing_driven {*}$routability_options -density $::place_density {*}$::tool_place_options

# scan chains by location

source flow/scan_stitch.tcl
pad_listed_cells
global_placement -incremental -timing_driven {*}$routability_options -density $::place_density \
  {*}$::tool_place_options

# read registers at their SRAMs
# the read stage has about 0.3 ns left after the SRAM, so each read register is
# locked beside its DOUT pin. Regions would fence the narrow channels off for
# every other cell

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($read_register_clearance * $dbu)}]
proc register_data_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"}]
}
proc single_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}]
}

# registers reached from a net through buffers and a few gates, with the
# cells on the way
proc read_registers {net path gates} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[register_data_pin $load]} {
      lappend found [list $inst $path]
      continue
    }
    if {[[$inst getMaster] isBlock] || [$inst findITerm SCD] ne "NULL" || [llength $path] > 4} {
      continue
    }
    set buffer [single_buffer $inst]
    if {!$buffer && $gates >= $::read_register_gates} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[read_registers [$output getNet] [concat $path $inst] [expr {$gates + !$buffer}]]
      }
    }
  }
  return $found
}

set anchors [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach item [read_registers [$iterm getNet] {} 0] {
      lassign $item register path
      dict lappend anchors $register [list $macro $iterm $path]
    }
  }
}

set anchored {}
dict for {register sources} $anchors {
  if {[llength [lsort -unique [lmap source $sources {[lindex $source 0] getName}]]] != 1} {
    continue
  }
  lassign [lindex $sources 0] macro iterm path
  set macro_box [$macro getBBox]
  set pin_box [$iterm getBBox]
  set height [[$register getMaster] getHeight]
  set x [expr {[$pin_box xCenter] - [[$register getMaster] getWidth] / 2}]
  if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    set y [expr {[$macro_box yMin] - $clearance - $height}]
  } else {
    set y [expr {[$macro_box yMax] + $clearance}]
  }
  foreach cell [concat $register $path] {
    $cell setLocation $x $y
  }
  lappend anchored $register
}
puts "place: [llength $anchored] read registers moved to their SRAM pins"
detailed_placement
foreach register $anchored {
  $register setPlacementStatus LOCKED
}

# electrical repair

estimate_parasitics -placement
repair_design -slew_margin $::place_slew_margin -cap_margin $::place_cap_margin

# setup is repaired here already, because repair_design buffers wide selects
# and enables for load alone
repair_timing -setup -setup_margin $::place_setup_margin

pad_listed_cells
detailed_placement
check_placement
estimate_parasitics -placement

# reports

set timing $build_dir/reports/2_place_timing.rpt
set summary $build_dir/reports/2_place_summary.rpt
set macros [get_cells [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
file delete $timing
report_worst_slack -max -digits 3 > $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
report_design_area >> $summary
foreach {corner delay} {slow max fast min} {
  set groups [list \
    "all" {} \
    "SRAM read stage" [list -from $macros] \
    "SRAM inputs" [list -to $macros] \
    "gather S4" [list -from [get_cells $::report_bank_registers] -to [get_cells $::report_operand_registers]] \
    "lanes" [list -to [get_cells $::report_lane_cells]] \
    "input ports" [list -from [all_inputs]] \
    "output ports" [list -to [all_outputs]] \
    "cor_ready" [list -from [get_ports cor_ready]]]
  foreach {title selection} $groups {
    puts "== $corner $delay: $title"
    set file [open $timing a]
    puts $file "== $corner $delay: $title"
    close $file
    report_checks -scenes $corner -path_delay $delay {*}$selection -format summary -group_path_count 3
    report_checks -scenes $corner -path_delay $delay {*}$selection \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $timing
  }
}

# utilization with and without padding

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set padded_area $cell_area
foreach inst [listed_cells] {
  set padded_area [expr {$padded_area + 2 * $site_width * [[$inst getMaster] getHeight] / double($dbu)}]
}
set file [open $summary a]
puts $file [format "cells %d, cell area %.0f um2, macro area %.0f um2, core area %.0f um2" \
  $cell_count $cell_area $macro_area $core_area]
puts $file [format "utilization %.1f%% without padding, %.1f%% with padding" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * ($padded_area + $macro_area) / $core_area}]]
puts $file [format "cell area over the free core %.1f%% without padding, %.1f%% with padding" \
  [expr {100 * $cell_area / ($core_area - $macro_area)}] [expr {100 * $padded_area / ($core_area - $macro_area)}]]
close $file

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def

# layout picture
# the router draws no pictures, so OpenROAD renders the DEF

set picture_script $build_dir/reports/2_place_picture.tcl
set file [open $picture_script w]
puts $file "read_lef $platform_dir/lef/sg13g2_tech.lef"
puts $file "read_lef $platform_dir/lef/sg13g2_stdcell.lef"
foreach master [list $sram_bank_master $sram_list_master] {
  puts $file "read_lef $sram_dir/lef/$master.lef"
}
puts $file "read_def $build_dir/2_place.def"
puts $file "save_image -resolution $picture_resolution $build_dir/reports/2_place.png"
close $file
if {[catch {exec env QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit $picture_script} message]} {
  puts "place: picture not drawn: [lindex [split $message \n] end]"
}
