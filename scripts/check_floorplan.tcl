source flow/settings.tcl
source flow/platform.tcl
source flow/rules.tcl

set stage [env_or XTC_CHECK_STAGE place]
set database [env_or XTC_CHECK_DB $build_dir/[dict get {floorplan 1_floorplan.odb place 2_place.odb cts 3_cts.odb} $stage]]
set failures 0

proc report {item passed detail} {
  if {$passed eq "warn"} {
    puts [format "%-16s WARN  %s" $item $detail]
    return
  }
  puts [format "%-16s %s  %s" $item [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  if {$::failures > 0} {
    puts "CHECK FAIL ($::failures items)"
    exit 1
  }
  puts "CHECK PASS"
  exit 0
}

if {![file exists $database]} {
  report database 0 "$database not found"
  finish
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "checking $database as a $stage database"

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline
set aspect [expr {$core_width / $core_height}]
report outline [expr {abs($aspect - $core_aspect) <= $aspect_tolerance}] \
  [format "core %.2f x %.2f um, aspect %.3f (%.2f allowed)" $core_width $core_height $aspect $core_aspect]

# utilization without padding
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set utilization_floor [expr {$core_utilization - 0.05}]
report utilization [expr {$utilization >= $utilization_floor && $utilization <= $utilization_ceiling}] \
  [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2; %.0f%% to %.0f%% allowed)" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $utilization_floor}] [expr {100 * $utilization_ceiling}]]

# macros: count, grid, orientation and column
set macros {}
set macro_roles [dict create]
set macro_columns [dict create]
set channels {}
set problems {}
set manufacturing_grid [$tech getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is not fixed"
  }
  if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  set site_steps [expr {([$box xMin] - [$core xMin]) / ($site_width * $dbu)}]
  set row_steps [expr {([$box yMin] - [$core yMin]) / ($row_height * $dbu)}]
  if {abs($site_steps - round($site_steps)) > 1e-6 || abs($row_steps - round($row_steps)) > 1e-6} {
    lappend problems "$name is off the site grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {$master eq $sram_list_master} {
    set expected R0
    set index [lindex [regexp -all -inline {\d+} $name] end]
    set role "list $index"
    set column $index
  } elseif {$master eq $sram_bank_master && [regexp {bank\D*?(\d+)} $name -> bank]} {
    set half [expr {[regexp {(^|[./])u_low([./]|$)} $name] ? "low" : "high"}]
    set expected [expr {$half eq "low" ? "MX" : "R0"}]
    set role "bank $bank $half"
    set column -1
    foreach banks $bank_columns index {0 1 2} {
      if {$bank in $banks} {
        set column $index
      }
    }
    dict set sandwiches $bank $half $box
  } else {
    lappend problems "$name is an unknown macro"
    continue
  }
  if {[$inst getOrient] ne $expected} {
    lappend problems "$role ($name) is [$inst getOrient], not $expected"
  }
  dict set macro_roles $role $inst
  dict set macro_columns $role $column
}
set bank_count [llength [lsearch -all -glob [dict keys $macro_roles] "bank *"]]
set list_count [llength [lsearch -all -glob [dict keys $macro_roles] "list *"]]
if {$bank_count != 2 * $lanes || $list_count != ($lanes + 1) / 2} {
  lappend problems "$bank_count bank and $list_count list SRAMs"
}

# macros: no overlap
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}

# macros: columns, west to east
set list_width [um [[[ord::get_db] findMaster $sram_list_master] getWidth]]
set column_edges {}
for {set column 0} {$column < 3} {incr column} {
  if {![dict exists $macro_roles "list $column"]} {
    lappend problems "list SRAM $column is missing"
    continue
  }
  set box [[dict get $macro_roles "list $column"] getBBox]
  lappend column_edges [list [um [$box xMin]] [um [$box xMax]]]
}
dict for {role inst} $macro_roles {
  set box [$inst getBBox]
  set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set column [dict get $macro_columns $role]
  if {$column < 0 || $column >= [llength $column_edges]} {
    lappend problems "$role has no column"
    continue
  }
  lassign [lindex $column_edges $column] left right
  if {$centre < $left || $centre > $right} {
    lappend problems "$role is outside column $column"
  }
}

# macros: sandwiches, high over low with bit i aligned, upper bank over lower bank
if {[info exists sandwiches]} {
  dict for {bank halves} $sandwiches {
    if {![dict exists $halves high] || ![dict exists $halves low]} {
      lappend problems "bank $bank lacks a half"
      continue
    }
    set high [dict get $halves high]
    set low [dict get $halves low]
    set channel [expr {[um [$high yMin]] - [um [$low yMax]]}]
    if {[$high xMin] != [$low xMin]} {
      lappend problems "bank $bank halves are not aligned"
    }
    if {$channel < [lindex $sandwich_channel_range 0] || $channel > [lindex $sandwich_channel_range 1]} {
      lappend problems [format "bank %d channel is %.1f um" $bank $channel]
    }
    lappend channels [format "%.1f" $channel]
  }
  foreach banks $bank_columns {
    lassign $banks upper lower
    if {[dict exists $sandwiches $upper low] && [dict exists $sandwiches $lower high]
        && [[dict get $sandwiches $upper low] yMin] <= [[dict get $sandwiches $lower high] yMax]} {
      lappend problems "bank $upper is not above bank $lower"
    }
  }
}
set lowest [$core yMax]
foreach inst $macros {
  set lowest [expr {min($lowest, [[$inst getBBox] yMin])}]
}
set macro_share [expr {double([$core yMax] - $lowest) / [$core dy]}]
if {$macro_share > $macro_share_max} {
  lappend problems [format "macros take %.0f%% of the core height" [expr {100 * $macro_share}]]
}
report macros [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] :
  [format "%d bank and %d list SRAMs in columns, oriented, fixed on the site grid; sandwich channels %s um; %.0f%% of the core height" \
    $bank_count $list_count [join [lsort -unique $channels] ", "] [expr {100 * $macro_share}]]}]

