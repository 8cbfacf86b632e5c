# merged extents of a list of {low high} spans
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# tap grid from the floorplan
# Rows lie in the lane band and in every channel between SRAM rows that is
# wide enough for cells. Columns split the core evenly, so the first split
# lands in the two vertical channels, where Metal4 is free.

proc trunk_grid {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set boxes [macro_boxes]

  set y_spans [merge_spans [lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]
  set channel_rows {}
  for {set index 1} {$index < [llength $y_spans]} {incr index} {
    set low [lindex $y_spans [expr {$index - 1}] 1]
    set high [lindex $y_spans $index 0]
    if {$high - $low >= $::trunk_row_channel_minimum * $unit} {
      lappend channel_rows [expr {($low + $high) / 2}]
    }
  }

  set band_low [$core yMin]
  set band_high [lindex $y_spans 0 0]
  set lane_rows [expr {$::trunk_rows - [llength $channel_rows]}]
  set rows {}
  for {set index 0} {$index < $lane_rows} {incr index} {
    lappend rows [expr {$band_low + ($band_high - $band_low) * (2 * $index + 1) / (2 * $lane_rows)}]
  }
  lappend rows {*}$channel_rows

  set width [expr {[$core xMax] - [$core xMin]}]
  set columns {}
  for {set index 0} {$index < $::trunk_columns} {incr index} {
    lappend columns [expr {[$core xMin] + $width * (2 * $index + 1) / (2 * $::trunk_columns)}]
  }

  set points {}
  foreach y $rows {
    foreach x $columns {
      if {[inside_macro $boxes $x $y]} {
        error "clock trunk: tap at [expr {$x / $unit}] [expr {$y / $unit}] um lies on an SRAM"
      }
      lappend points [list $x $y]
    }
  }
  return $points
}

proc inside_macro {boxes x y} {
  set halo [expr {$::macro_halo * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach box $boxes {
    lassign $box low_x low_y high_x high_y
    if {$x >= $low_x - $halo && $x <= $high_x + $halo && $y >= $low_y - $halo && $y <= $high_y + $halo} {
      return 1
    }
  }
  return 0
}

# binary tree over the tap points
# The first split is east-west, to one node in each vertical channel. Below
# them the splits run north-south along the channel until each group is one
# row, and then east-west along the row, so Metal4 runs only in the channels
# and the lane band. A node lies midway between the nodes of its halves, so
# both arms of every node are equal where the rows are evenly spaced.

proc trunk_topology {points {top 1}} {
  if {[llength $points] == 1} {
    return [list node [lindex $points 0] children {}]
  }
  set rows [lsort -unique -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {$top || [llength $rows] == 1 ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set low [trunk_topology [lrange $sorted 0 [expr {$half - 1}]] 0]
  set high [trunk_topology [lrange $sorted $half end] 0]
  lassign [dict get $low node] low_x low_y
  lassign [dict get $high node] high_x high_y
  return [list node [list [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]] \
    children [list $low $high]]
}

proc trunk_depth {tree} {
  set children [dict get $tree children]
  if {[llength $children] == 0} {
    return 0
  }
  return [expr {1 + [trunk_depth [lindex $children 0]]}]
}

proc trunk_buffer {master x y name} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {int($x - [$cell getWidth] / 2)}] [expr {int($y - [$cell getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [output_iterm $inst] connect $net
  lappend ::trunk_nets $net
  return $inst
}

# buffers of one node and its subtree; level 0 is a tap
proc build_trunk_node {tree input_net level name} {
  lassign [dict get $tree node] x y
  set cells $::trunk_cells
  set master [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
  set inst [trunk_buffer $master $x $y $name]
  lappend ::trunk_levels $name $level
  [input_iterm $inst] connect $input_net
  set net [[output_iterm $inst] getNet]
  set children [dict get $tree children]
  if {[llength $children] == 0} {
    lappend ::trunk_taps [list $net $x $y]
    return
  }
  set index 0
  foreach child $children {
    build_trunk_node $child $net [expr {$level - 1}] ${name}_$index
    incr index
  }
}

# trunk from the clock port to the taps
# The root buffer sits under the port and drives the centre node straight
# down the west channel on Metal4 and across on Metal5.

proc build_trunk {clock} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set ::trunk_nets {}
  set ::trunk_taps {}
  set ::trunk_levels [list clock_trunk_root root]

  set tree [trunk_topology [trunk_grid]]
  set depth [trunk_depth $tree]
  lassign [dict get $tree node] centre_x centre_y

  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set port_x [$port_box xCenter]
  set core [$block getCoreArea]
  set root [trunk_buffer $::trunk_root_cell $port_x [expr {[$core yMax] - $::trunk_root_offset * $unit}] clock_trunk_root]

  # sinks come off the port net before the root takes it
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    $iterm disconnect
  }
  [input_iterm $root] connect $port_net

  build_trunk_node $tree [[output_iterm $root] getNet] $depth clock_trunk
  puts [format "clock trunk: %d taps at %d levels, centre at %.1f %.1f um, %d nets" \
    [llength $::trunk_taps] $depth [expr {double($centre_x) / $unit}] [expr {double($centre_y) / $unit}] \
    [llength $::trunk_nets]]
  return $loads
}

# sinks to taps
# Each register goes to the nearest tap that it reaches without crossing an
# SRAM. Each clock gate gets one instance for every tap that serves some of
# its registers, and the original serves the largest group.

proc nearest_tap {boxes x y} {
  set ranked {}
  foreach tap $::trunk_taps {
    lassign $tap net tap_x tap_y
    lappend ranked [list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $tap]
  }
  set ranked [lsort -integer -index 0 $ranked]
  foreach entry [lrange $ranked 0 5] {
    lassign [lindex $entry 1] net tap_x tap_y
    if {![crosses_macro $boxes $x $y $tap_x $tap_y]} {
      return [lindex $entry 1]
    }
  }
  return [lindex $ranked 0 1]
}

# a gate instance goes to the centre of the registers that it serves under
# its tap, so that its own tree stays short
proc place_at_registers {inst sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x / [llength $sinks] - [$master getWidth] / 2}] \
    [expr {$y / [llength $sinks] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc hang_sinks_on_taps {loads} {
  set block [ord::get_db_block]
  set boxes [macro_boxes]
  set registers 0
  set gates 0
  set copies 0
  set serial 0
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {![is_clock_gate $inst]} {
      set box [$inst getBBox]
      lassign [nearest_tap $boxes [$box xCenter] [$box yCenter]] net
      $iterm connect $net
      incr registers
      continue
    }

    # gated registers grouped by tap
    incr gates
    set gated_net [[$inst findITerm GCLK] getNet]
    set groups [dict create]
    foreach sink [$gated_net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set box [[$sink getInst] getBBox]
      set tap [nearest_tap $boxes [$box xCenter] [$box yCenter]]
      dict lappend groups $tap $sink
    }
    set kept ""
    dict for {tap sinks} $groups {
      if {$kept eq "" || [llength $sinks] > [llength [dict get $groups $kept]]} {
        set kept $tap
      }
    }
    $iterm connect [lindex $kept 0]
    place_at_registers $inst [dict get $groups $kept]
    dict for {tap sinks} $groups {
      if {$tap eq $kept} {
        continue
      }
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$serial"]
      set copy_net [odb::dbNet_create $block "clock_gate_copy_$serial"]
      incr serial
      foreach input [$inst getITerms] {
        set name [[$input getMTerm] getName]
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && $name ne "CLK"} {
          [$copy findITerm $name] connect [$input getNet]
        }
      }
      [$copy findITerm CLK] connect [lindex $tap 0]
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $sinks {
        $sink disconnect
        $sink connect $copy_net
      }
      place_at_registers $copy $sinks
      incr copies
    }
  }
  puts "clock trunk: $registers ungated registers and $gates clock gates on the taps, $copies gate copies"
  return $copies
}

# nets below the taps, for the tree builder
proc tap_tree_nets {} {
  set nets [lmap tap $::trunk_taps {lindex $tap 0}]
  foreach tap $::trunk_taps {
    foreach iterm [[lindex $tap 0] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_clock_gate $inst]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}

# trunk drawing data for the run records, in microns
# Levels follow from the buffer names, so that any saved tree stage can be
# drawn. Each connection is drawn as the router must take it, with its
# Metal4 part clear of the SRAMs.
proc trunk_level {name depth} {
  if {$name eq "clock_trunk_root"} {
    return root
  }
  return [expr {$depth - [regexp -all {_[01]} [string range $name [string length clock_trunk] end]]}]
}

proc write_trunk_drawing {file_name} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set boxes [macro_boxes]
  set trunk [lmap inst [$block getInsts] {
    expr {[regexp {^clock_trunk(_root|(_[01])*)$} [$inst getName]] ? $inst : [continue]}
  }]
  set depth [tcl::mathfunc::max {*}[lmap inst $trunk {regexp -all {_[01]} [$inst getName]}]]
  set file [open $file_name w]
  set die [$block getDieArea]
  puts $file [format "die %.1f %.1f %.1f %.1f" [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
    [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      puts $file [format "macro %s %.1f %.1f %.1f %.1f" [$inst getName] [expr {[$box xMin] / $unit}] \
        [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
    } elseif {[is_clock_gate $inst]} {
      puts $file [format "gate %.1f %.1f" [expr {[$box xCenter] / $unit}] [expr {[$box yCenter] / $unit}]]
    }
  }
  foreach inst $trunk {
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    puts $file [format "buffer %s %s %.1f %.1f" [$inst getName] [trunk_level [$inst getName] $depth] \
      [expr {$x / $unit}] [expr {$y / $unit}]]
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [lsearch -exact $trunk $load] < 0} {
        continue
      }
      set load_box [$load getBBox]
      set load_x [$load_box xCenter]
      set load_y [$load_box yCenter]
      set corner_x $load_x
      set corner_y $y
      if {[crosses_macro $boxes $load_x $y $load_x $load_y]} {
        set corner_x $x
        set corner_y $load_y
      }
      foreach {x1 y1 x2 y2} [list $x $y $corner_x $corner_y $corner_x $corner_y $load_x $load_y] {
        if {$x1 == $x2 && $y1 == $y2} {
          continue
        }
        puts $file [format "wire %.1f %.1f %.1f %.1f %s" [expr {$x1 / $unit}] [expr {$y1 / $unit}] \
          [expr {$x2 / $unit}] [expr {$y2 / $unit}] [expr {$y1 == $y2 ? "Metal5" : "Metal4"}]]
      }
    }
  }
  close $file
}

# registers under each tap, found by walking up from their clock pins
proc tap_registers {clock} {
  set members [dict create]
  foreach pin [register_clock_pins $clock] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[dict exists $::trunk_levels [$inst getName]]} {
        dict lappend members [$inst getName] $pin
        break
      }
      set input [input_iterm $inst]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  return $members
}

proc tap_means {members corner sample} {
  set means [dict create]
  dict for {tap pins} $members {
    set step [expr {max(1, [llength $pins] / $sample)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
      set time [clock_pin_arrival [lindex $pins $index] $corner]
      if {$time ne ""} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
    if {$count > 0} {
      dict set means $tap [expr {$sum / $count}]
    }
  }
  return $means
}

# taps brought to the latest tap's register mean
# Each round puts one delay buffer between an early tap and its tree. The
# target stays that of the first round, so that a buffer that overshoots does
# not raise it. The trunk is matched by design, so these make up for the trees
# below the taps, whose depth follows their register count.
proc balance_taps {clock corner tolerance pad_cell rounds sample} {
  set block [ord::get_db_block]
  set members [tap_registers $clock]
  set pads 0
  set target ""
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set means [tap_means $members $corner $sample]
    set values [dict values $means]
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}$values]
    }
    puts [format "clock trunk: round %d, tap register means %.3f to %.3f ns, target %.3f ns" $round \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
    set padded 0
    dict for {tap mean} $means {
      if {$target - $mean <= $tolerance} {
        continue
      }
      set inst [$block findInst $tap]
      set box [$inst getBBox]
      set unit [expr {double([$block getDbUnitsPerMicron])}]
      set pad [insert_buffer -buffer_cell $pad_cell -net [[[output_iterm $inst] getNet] getName] \
        -location [list [expr {[$box xCenter] / $unit}] [expr {[$box yCenter] / $unit}]] \
        -buffer_name trunk_pad -net_name trunk_pad_net]
      set_dont_touch $pad
      incr padded
    }
    incr pads $padded
    if {$padded == 0} {
      break
    }
  }
  puts "clock trunk: $pads delay buffers below the taps"
  return $pads
}

# non-default rule on the designed trunk
proc rule_trunk_nets {} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -width [list $::trunk_ndr_layers $::trunk_ndr_width] \
      -spacing [list $::trunk_ndr_layers $::trunk_ndr_spacing]
  }
  foreach net $::trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  puts "clock trunk: [llength $::trunk_nets] nets on the clock_trunk rule"
}
