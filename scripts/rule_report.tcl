source flow/settings.tcl
source flow/rules.tcl

set database [env_or XTC_RULES_DB $build_dir/5_eco.odb]
set failures 0

proc report {item passed detail} {
  puts [format "%-28s %s  %s" $item [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  if {$::failures > 0} {
    puts "RULES FAIL"
    exit 1
  }
  puts "RULES PASS"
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
puts "rule report on $database"

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc signal_terms {master} {
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {lappend inputs [$mterm getName]}
      OUTPUT {lappend outputs [$mterm getName]}
    }
  }
  return [list $inputs $outputs]
}

# padding
# fill counts as free space, antenna diodes do not

set site_width ""
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  break
}
set rows [dict create]
set listed {}
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    lassign [signal_terms $master] inputs outputs
    set scan_flop [expr {"SCE" in $inputs && "SCD" in $inputs}]
    set clock_gate [expr {"GCLK" in $outputs}]
    dict set kinds $name [expr {$scan_flop || $clock_gate || [llength $inputs] >= 4}]
  }
  if {[dict get $kinds $name]} {
    lappend listed $inst
  }
}
set unpadded {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] low high inst
    if {![dict get $kinds [[$inst getMaster] getName]]} {
      continue
    }
    set crowded 0
    if {$index > 0 && [lindex $cells [expr {$index - 1}] 1] > $low - $site_width} {
      set crowded 1
    }
    if {$index + 1 < $count && [lindex $cells [expr {$index + 1}] 0] < $high + $site_width} {
      set crowded 1
    }
    if {$crowded} {
      lappend unpadded $inst
    }
  }
}
set detail "[llength $unpadded] of [llength $listed] listed cells"
foreach inst [lrange $unpadded 0 4] {
  set box [$inst getBBox]
  append detail "\n    [$inst getName] ([[$inst getMaster] getName]) at [um [$box xMin]] [um [$box yMin]]"
}
report "unpadded listed cells" [expr {[llength $listed] > 0 && [llength $unpadded] == 0}] $detail

# reserved tracks
# positions come from the settings and the track grid, so a missing blockage
# cannot hide a shape

set reserved [dict create]
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set half_width [expr {[$layer getWidth] / 2}]
  set macros [macros_blocking $layer_name]
  set die [$block getDieArea]
  set positions [reserved_track_grid $layer_name]
  set spans {}
  foreach position $positions {
    if {$vertical} {
      lappend spans [open_spans $position $half_width [$die yMin] [$die yMax] $macros 1]
    } else {
      lappend spans [open_spans $position $half_width [$die xMin] [$die xMax] $macros 0]
    }
  }
  dict set reserved $layer_name [list $vertical $half_width $positions $spans]
}

# reserved track under a shape, or an empty string
proc reserved_hit {layer_name x_low y_low x_high y_high} {
  if {![dict exists $::reserved $layer_name]} {
    return ""
  }
  lassign [dict get $::reserved $layer_name] vertical half_width positions spans
  if {$vertical} {
    lassign [list $x_low $x_high $y_low $y_high] across_low across_high along_low along_high
  } else {
    lassign [list $y_low $y_high $x_low $x_high] across_low across_high along_low along_high
  }
  set index [lsearch -sorted -integer -bisect $positions [expr {$across_high + $half_width - 1}]]
  while {$index >= 0} {
    set position [lindex $positions $index]
    if {$position + $half_width <= $across_low} {
      break
    }
    foreach span [lindex $spans $index] {
      lassign $span start end
      if {$along_low < $end && $along_high > $start} {
        return $position
      }
    }
    incr index -1
  }
  return ""
}

set hits 0
set examples {}
proc note_hit {kind owner layer_name box position} {
  incr ::hits
  if {[llength $::examples] < 5} {
    lassign $box x_low y_low x_high y_high
    lappend ::examples "$kind of $owner on $layer_name ([um $x_low] [um $y_low]) ([um $x_high] [um $y_high]), track at [um $position]"
  }
}

proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