# vertical channels
if {[llength $column_edges] == 3} {
  set west [expr {[lindex $column_edges 1 0] - [lindex $column_edges 0 1]}]
  set east [expr {[lindex $column_edges 2 0] - [lindex $column_edges 1 1]}]
  report channels [expr {min($west, $east) >= $channel_minimum ? 1 : "warn"}] \
    [format "west %.1f um, east %.1f um (%.0f um carry the north-south routes)" $west $east $channel_minimum]
  set west_channel [list [lindex $column_edges 0 1] [lindex $column_edges 1 0]]
  set east_channel [list [lindex $column_edges 1 1] [lindex $column_edges 2 0]]
} else {
  report channels 0 "the list SRAMs do not define three columns"
  set west_channel {0 0}
  set east_channel {0 0}
}

# keep-outs around every macro, and no cell inside them
set problems {}
set halos [dict create]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set want [list [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= [lindex $want 0] && [$area yMin] <= [lindex $want 1]
        && [$area xMax] >= [lindex $want 2] && [$area yMax] >= [lindex $want 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "[$inst getName] has no keep-out of $macro_halo um"
  }
  dict set halos [$inst getName] $want
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach want [dict values $halos] {
    if {[$box xMin] < [lindex $want 2] && [$box xMax] > [lindex $want 0]
        && [$box yMin] < [lindex $want 3] && [$box yMax] > [lindex $want 1]} {
      incr intruders
      if {$intruders <= 3} {
        lappend problems "[$inst getName] lies in a macro keep-out"
      }
      break
    }
  }
}
report keep-outs [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "$macro_halo um around [llength $macros] macros, $intruders cells inside"}]

# reserved tracks, as track centres in database units
proc reserved_positions {layer_name} {
  set layer [$::tech findLayer $layer_name]
  if {[$layer getDirection] eq "VERTICAL"} {
    set pitch [expr {round($::track_pitch_x * $::dbu)}]
    set low [$::die xMin]
    set high [$::die xMax]
  } else {
    set pitch [expr {round($::track_pitch_y * $::dbu)}]
    set low [$::die yMin]
    set high [$::die yMax]
  }
  set step [expr {$pitch * $::reserved_track_period}]
  set first [expr {$pitch * $::reserved_track_phase}]
  set positions {}
  set half_wire [expr {[$layer getWidth] / 2}]
  for {set position [expr {$first + $step * int(ceil(double($low - $first) / $step))}]} {$position <= $high} {incr position $step} {
    if {$position - $half_wire >= $low && $position + $half_wire <= $high} {
      lappend positions $position
    }
  }
  return [list $step $first $positions]
}

