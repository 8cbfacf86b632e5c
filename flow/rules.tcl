# reserved feedthrough tracks
# each blockage is one minimum-width wire, so the neighbouring tracks stay
# usable at normal spacing
proc reserve_feedthrough_tracks {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set count 0
  foreach layer_name $::reserved_layers {
    set layer [$tech findLayer $layer_name]
    set half_width [expr {[$layer getWidth] / 2}]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set macros [macros_blocking $layer_name]
    set grid [reserved_track_grid $layer_name]
    foreach position $grid {
      if {$vertical} {
        set spans [open_spans $position $half_width [$die yMin] [$die yMax] $macros 1]
      } else {
        set spans [open_spans $position $half_width [$die xMin] [$die xMax] $macros 0]
      }
      foreach span $spans {
        lassign $span start end
        if {$vertical} {
          odb::dbObstruction_create $block $layer \
            [expr {$position - $half_width}] $start [expr {$position + $half_width}] $end
        } else {
          odb::dbObstruction_create $block $layer \
            $start [expr {$position - $half_width}] $end [expr {$position + $half_width}]
        }
        incr count
      }
    }
    puts "rules: [llength $grid] reserved $layer_name tracks"
  }
  puts "rules: $count routing blockages on reserved tracks"
}

# outlines of the placed macros whose views obstruct a layer
proc macros_blocking {layer_name} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] ne "NULL" && [[$obstruction getTechLayer] getName] eq $layer_name} {
        lappend boxes [$inst getBBox]
        break
      }
    }
  }
  return $boxes
}

# track centres in database units, every period-th track counted from the block origin
proc reserved_track_grid {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set reserved {}
  foreach position $tracks {
    if {round(double($position) / $pitch) % $::reserved_track_period == $::reserved_track_phase} {
      lappend reserved $position
    }
  }
  return $reserved
}

# parts of a track line between start and end that no macro covers
proc open_spans {position half_width start end boxes vertical} {
  set cuts {}
  foreach box $boxes {
    if {$vertical} {
      lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] across_low across_high along_low along_high
    } else {
      lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] across_low across_high along_low along_high
    }
    if {$across_low <= $position - $half_width && $across_high >= $position + $half_width} {
      lappend cuts [list $along_low $along_high]
    }
  }
  set spans {}
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut low high
    if {$low > $start} {
      lappend spans [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $end} {
    lappend spans [list $start $end]
  }
  return $spans
}

# cells that get one site of padding on each side: scan flops, clock gates
# and every cell of four or more inputs, judged by the master's input pins
proc listed_master {master} {
  if {[$master getType] ne "CORE"} {
    return 0
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    }
  }
  set scan_flop [expr {"SCE" in $inputs && "SCD" in $inputs}]
  set clock_gate [expr {"GCLK" in $outputs}]
  return [expr {$scan_flop || $clock_gate || [llength $inputs] >= 4}]
}

proc listed_cells {} {
  set verdicts [dict create]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $verdicts $name]} {
      dict set verdicts $name [listed_master $master]
    }
    if {[dict get $verdicts $name]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc pad_listed_cells {} {
  set cells [listed_cells]
  foreach inst $cells {
    set_placement_padding -instances [$inst getName] -left 1 -right 1
  }
  puts "rules: [llength $cells] scan flops, clock gates and cells of four or more inputs padded"
  return [llength $cells]
}