# wire shapes of a net as {layer x_low y_low x_high y_high segment}
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [via_boxes $via $x $y] {
        lappend shapes [list {*}$box 0]
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 1]
    }
  }
  return $shapes
}

foreach net [$block getNets] {
  set name [$net getName]
  foreach shape [wire_shapes $net] {
    lassign $shape layer_name x_low y_low x_high y_high
    set position [reserved_hit $layer_name $x_low $y_low $x_high $y_high]
    if {$position ne ""} {
      note_hit wire $name $layer_name [lrange $shape 1 4] $position
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        set boxes [via_boxes $via $x $y]
      } else {
        set boxes [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      }
      foreach box $boxes {
        set position [reserved_hit {*}$box]
        if {$position ne ""} {
          note_hit "supply shape" $name [lindex $box 0] [lrange $box 1 4] $position
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set position [reserved_hit {*}$shape]
      if {$position ne ""} {
        note_hit pin [$bterm getName] [lindex $shape 0] [lrange $shape 1 4] $position
      }
    }
  }
}
set detail "$hits shapes on"
foreach layer_name $reserved_layers {
  append detail " [llength [lindex [dict get $reserved $layer_name] 2]] $layer_name"
}
append detail " tracks"
foreach example $examples {
  append detail "\n    $example"
}
set tracks 0
dict for {layer_name entry} $reserved {
  incr tracks [llength [lindex $entry 2]]
}
report "shapes on reserved tracks" [expr {$tracks > 0 && $hits == 0}] $detail

# clock trunk
# a net whose loads are all buffers, inverters or clock gates is trunk, and
# antenna diodes are not loads

proc tree_output {iterm} {
  set master [[$iterm getInst] getMaster]
  lassign [signal_terms $master] inputs outputs
  set pin [[$iterm getMTerm] getName]
  if {"GCLK" in $outputs} {
    return [expr {$pin eq "CLK" ? "GCLK" : ""}]
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![$master isBlock]} {
    return [lindex $outputs 0]
  }
  return ""
}

set trunk_nets {}
set leaf_count 0
set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    report "clock trunk off [join $clock_trunk_layers /]" 0 "clock port $port not found"
    finish
  }
  lappend queue [$bterm getNet]
}
set seen [dict create]
for {set next_index 0} {$next_index < [llength $queue]} {incr next_index} {
  set net [lindex $queue $next_index]
  if {[dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  set loads 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    incr loads
    set output [tree_output $iterm]
    if {$output eq ""} {
      incr sinks
      continue
    }
    set next [[[$iterm getInst] findITerm $output] getNet]
    if {$next ne "NULL"} {
      lappend queue $next
    }
  }
  if {$loads > 0 && $sinks == 0} {
    lappend trunk_nets $net
  } else {
    incr leaf_count
  }
}
set by_layer [dict create]
set total 0
foreach net $trunk_nets {
  foreach shape [wire_shapes $net] {
    lassign $shape layer_name x_low y_low x_high y_high segment
    if {!$segment} {
      continue
    }
    set length [expr {max($x_high - $x_low, $y_high - $y_low) - min($x_high - $x_low, $y_high - $y_low)}]
    dict incr by_layer $layer_name $length
    incr total $length
  }
}
set off 0
set layers_text {}
foreach layer_name [lsort [dict keys $by_layer]] {
  set length [dict get $by_layer $layer_name]
  if {$layer_name ni $clock_trunk_layers} {
    incr off $length
  }
  lappend layers_text "$layer_name [format %.0f [expr {double($length) / $dbu}]]"
}
set share [expr {$total > 0 ? double($off) / $total : 1.0}]
report "clock trunk off [join $clock_trunk_layers /]" [expr {$total > 0 && $share < $trunk_off_layer_limit}] \
  [format "%.2f%% of %.0f um on %d trunk nets (%d leaf nets), limit %.0f%%\n    by layer (um): %s" \
    [expr {100 * $share}] [expr {double($total) / $dbu}] [llength $trunk_nets] $leaf_count \
    [expr {100 * $trunk_off_layer_limit}] [join $layers_text {, }]]

finish