# a box that lies within a macro obstructing the layer, where the layer is not reserved
proc inside_blocking_macro {layer_name box} {
  foreach area $::blocking($layer_name) {
    if {[lindex $box 0] >= [$area xMin] && [lindex $box 2] <= [$area xMax]
        && [lindex $box 1] >= [$area yMin] && [lindex $box 3] <= [$area yMax]} {
      return 1
    }
  }
  return 0
}

# a shape conflicts with a reserved track when it comes closer to the
# feedthrough wire than the layer's spacing for the shape's width
proc reserved_conflict {layer_name box} {
  if {$layer_name ni $::reserved_layers} {
    return 0
  }
  lassign $::reserved($layer_name) step first
  set layer [$::tech findLayer $layer_name]
  set half_wire [expr {[$layer getWidth] / 2}]
  lassign $box x1 y1 x2 y2
  if {[$layer getDirection] eq "VERTICAL"} {
    set low $x1
    set high $x2
    set width [expr {$x2 - $x1}]
  } else {
    set low $y1
    set high $y2
    set width [expr {$y2 - $y1}]
  }
  # the spacing table asks 0.24 um beside shapes of 0.39 um and wider
  set clearance [expr {$half_wire + round(($width >= 0.39 * $::dbu ? 0.24 : 0.21) * $::dbu)}]
  set nearest [expr {$first + $step * int(floor(double($low - $clearance - $first) / $step + 1))}]
  if {$nearest - $clearance >= $high} {
    return 0
  }
  if {[inside_blocking_macro $layer_name $box]} {
    return 0
  }
  return 1
}

foreach layer_name $reserved_layers {
  set reserved($layer_name) [reserved_positions $layer_name]
  set blocking($layer_name) [macros_blocking $layer_name]
}

# reserved tracks: a blockage along each one
set problems {}
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set spans [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
      continue
    }
    if {$vertical} {
      dict lappend spans [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box yMin] [$box yMax]]
    } else {
      dict lappend spans [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
    }
  }
  set open 0
  set positions [lindex $reserved($layer_name) 2]
  foreach position $positions {
    if {$vertical} {
      set need [list [$die yMin] [$die yMax]]
    } else {
      set need [list [$die xMin] [$die xMax]]
    }
    set reach [lindex $need 0]
    if {[dict exists $spans $position]} {
      foreach span [lsort -integer -index 0 [dict get $spans $position]] {
        lassign $span low high
        # a gap is allowed only where a macro covers the track
        if {$vertical} {
          set gap [list [expr {$position - 1}] [expr {$reach + 1}] [expr {$position + 1}] [expr {$low - 1}]]
        } else {
          set gap [list [expr {$reach + 1}] [expr {$position - 1}] [expr {$low - 1}] [expr {$position + 1}]]
        }
        if {$reach < $low && ![inside_blocking_macro $layer_name $gap]} {
          incr open
        }
        set reach [expr {max($reach, $high)}]
      }
    }
    if {$reach < [lindex $need 1]} {
      incr open
    }
  }
  if {$open > 0} {
    lappend problems "$open $layer_name tracks not blocked along their length"
  }
  lappend counts "[llength $positions] $layer_name"
}

# reserved tracks: no supply wire, via or pin on them
set conflicts 0
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set parts [$box getViaBoxes]
      } else {
        set parts [list $box]
      }
      foreach part $parts {
        set layer [$part getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        incr shapes
        if {[reserved_conflict [$layer getName] [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]]} {
          incr conflicts
          if {$conflicts <= 3} {
            lappend problems [format "%s shape of %s at %.3f %.3f" [$layer getName] [$net getName] [um [$part xMin]] [um [$part yMin]]]
          }
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      if {[reserved_conflict [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        incr conflicts
        lappend problems "pin [$bterm getName] on a reserved track"
      }
    }
  }
}
report reserved [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] :
  "[join $counts { and }] tracks blocked, $conflicts of $shapes supply and pin shapes on them"}]

