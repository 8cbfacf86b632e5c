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

# constants and scan_en held whole
# the timing-driven placer keeps the buffers of its own repairs, so the nets
# of the tie cells and of scan_en are kept from them until they are rebuilt by
# location after placement. scan_en is held low meanwhile, or its one
# unbuffered net would lead the placer's timing weights

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a tie cell is a core cell with an output and no signal input
proc tie_master {master} {
  if {[$master getType] ne "CORE"} {
    return 0
  }
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      return 0
    }
    incr outputs [expr {[$mterm getIoType] eq "OUTPUT"}]
  }
  return [expr {$outputs == 1}]
}

proc tie_cells {} {
  set cells {}
  set verdicts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![dict exists $verdicts $master]} {
      dict set verdicts $master [tie_master $master]
    }
    if {[dict get $verdicts $master]} {
      lappend cells $inst
    }
  }
  return $cells
}

foreach tie [tie_cells] {
  set net [[output_iterm $tie] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 1
  }
}
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set enable_net [[output_iterm $port_buffer] getNet]
$enable_net setDoNotTouch 1

# the clock gates take scan_en through gates of their own (with scan_mode)
set gate_enable_nets {}
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [$inst findITerm SCD] ne "NULL"} {
    continue
  }
  set net [[output_iterm $inst] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > $scan_enable_fanout + 1} {
    $net setDoNotTouch 1
    lappend gate_enable_nets $net
  }
}
set_case_analysis 0 [get_ports scan_en]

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

# lane fifo entries held whole
# The timing weights pull each byte of a lane fifo's read multiplexer towards
# its own cor_data bits, which tore every fifo into byte slices spread over the
# south half. The gated clock of an entry reaches all of its bytes, so a weight
# on it keeps each fifo in one piece.
set entry_clock_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match $fifo_entry_pattern [$inst getName]]} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      dict set entry_clock_nets [$clock getNet] 1
    }
  }
}
foreach net [dict keys $entry_clock_nets] {
  $net setWeight $fifo_entry_clock_weight
}
puts "place: [dict size $entry_clock_nets] fifo entry clock nets weighted $fifo_entry_clock_weight"

pad_listed_cells
global_placement -timing_driven {*}$routability_options -density $::place_density {*}$::tool_place_options

# spare cells
# placed into the first placement, so that the scan chains, the tie cells and
# the scan_en tree take them in like any other cell

source flow/scan_stitch.tcl
source flow/spares.tcl
insert_spares $enable_net

# scan chains by location
# a first order, which the tree stage replaces by the order of the tree's
# leaves. Without it the placement and the clock tree came out different, and
# the tree 0.17 ns later

scan_connect [scan_location_order] scan_port_clock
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

# constants and scan_en by location
# Both reach about 30,000 pins, and the repair buffered each for the fanout
# limit alone. They are rebuilt here from clusters of loads instead, and the
# tie and scan_en nets are kept out of every later repair.

proc load_location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# items are {x y ...}, split across the wider side into groups of at most size
proc location_clusters {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {($count + $size - 1) / $size}]
  set low_groups [expr {$groups / 2}]
  set low_count [expr {round(double($count) * $low_groups / $groups)}]
  set low_count [expr {max($count - ($groups - $low_groups) * $size, min($low_groups * $size, $low_count))}]
  return [concat [location_clusters [lrange $sorted 0 [expr {$low_count - 1}]] $size] \
    [location_clusters [lrange $sorted $low_count end] $size]]
}

proc cluster_centre {cluster} {
  set x 0.0
  set y 0.0
  foreach item $cluster {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {round($x / [llength $cluster])}] [expr {round($y / [llength $cluster])}]]
}

proc move_load {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# tie cells

set tie_cells [tie_cells]
set tie_serial 0
set constant_loads 0
foreach tie $tie_cells {
  set output [output_iterm $tie]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} {
    continue
  }
  incr constant_loads [llength $loads]
  $net setDoNotTouch 0
  set master [$tie getMaster]
  # SRAM pins are grouped by SRAM, so that no tie wire runs between two of them
  set groups [dict create]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set owner [expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}]
    dict lappend groups $owner [concat [load_location $iterm] [list $iterm]]
  }
  set clusters {}
  dict for {owner items} $groups {
    lappend clusters {*}[location_clusters $items $constant_fanout]
  }
  foreach cluster $clusters {
    set cell [odb::dbInst_create $block $master constant_tie_$tie_serial]
    set cluster_net [odb::dbNet_create $block constant_net_$tie_serial]
    incr tie_serial
    [output_iterm $cell] connect $cluster_net
    foreach item $cluster {
      move_load [lindex $item 2] $cluster_net
    }
    $cell setLocation {*}[cluster_centre $cluster]
    $cell setPlacementStatus PLACED
    $cluster_net setDoNotTouch 1
    $cell setDoNotTouch 1
  }
  $output disconnect
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
puts "place: $constant_loads constant loads on $tie_serial tie cells from [llength $tie_cells]"

