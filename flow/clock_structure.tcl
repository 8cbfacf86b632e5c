proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# true if the bounding box of two points overlaps an SRAM
proc crosses_macro {boxes x1 y1 x2 y2} {
  set low_x [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  set low_y [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  foreach box $boxes {
    lassign $box box_low_x box_low_y box_high_x box_high_y
    if {$low_x < $box_high_x && $high_x > $box_low_x && $low_y < $box_high_y && $high_y > $box_low_y} {
      return 1
    }
  }
  return 0
}

# clock gates split by register group
# A gate whose registers lie in several channels between SRAM rows drives a
# subtree that is routed round the rows. Every group but the one nearest the
# gate gets a copy of the gate at its centre.

proc group_extent {points members} {
  set xs [lmap index $members {lindex $points $index 0}]
  set ys [lmap index $members {lindex $points $index 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc cut_group {points members span} {
  lassign [group_extent $points $members] width height
  if {max($width, $height) <= $span || [llength $members] < 2} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -command [list apply {{points axis a b} {
    expr {[lindex $points $a $axis] < [lindex $points $b $axis] ? -1 : 1}
  }} $points $axis] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cut_group $points [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [cut_group $points [lrange $sorted $half end] $span]]
}

proc register_groups {points boxes span} {
  set count [llength $points]
  set parent {}
  for {set index 0} {$index < $count} {incr index} {
    lappend parent $index
  }
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $points $first] x1 y1
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $points $second] x2 y2
      if {abs($x1 - $x2) > $span || abs($y1 - $y2) > $span || [crosses_macro $boxes $x1 $y1 $x2 $y2]} {
        continue
      }
      set root1 $first
      while {[lindex $parent $root1] != $root1} {
        set root1 [lindex $parent $root1]
      }
      set root2 $second
      while {[lindex $parent $root2] != $root2} {
        set root2 [lindex $parent $root2]
      }
      if {$root1 != $root2} {
        lset parent $root2 $root1
      }
    }
  }
  set components [dict create]
  for {set index 0} {$index < $count} {incr index} {
    set root $index
    while {[lindex $parent $root] != $root} {
      set root [lindex $parent $root]
    }
    dict lappend components $root $index
  }
  set groups {}
  foreach members [dict values $components] {
    lappend groups {*}[cut_group $points $members $span]
  }
  return $groups
}

proc split_clock_gates {span} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set boxes [macro_boxes]
  set gates [lmap inst [$block getInsts] {expr {[is_clock_gate $inst] ? $inst : [continue]}}]
  set copies 0
  set serial 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set points {}
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      lappend points [list [$box xCenter] [$box yCenter]]
    }
    set groups [register_groups $points $boxes [expr {$span * $unit}]]
    if {[llength $groups] < 2} {
      continue
    }
    set box [$gate getBBox]
    set gate_x [$box xCenter]
    set gate_y [$box yCenter]
    set kept -1
    set kept_distance 1e18
    set centres {}
    foreach members $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap index $members {lindex $points $index 0}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap index $members {lindex $points $index 1}]] / [llength $members]}]
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance < $kept_distance && ![crosses_macro $boxes $x $y $gate_x $gate_y]} {
        set kept [llength $centres]
        set kept_distance $distance
      }
      lappend centres [list $x $y]
    }
    if {$kept < 0} {
      set kept 0
    }
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $kept} {
        continue
      }
      set members [lindex $groups $index]
      set centre [lindex $centres $index]
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$serial"]
      set copy_net [odb::dbNet_create $block "clock_gate_copy_$serial"]
      incr serial
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [$copy findITerm GCLK] connect $copy_net
      foreach member $members {
        set sink [lindex $sinks $member]
        $sink disconnect
        $sink connect $copy_net
      }
      lassign $centre x y
      $copy setLocation [expr {int($x)}] [expr {int($y)}]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  puts "clock gates: [llength $gates] gates, $copies copies for register groups within $span um"
  return $copies
}

# clk_cfg against clk_core at both corners
# the chain length minimizes the larger of the two corners' offsets

proc clock_mean_offsets {lead match} {
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {[mean_register_arrival $match $corner] - [mean_register_arrival $lead $corner]}]
  }
  return $offsets
}

proc match_chain {port_net} {
  set chain {}
  set net $port_net
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clock_match_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [[output_iterm $next] getNet]
  }
}

proc match_clock_means {lead match buffer_cell limit} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $match] getNet]
  set chain [match_chain $port_net]
  lassign [clock_mean_offsets $lead $match] slow_offset fast_offset
  if {[llength $chain] == 0} {
    error "clock match: no match buffers on $match"
  }
  set sample [lindex $chain end]
  set input [sta_pin [input_iterm $sample]]
  set output [sta_pin [output_iterm $sample]]
  set slow_step [expr {[clock_pin_arrival $output slow] - [clock_pin_arrival $input slow]}]
  set fast_step [expr {[clock_pin_arrival $output fast] - [clock_pin_arrival $input fast]}]
  set best_count 0
  set best [expr {max(abs($slow_offset), abs($fast_offset))}]
  for {set count [expr {-[llength $chain]}]} {$count <= $limit - [llength $chain]} {incr count} {
    set worst [expr {max(abs($slow_offset + $count * $slow_step), abs($fast_offset + $count * $fast_step))}]
    if {$worst < $best - 0.001} {
      set best $worst
      set best_count $count
    }
  }
  set changed {}
  for {set count 0} {$count < $best_count} {incr count} {
    set held [match_chain $port_net]
    foreach buffer $held {
      $buffer setDoNotTouch 0
    }
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [$port_net getName] \
      -buffer_name clock_match_ -net_name clock_match_net_]
    foreach held_buffer $held {
      $held_buffer setDoNotTouch 1
    }
    set_dont_touch $buffer
  }
  for {set count 0} {$count < -$best_count} {incr count} {
    set head [lindex [match_chain $port_net] 0]
    set output_net [[output_iterm $head] getNet]
    foreach iterm [$output_net getITerms] {
      set load [$iterm getInst]
      if {$load ne $head} {
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $port_net
        $load setDoNotTouch $held
      }
    }
    $head setDoNotTouch 0
    odb::dbInst_destroy $head
    odb::dbNet_destroy $output_net
  }
  if {$best_count != 0} {
    lappend changed $port_net
  }
  puts [format "clock match: %s less %s %.3f ns slow, %.3f ns fast; %+d buffers of %.3f / %.3f ns for %.3f ns at worst" \
    $match $lead $slow_offset $fast_offset $best_count $slow_step $fast_step $best]
  return $changed
}