# pins: sides, south order, north groups, layers
proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  return $boxes
}
set problems {}
set sides [dict create south {} north {} east {} west {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [pin_box $bterm]
  if {[llength $boxes] != 1} {
    lappend problems "[$bterm getName] has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $pin_layers} {
    lappend problems "[$bterm getName] is on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    dict lappend sides south [list $x [$bterm getName]]
  } elseif {[$box yMax] == [$die yMax]} {
    dict lappend sides north [list $x [$bterm getName]]
  } elseif {[$box xMin] == [$die xMin]} {
    dict lappend sides west [list $x [$bterm getName]]
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend sides east [list $x [$bterm getName]]
  } else {
    lappend problems "[$bterm getName] is off the die edge"
  }
}

proc names_of {pattern} {
  set glob [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[string match $glob $name]} {
      regexp {^(.*?)(\[(\d+)\])?$} $name -> base - index
      lappend found [list $base [expr {$index eq "" ? -1 : $index}] $name]
    }
  }
  return [lmap entry [lsort -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}]
}
set expected {}
foreach bytes {{0 1 2 3} centre {4 5 6 7}} {
  if {$bytes eq "centre"} {
    foreach pattern $south_centre_pins {
      lappend expected {*}[names_of $pattern]
    }
    continue
  }
  foreach byte $bytes {
    foreach stream {raw_data cor_data} {
      for {set bit 0} {$bit < 8} {incr bit} {
        lappend expected "$stream\[[expr {8 * $byte + $bit}]\]"
      }
    }
  }
}
set south [lmap entry [lsort -integer -index 0 [dict get $sides south]] {lindex $entry 1}]
if {$south ne $expected} {
  for {set index 0} {$index < [llength $expected]} {incr index} {
    if {[lindex $south $index] ne [lindex $expected $index]} {
      lappend problems "south pin $index is [lindex $south $index], expected [lindex $expected $index]"
      break
    }
  }
  if {[llength $south] != [llength $expected]} {
    lappend problems "[llength $south] south pins, expected [llength $expected]"
  }
}
set north [dict get $sides north]
foreach patterns [list $north_west_pins $north_east_pins] channel [list $west_channel $east_channel] side {west east} {
  foreach pattern $patterns {
    foreach name [names_of $pattern] {
      set entry [lsearch -exact -inline -index 1 $north $name]
      if {$entry eq ""} {
        lappend problems "$name is not on the north edge"
      } elseif {[um [lindex $entry 0]] < [lindex $channel 0] || [um [lindex $entry 0]] > [lindex $channel 1]} {
        lappend problems "$name is not above the $side channel"
      }
    }
  }
}
foreach side {east west} {
  if {[llength [dict get $sides $side]] > 0} {
    lappend problems "[llength [dict get $sides $side]] pins on the $side edge"
  }
}
report pins [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] :
  [format "south %d in the hub's order, north %d above the channels, east %d, west %d" \
    [llength $south] [llength $north] [llength [dict get $sides east]] [llength [dict get $sides west]]]}]

# supply: pins on TopMetal1, nothing on TopMetal2, every SRAM supply pin on its net
set problems {}
foreach net_name [list $supply_power $supply_ground] {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    lappend problems "no $net_name pin"
    continue
  }
  set layers [lsort -unique [lmap box [pin_box $bterm] {[$box getTechLayer] getName}]]
  if {$layers ne "TopMetal1"} {
    lappend problems "$net_name pins on $layers"
  }
}
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach part $parts {
        if {[[$part getTechLayer] getName] in {TopMetal2 TopVia2}} {
          incr top_shapes
        }
      }
    }
  }
}
if {$top_shapes > 0} {
  lappend problems "$top_shapes shapes on TopMetal2"
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set want [expr {$pin eq "VSS!" ? $supply_ground : $supply_power}]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $want} {
      lappend problems "[$inst getName]/$pin is not on $want"
    }
  }
}
foreach net_name [list $supply_power $supply_ground] {
  set options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
  if {[catch {check_power_grid -net $net_name {*}$options} message]} {
    lappend problems "$net_name grid: $message"
  }
}
report supply [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] :
  "$supply_power and $supply_ground pins on TopMetal1, none on TopMetal2, SRAM supply pins on their nets, grids connected"}]