# scan_en trees
# levels of at most 8 loads up to one root buffer at the centre of them all.
# Wires longer than the repeater spacing get repeaters, because a wire across
# the core is too slow for any single driver

proc enable_tree {root_net prefix} {
  set block [ord::get_db_block]
  set nodes [lmap iterm [$root_net getITerms] {
    expr {[$iterm isInputSignal] ? [concat [load_location $iterm] [list $iterm]] : [continue]}
  }]
  set loads [llength $nodes]
  $root_net setDoNotTouch 0
  set nets [list $root_net]
  set buffers {}
  set level 0
  set counts {}
  while {[llength $nodes] > 1 || $level == 0} {
    incr level
    set serial 0
    set next {}
    set master [[ord::get_db] findMaster [lindex $::scan_enable_sizes [expr {$level == 1 ? 0 : 1}]]]
    foreach cluster [location_clusters $nodes $::scan_enable_fanout] {
      set buffer [odb::dbInst_create $block $master ${prefix}_buffer_${level}_$serial]
      set net [odb::dbNet_create $block ${prefix}_net_${level}_$serial]
      incr serial
      [$buffer findITerm X] connect $net
      foreach item $cluster {
        move_load [lindex $item 2] $net
      }
      lassign [cluster_centre $cluster] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend nets $net
      lappend buffers $buffer
      lappend next [list $x $y [$buffer findITerm A]]
    }
    lappend counts $serial
    set nodes $next
  }
  move_load [lindex $nodes 0 2] $root_net

  set spacing [expr {round($::scan_enable_repeater_spacing * [$block getDbUnitsPerMicron])}]
  set repeater_master [[ord::get_db] findMaster $::scan_enable_repeater]
  set repeaters 0
  foreach net [lrange $nets 0 end] {
    lassign [load_location [$net getFirstOutput]] driver_x driver_y
    foreach load [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] {
      lassign [load_location $load] load_x load_y
      set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
      set count [expr {($distance + $spacing - 1) / $spacing - 1}]
      set previous $net
      for {set step 1} {$step <= $count} {incr step} {
        set buffer [odb::dbInst_create $block $repeater_master ${prefix}_repeater_$repeaters]
        set repeated [odb::dbNet_create $block ${prefix}_repeated_$repeaters]
        incr repeaters
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $repeated
        set share [expr {double($step) / ($count + 1)}]
        $buffer setLocation [expr {round($driver_x + ($load_x - $driver_x) * $share)}] \
          [expr {round($driver_y + ($load_y - $driver_y) * $share)}]
        $buffer setPlacementStatus PLACED
        lappend nets $repeated
        lappend buffers $buffer
        set previous $repeated
      }
      if {$count > 0} {
        move_load $load $previous
      }
    }
  }
  puts "place: [$root_net getName] $loads loads, buffers by level [join $counts {, }], $repeaters repeaters"
  return [list $nets $buffers]
}

lassign [enable_tree $enable_net scan_enable] tree_nets tree_buffers
set gate_tree_nets {}
set serial 0
foreach net $gate_enable_nets {
  lappend gate_tree_nets {*}[lindex [enable_tree $net scan_gate_enable_$serial] 0]
  incr serial
}
global_connect
detailed_placement

# tree drivers grow until the loads of their nets see the target slew
unset_case_analysis [get_ports scan_en]
set sizes [lmap name $scan_enable_sizes {[ord::get_db] findMaster $name}]
for {set round 0} {$round < [llength $sizes]} {incr round} {
  estimate_parasitics -placement
  set resized 0
  set worst_slew 0.0
  foreach net [concat $tree_nets $gate_tree_nets] {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set worst_slew [expr {max($worst_slew, $worst)}]
    set driver [[$net getFirstOutput] getInst]
    set step [lsearch -exact $sizes [$driver getMaster]]
    if {$worst > $scan_enable_slew_target && $step >= 0 && $step + 1 < [llength $sizes]} {
      $driver swapMaster [lindex $sizes [expr {$step + 1}]]
      incr resized
    }
  }
  puts [format "place: scan_en worst slew %.3f ns, %d drivers resized" $worst_slew $resized]
  if {$resized == 0} {
    break
  }
  detailed_placement
}

# the gate enable trees stay open to the repairs, because the tree stage
# connects its clock gate copies to their nets
foreach net $tree_nets {
  $net setDoNotTouch 1
}
foreach buffer [concat $port_buffer $tree_buffers] {
  $buffer setDoNotTouch 1
}
hold_spares gates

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

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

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