# grid layers: rails and straps on the grid's own layers, and between them
# nothing longer than a via stack's pad
set problems {}
set faults 0
set pads 0
set counts [dict create]
foreach net_name [list $supply_power $supply_ground] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set length [um [expr {max([$box dx], [$box dy])}]]
      if {$layer in $grid_layers} {
        dict incr counts $layer
      } elseif {$layer in $grid_pad_layers && $length <= $grid_pad_limit} {
        incr pads
      } else {
        incr faults
        if {$faults <= 3} {
          lappend problems [format "%s strap of %s at %.3f %.3f, %.1f um long" $layer $net_name \
            [um [$box xMin]] [um [$box yMin]] $length]
        }
      }
    }
  }
}
foreach layer $grid_layers {
  if {![dict exists $counts $layer]} {
    lappend problems "no supply shape on $layer"
  }
}
if {$faults > 3} {
  lappend problems "[expr {$faults - 3}] more shapes off the grid's layers"
}
report grid [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] :
  [format "%s; %d via stack pads on %s, none over %.1f um" \
    [join [lmap layer $grid_layers {format "%d shapes on %s" [dict get $counts $layer] $layer}] ", "] \
    $pads [join $grid_pad_layers /] $grid_pad_limit]}]

# routing layers of the settings and of any wire already drawn
set problems {}
lassign [split $signal_layer_range -] bottom_layer top_layer
foreach layer [list $bottom_layer $top_layer {*}$pin_layers] {
  if {$layer ni $signal_layers} {
    lappend problems "$layer is no signal layer"
  }
}
foreach layer $clock_trunk_layers {
  if {$layer ni {Metal4 Metal5}} {
    lappend problems "clock trunk on $layer"
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $signal_layers} {
      incr high_wires
    }
  }
}
if {$high_wires > 0} {
  lappend problems "$high_wires signal wire shapes above Metal5"
}
report layers [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] :
  "signals $signal_layer_range, clock trunk [join $clock_trunk_layers /], pins [join $pin_layers /]"}]

if {$stage eq "floorplan"} {
  puts [format "%-16s %s" padding "no placed cells in a floorplan database"]
  puts [format "%-16s %s" "scan chains" "stitched by the placement stage"]
  finish
}

# padding: one free site each side of every listed cell, row by row
set rows [dict create]
set listed [dict create]
foreach inst [listed_cells] {
  dict set listed $inst 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $listed $inst] [[$inst getMaster] getType]]
}
set site [expr {round($site_width * $dbu)}]
set unpadded 0
set checked 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set previous {}
  foreach cell $cells {
    if {[string match CORE_SPACER* [lindex $cell 3]] || [lindex $cell 3] eq "CORE_WELLTAP"} {
      continue
    }
    if {$previous ne ""} {
      set gap [expr {[lindex $cell 0] - [lindex $previous 1]}]
      if {$gap < $site && ([lindex $cell 2] || [lindex $previous 2])} {
        incr unpadded
      }
    }
    if {[lindex $cell 2]} {
      incr checked
    }
    set previous $cell
  }
}
report padding [expr {$unpadded == 0 && $checked > 0}] "$checked listed cells, $unpadded abutting a neighbour"

# spare groups: the full mix, held inputs, open outputs, and every standard
# cell within the spare distance of a group's centre
proc spare_check {} {
  set block $::block
  set db [ord::get_db]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group] && ![string match *_tie_* [$inst getName]]} {
      dict lappend groups $group $inst
    }
  }
  if {[dict size $groups] == 0} {
    report spares 0 "no spare groups"
    return
  }
  set mix [dict create]
  foreach {name count} $::spare_group_cells {
    dict incr mix $name $count
  }
  dict incr mix $::spare_flop $::spare_group_flops
  set problems {}
  set centres {}
  set cells 0
  dict for {group insts} $groups {
    set found [dict create]
    set x 0.0
    set y 0.0
    foreach inst $insts {
      dict incr found [[$inst getMaster] getName]
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr cells
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          if {$net ne "NULL" && [$inst findITerm SCD] eq "NULL"} {
            lappend problems "[$inst getName] drives $pin"
          }
          continue
        }
        if {![$iterm isInputSignal] || $pin in {CLK SCD SCE}} {
          if {$pin eq "CLK" && $net eq "NULL"} {
            lappend problems "[$inst getName] has no clock"
          }
          continue
        }
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          lappend problems "[$inst getName]/$pin is not held by a tie cell"
        }
      }
      # flops take dont_touch only in the finishing stage
      if {![$inst isDoNotTouch] && [$inst findITerm SCD] eq "NULL"} {
        lappend problems "[$inst getName] is not dont_touch"
      }
    }
    # groups beside the control port hold clk_cfg flops as well
    set expected $mix
    if {[dict get $found $::spare_flop] == 2 * $::spare_group_flops} {
      dict incr expected $::spare_flop $::spare_group_flops
    }
    if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
      lappend problems "group $group holds [lsort -stride 2 $found]"
    }
    lappend centres [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
  }

  # groups binned by the distance, so each cell looks at the nine bins about
  # it. A group counts only where the rectangle between it and the cell holds
  # no SRAM, since a wire must otherwise go round the SRAM
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set distance [expr {$::spare_distance * $::dbu}]
  set bins [dict create]
  foreach centre $centres {
    lassign $centre x y
    dict lappend bins [expr {int($x / $distance)}],[expr {int($y / $distance)}] $centre
  }
  set far 0
  set farthest 0.0
  set example ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set column [expr {int($x / $distance)}]
    set row [expr {int($y / $distance)}]
    set nearest inf
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$column + $dx}],[expr {$row + $dy}]
        if {![dict exists $bins $key]} {
          continue
        }
        foreach centre [dict get $bins $key] {
          lassign $centre centre_x centre_y
          set gap [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
          if {$gap >= $nearest} {
            continue
          }
          set x_min [expr {min($x, $centre_x)}]
          set x_max [expr {max($x, $centre_x)}]
          set y_min [expr {min($y, $centre_y)}]
          set y_max [expr {max($y, $centre_y)}]
          set clear 1
          foreach box $macro_boxes {
            lassign $box bx_min by_min bx_max by_max
            if {$x_min < $bx_max && $x_max > $bx_min && $y_min < $by_max && $y_max > $by_min} {
              set clear 0
              break
            }
          }
          if {$clear} {
            set nearest $gap
          }
        }
      }
    }
    if {$nearest > $distance} {
      incr far
      if {$nearest > $farthest} {
        set farthest $nearest
        set example [format "%s at %.0f %.0f um" [$inst getName] [um $x] [um $y]]
      }
    }
  }
  if {$far > 0} {
    lappend problems [format "%d cells farther than %.0f um from a group, the farthest %s (%s um)" \
      $far $::spare_distance $example [expr {$farthest == inf ? "no group near" : [format %.0f [um $farthest]]}]]
  }
  report spares [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] :
    "[dict size $groups] groups of [expr {$cells / [dict size $groups]}] cells, every cell within $::spare_distance um of one"}]
}
spare_check

# scan chains from scan_in[i] to scan_out[i]
# the search passes repair buffers and inverters, and the nearest scan input
# or latch wins
proc single_input {inst} {
  set inputs 0
  foreach other [$inst getITerms] {
    set mterm [$other getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {Q X Y}} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# end, the next scan flop or latch, or nothing where the chain stops
proc scan_successor {net end} {
  set level [list $net]
  set seen [dict create]
  for {set depth 0} {$depth < 64 && [llength $level]} {incr depth} {
    set next_level {}
    set found {}
    foreach current $level {
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      if {$end ne "NULL" && [$end getNet] eq $current} {
        return end
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          lappend found $inst
        } elseif {$pin eq "D" && [[$inst getMaster] findMTerm GATE_N] ne "NULL"} {
          lappend found $inst
        } elseif {[single_input $inst]} {
          set output [cell_output $inst]
          if {$output ne "NULL"} {
            lappend next_level $output
          }
        }
      }
    }
    if {[llength $found]} {
      return [list inst [lindex $found 0]]
    }
    set level $next_level
  }
  return {}
}

proc has_scan_input {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

set problems {}
set lengths {}
set on_chains 0
set chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set reached 0
  set visited [dict create]
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set next [scan_successor $net $end]
    if {$next eq "end"} {
      set reached 1
      break
    }
    if {$next eq ""} {
      break
    }
    set inst [lindex $next 1]
    if {[dict exists $visited [$inst getName]]} {
      break
    }
    dict set visited [$inst getName] 1
    if {[has_scan_input $inst]} {
      incr length
    }
    set net [cell_output $inst]
  }
  if {!$reached} {
    lappend problems "chain $chain stops after $length flops"
  }
  lappend lengths $length
  incr on_chains $length
  incr chain
}
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[has_scan_input $inst]} {
    incr scan_flop_count
  }
}
if {$chain != $scan_chain_count} {
  lappend problems "$chain chains"
}
if {$lengths ne "" && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $scan_chain_spread} {
  lappend problems "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
if {$on_chains != $scan_flop_count} {
  lappend problems "$on_chains of $scan_flop_count scan flops on chains"
}
report "scan chains" [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] :
  "$chain chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"}]

finish
