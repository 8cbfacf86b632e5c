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

# registers whose data comes straight from an SRAM
proc reads_sram {sinks} {
  foreach iterm $sinks {
    set data [[$iterm getInst] findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    set driver [[$data getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc gates_below {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]] ? 1 : [continue]}}]]
}

# gates that drive registers are split first, and the lane write gates above
# them then by the places of the entry gates and their copies, with a span of
# their own
proc split_clock_gates {span upper_span} {
  set block [ord::get_db_block]
  set gates [lmap inst [$block getInsts] {expr {[is_clock_gate $inst] ? $inst : [continue]}}]
  set lower [lmap gate $gates {expr {[gates_below $gate] == 0 ? $gate : [continue]}}]
  set upper [lmap gate $gates {expr {[gates_below $gate] > 0 ? $gate : [continue]}}]
  set ::clock_gate_serial 0
  set copies [copy_clock_gates $lower $span]
  set upper_copies [copy_clock_gates $upper $upper_span]
  puts "clock gates: [llength $lower] gates, $copies copies for register groups within $span um"
  puts "clock gates: [llength $upper] gates above gates, $upper_copies copies for gate groups within $upper_span um"
  return [expr {$copies + $upper_copies}]
}

proc copy_clock_gates {gates span} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set boxes [macro_boxes]
  set copies 0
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
    # a gate of SRAM read registers stays one instance with its own tree, which
    # the tree builder balances as a whole
    if {[reads_sram $sinks]} {
      continue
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
      set serial $::clock_gate_serial
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$serial"]
      set copy_net [odb::dbNet_create $block "clock_gate_copy_$serial"]
      incr ::clock_gate_serial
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

# clock pins of the registers that an SRAM's outputs reach through logic
proc sram_read_clock_pins {macro} {
  set pins {}
  set seen [dict create]
  set frontier {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < $::sram_read_depth && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
          dict set pins [$inst getName] $clock
          continue
        }
        foreach output [$inst getITerms] {
          set output_net [$output getNet]
          if {[$output isOutputSignal] && $output_net ne "NULL" && ![dict exists $seen [$output_net getName]]} {
            dict set seen [$output_net getName] 1
            lappend next $output_net
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $pins]
}

proc earliest_arrival {iterms corner} {
  set earliest ""
  foreach iterm $iterms {
    set time [clock_pin_arrival [sta_pin $iterm] $corner]
    if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
      set earliest $time
    }
  }
  return $earliest
}

proc latest_register_arrival {clock corner} {
  set latest ""
  foreach pin [register_clock_pins $clock] {
    set time [clock_pin_arrival $pin $corner]
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return $latest
}

# the latest register that the SRAM floor and the early registers' floor
# follow, held to the limit where a few registers still lie above it
proc schedule_latest {clock corner} {
  set latest [latest_register_arrival $clock $corner]
  if {[info exists ::schedule_latest_limit]} {
    set latest [expr {min($latest, $::schedule_latest_limit)}]
  }
  return $latest
}

# read registers that come less than the lead after their SRAM get delay
# buffers in front of their clock pins, one stage a round
proc delay_read_registers {needs corner buffer_cell rounds} {
  set pads {}
  for {set round 0} {$round < $rounds} {incr round} {
    set groups [dict create]
    foreach {iterms need} $needs {
      foreach iterm $iterms {
        set time [clock_pin_arrival [sta_pin $iterm] $corner]
        if {$time ne "" && $time < $need} {
          dict lappend groups [[$iterm getNet] getName] $iterm
        }
      }
    }
    if {[dict size $groups] == 0} {
      break
    }
    dict for {net iterms} $groups {
      set iterms [lsort -unique $iterms]
      set x 0.0
      set y 0.0
      foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
      }
      set scale [expr {[llength $iterms] * double([[ord::get_db_block] getDbUnitsPerMicron])}]
      set pad [insert_buffer -buffer_cell $buffer_cell -load_pins [lmap iterm $iterms {sta_pin $iterm}] \
        -location [list [expr {$x / $scale}] [expr {$y / $scale}]] \
        -buffer_name read_clock_pad -net_name read_clock_pad_net]
      set_dont_touch $pad
      lappend pads $pad
    }
    estimate_parasitics -placement
  }
  return $pads
}

# buffers and wire of the tree ahead of the clock gates
proc ungated_tree_size {clock} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set buffers 0
  set wire 0.0
  set gates 0
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
      set upstream [[$inst findITerm CLK] getNet]
      set driver [expr {$upstream eq "NULL" ? "NULL" : [$upstream getFirstOutput]}]
      if {$upstream ne "NULL" && ([llength [$upstream getBTerms]] > 0
          || ($driver ne "NULL" && [is_tree_buffer [$driver getInst]] && [ungated_source [$driver getInst]] eq $clock))} {
        incr gates
      }
      continue
    }
    if {![is_tree_buffer $inst] || [ungated_source $inst] ne $clock} {
      continue
    }
    set net [[output_iterm $inst] getNet]
    if {$net eq "NULL" || ![sta::is_clock [sta_pin [output_iterm $inst]]]} {
      continue
    }
    incr buffers
    set box [$net getTermBBox]
    set wire [expr {$wire + double([$box dx] + [$box dy]) / $unit}]
  }
  return [list $buffers $wire $gates]
}

# ungated taps
# output nets of the tree buffers that hang from the clock port through tree
# buffers alone, with the output pin and the buffer's centre

proc ungated_taps {clock} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_tree_buffer $inst]} {
      continue
    }
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set pin [sta_pin $output]
    if {![sta::is_clock $pin] || [ungated_source $inst] ne $clock} {
      continue
    }
    set box [$inst getBBox]
    lappend taps [list [$output getNet] $pin [$box xCenter] [$box yCenter]]
  }
  return $taps
}

proc tap_loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}

# nearest tap with room whose arrival lies in the window
proc pick_tap {taps x y earliest latest corner unit {exclude ""}} {
  set best ""
  set best_distance 1e12
  foreach tap $taps {
    lassign $tap net pin tap_x tap_y
    if {$net eq $exclude || [tap_loads $net] >= $::cts_cluster_size} {
      continue
    }
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set time [clock_pin_arrival $pin $corner]
    if {$time >= $earliest && $time <= $latest} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}


# late branches
# The tree builder sizes its buffers on estimated wires, and a branch whose
# trunk detours round an SRAM row can come out far later on the global routes
# than the rest. Every weaker tree buffer from the port down to the head of a
# subtree that ends later than the given share of all subtrees takes the
# largest size, so that the balance does not lift every other subtree to it.

proc speed_late_branches {share cell} {
  set block [ord::get_db_block]
  set corner $::cts_balance_corner
  set master [[ord::get_db] findMaster $cell]
  set heads [subtree_heads $::cts_sram_clock $::cts_balance_registers $::cts_balance_spread $corner]
  set latest_by_head [dict create]
  dict for {name pins} $heads {
    dict set latest_by_head $name [lindex [arrival_range $pins $corner] 1]
  }
  set sorted [lsort -real [dict values $latest_by_head]]
  set bound [lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]]
  set late 0
  set sized [dict create]
  dict for {name latest} $latest_by_head {
    if {$latest - $bound <= $::cts_balance_threshold} {
      continue
    }
    incr late
    set probe [$block findInst $name]
    while {1} {
      if {[is_tree_buffer $probe] && ![$probe isDoNotTouch] && [$probe getMaster] ne $master} {
        $probe swapMaster $master
        dict set sized [$probe getName] 1
      }
      set input [input_iterm $probe]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]] > 0} {
        break
      }
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set probe [$driver getInst]
    }
  }
  return [list $late $bound [dict size $sized]]
}

# late registers
# A delay buffer at the end of a long clock net can come out far slower once
# routed than on the global routes, and put the registers below it over the
# insertion limit. Such a buffer is taken off where the registers below keep
# their setup, the paths that they launch keep their hold, and none of them
# drops below the floor.

proc clock_pad {inst} {
  foreach pattern {clock_balance_pad* capture_clock_pad* read_clock_pad* clock_lift*} {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc pads_above {iterm} {
  set pads {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[clock_pad $inst]} {
      lappend pads $inst
    }
    set input [input_iterm $inst]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $pads
}

proc trim_late_pads {limit floor} {
  set corner $::cts_balance_corner
  set removed 0
  set kept 0
  set late 0
  foreach pin [register_clock_pins $::cts_sram_clock] {
    set time [clock_pin_arrival $pin $corner]
    if {$time eq "" || $time <= $limit} {
      continue
    }
    incr late
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    foreach pad [pads_above $iterm] {
      set time [clock_pin_arrival $pin $corner]
      if {$time <= $limit} {
        break
      }
      set below [lindex [collect_subtrees [[$pad findITerm X] getNet]] 0]
      set delay [expr {[clock_pin_arrival [get_pins [$pad getName]/X] $corner]
                       - [clock_pin_arrival [get_pins [$pad getName]/A] $corner]}]
      lassign [arrival_range $below $corner] low high
      set cells [get_cells [lmap item $below {[$item getInst] getName}]]
      set data_pins [get_pins [lmap item $below {expr {"[[$item getInst] getName]/D"}}]]
      set setup 1e9
      foreach path_end [find_timing_paths -to $data_pins -scene slow -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set setup [get_property $path_end slack]
      }
      set hold 1e9
      foreach path_end [find_timing_paths -from $cells -scene fast -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        set hold [get_property $path_end slack]
      }
      if {$low - $delay < $floor || $setup - $delay < $::late_pad_setup_margin || $hold - 0.6 * $delay < $::eco_hold_margin} {
        incr kept
        continue
      }
      remove_clock_pad $pad
      incr removed
    }
  }
  summary_line [format "late registers: %d over %.3f ns, %d delay buffers above them taken off, %d kept for setup, hold or the floor" \
    $late $limit $removed $kept]
  return $removed
}

# subtree balance
# The tree builder balances its tree on estimated wires, but routed trunk
# nets detour round the SRAM rows. Subtrees of at most a given number of
# registers are found below the clock port, and an early one gets delay
# buffers at its head.

proc clock_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# register clock pins below a net, with every tree buffer and clock gate on
# the way, its register pins and the cells that it drives
proc collect_subtrees {net} {
  upvar subtree_pins subtree_pins subtree_children subtree_children
  set pins {}
  set children {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_clock_gate $inst]} {
      set output [$inst findITerm GCLK]
    } elseif {[is_tree_buffer $inst]} {
      set output [output_iterm $inst]
    } else {
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend pins $iterm
      }
      continue
    }
    if {[$output getNet] eq "NULL"} {
      continue
    }
    lassign [collect_subtrees [$output getNet]] below below_children
    dict set subtree_pins [$inst getName] $below
    dict set subtree_children [$inst getName] $below_children
    lappend children [$inst getName]
    lappend pins {*}$below
  }
  return [list $pins $children]
}

# subtrees of at most limit registers whose parent has more, each split into
# the subtrees below it while its registers spread over more than spread
proc subtree_heads {clock limit spread corner} {
  set block [ord::get_db_block]
  set subtree_pins [dict create]
  set subtree_children [dict create]
  lassign [collect_subtrees [[$block findBTerm $clock] getNet]] all top
  set heads [dict create]
  set queue $top
  while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set pins [dict get $subtree_pins $name]
    if {[llength $pins] == 0} {
      continue
    }
    if {[llength $pins] > $limit} {
      lappend queue {*}[dict get $subtree_children $name]
      continue
    }
    dict set heads $name $pins
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    set split 0
    foreach name [dict keys $heads] {
      set children [dict get $subtree_children $name]
      if {[llength $children] == 0} {
        continue
      }
      lassign [arrival_range [dict get $heads $name] $corner] low high
      if {$high - $low <= $spread} {
        continue
      }
      dict unset heads $name
      foreach child $children {
        if {[llength [dict get $subtree_pins $child]] > 0} {
          dict set heads $child [dict get $subtree_pins $child]
        }
      }
      incr split
    }
    if {$split == 0} {
      break
    }
  }
  return $heads
}

proc arrival_range {iterms corner} {
  set times [lmap iterm $iterms {clock_pin_arrival [sta_pin $iterm] $corner}]
  set times [lmap time $times {expr {$time eq "" ? [continue] : $time}}]
  set sorted [lsort -real $times]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

# a chain of count buffers in front of the given input pins, placed at x y
proc pad_clock_input {pins count cell x y name} {
  set pads {}
  for {set index 0} {$index < $count} {incr index} {
    set pad [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net]
    lappend pads $pad
    set pins [get_pins -of_objects $pad -filter "direction == input"]
  }
  foreach pad $pads {
    set_dont_touch $pad
  }
  return $pads
}

# SRAM clock lead
# the lead was set on estimated wires, so a branch can come out late or early
# once routed, and the subtree balance moves the floor. Nets whose loads
# changed are routed again
proc sram_branch_head {buffer} {
  set head $buffer
  while {1} {
    set driver [[[$head findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sram_clock_pad* [[$driver getInst] getName]]} {
      return $head
    }
    set head [$driver getInst]
  }
}

proc remove_clock_pad {pad} {
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    set load [$iterm getInst]
    if {$load ne $pad} {
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input_net
      $load setDoNotTouch $held
    }
  }
  $pad setDoNotTouch 0
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net
  lappend ::clock_rewired_nets $input_net
}

# read registers later than need by delay buffers at their leaves, each by
# no more than the setup slack of the paths that it launches allows and no
# later than the limit
proc pad_read_registers {iterms need corner limit} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set groups [dict create]
  set short 0.0
  foreach iterm $iterms {
    set time [clock_pin_arrival [sta_pin $iterm] $corner]
    if {$time eq "" || $time >= $need} {
      continue
    }
    set room [expr {min([launch_slack [$iterm getInst]] - $::read_delay_margin, $limit - $time)}]
    set count [expr {max(0, min(int(ceil(($need - $time) / $::clock_balance_step)), int($room / $::clock_balance_step)))}]
    set short [expr {max($short, $need - $time - $count * $::clock_balance_step)}]
    if {$count == 0} {
      continue
    }
    dict lappend groups [list [[$iterm getNet] getName] $count] $iterm
  }
  set added 0
  dict for {key members} $groups {
    set x 0.0
    set y 0.0
    foreach iterm $members {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + double([$box xCenter]) / $unit}]
      set y [expr {$y + double([$box yCenter]) / $unit}]
    }
    set count [lindex $key 1]
    pad_clock_input [lmap iterm $members {sta_pin $iterm}] $count $::cts_read_pad_buffer \
      [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] read_clock_pad
    incr added $count
  }
  return [list $added $short]
}

proc launch_slack {inst} {
  set slack 1e9
  foreach path_end [find_timing_paths -from [get_cells [$inst getName]] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {min($slack, [get_property $path_end slack])}]
  }
  return $slack
}

proc adjust_sram_clock_lead {window limit} {
  set block [ord::get_db_block]
  set corner $::cts_balance_corner
  set floor [expr {[schedule_latest $::cts_sram_clock $corner] - $window}]
  set removed 0
  set added 0
  set read_pads 0
  set buffers [lmap inst [$block getInsts] {
    expr {[string match sram_clock_buffer_* [$inst getName]] ? $inst : [continue]}
  }]
  foreach buffer $buffers {
    set sram_pins [lmap iterm [[[$buffer findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set sram_pin [lindex $sram_pins 0]
    set macro [$sram_pin getInst]
    set planned [dict get $::cts_sram_leads [[$macro getMaster] getName]]
    set wanted [expr {$planned + $::sram_lead_margin}]
    set reads [sram_read_clock_pins $macro]
    set earliest [earliest_arrival $reads $corner]
    set time [clock_pin_arrival [sta_pin $sram_pin] $corner]
    set lead [expr {$earliest - $time}]
    set target [expr {max($time, $floor)}]
    if {$time < $floor - $::clock_sram_tolerance / 2.0} {
      # early: delay buffers at the head up to the floor
      set count [expr {int(ceil(($floor - $time) / $::clock_balance_step))}]
      set head [sram_branch_head $buffer]
      set location [$head getLocation]
      $head setDoNotTouch 0
      pad_clock_input [get_pins [$head getName]/A] $count $::cts_sram_pad_buffer \
        [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}] sram_clock_pad
      $head setDoNotTouch 1
      incr added $count
      set target [expr {$time + $count * $::clock_balance_step}]
    }
    if {$earliest - $target < $wanted} {
      # read registers later, as far as the paths that they launch and the
      # limit allow, and the SRAM earlier by the rest, below the floor if need
      # be, since the read paths come first
      lassign [pad_read_registers $reads [expr {$target + $wanted}] $corner $limit] count owed
      incr read_pads $count
      while {$owed > 0.005} {
        set head [sram_branch_head $buffer]
        if {$head eq $buffer} {
          break
        }
        set delay [expr {[clock_pin_arrival [get_pins [$head getName]/X] $corner]
                         - [clock_pin_arrival [get_pins [$head getName]/A] $corner]}]
        remove_clock_pad $head
        set owed [expr {$owed - $delay}]
        incr removed
      }
    }
    summary_line [format "SRAM clock lead: %s at %.3f ns, %.3f ns ahead of its earliest read register (%.2f planned), floor %.3f ns" \
      [$macro getName] $time $lead $planned $floor]
  }
  summary_line "SRAM clock lead: $removed delay buffers taken off, $added put in, $read_pads on read registers"
}

# subtree balance on routed wires
# each subtree whose latest register comes early by more than a delay buffer
# gets buffers at its head, as many as fit the gap. A buffer's delay is
# measured on the subtrees padded in the round before
set clock_balance_step $balance_first_step
set clock_balance_padded [dict create]
proc balance_subtrees {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set corner $::cts_balance_corner
  set heads [subtree_heads $::cts_sram_clock $::cts_balance_registers $::cts_balance_spread $corner]
  set ranges [dict create]
  set latest 0.0
  dict for {name pins} $heads {
    set range [arrival_range $pins $corner]
    dict set ranges $name $range
    set latest [expr {max($latest, [lindex $range 1])}]
  }
  set steps {}
  dict for {name record} $::clock_balance_padded {
    lassign $record before count pins
    lappend steps [expr {([lindex [arrival_range $pins $corner] 1] - $before) / $count}]
  }
  if {[llength $steps] > 0} {
    set ::clock_balance_step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
  }
  set ::clock_balance_padded [dict create]
  set added 0
  set target [expr {min($latest, $::route_balance_latest)}]
  dict for {name range} $ranges {
    set gap [expr {$target - [lindex $range 1]}]
    if {$gap <= $::cts_balance_threshold || $gap < $::clock_balance_step} {
      continue
    }
    set count [expr {min($::balance_limit, int($gap / $::clock_balance_step))}]
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    pad_clock_input [sta_pin [input_iterm $inst]] $count $::cts_balance_pad \
      [expr {double($x) / $unit}] [expr {double($y) / $unit}] clock_balance_pad
    $inst setDoNotTouch $held
    dict set ::clock_balance_padded $name [list [lindex $range 1] $count [dict get $heads $name]]
    incr added $count
  }
  set lows [lmap range [dict values $ranges] {lindex $range 0}]
  summary_line [format "subtree balance: %d subtrees, registers %.3f to %.3f ns, target %.3f ns, step %.3f ns, %d buffers at %d heads" \
    [dict size $heads] [tcl::mathfunc::min {*}$lows] $latest $target $::clock_balance_step $added \
    [dict size $::clock_balance_padded]]
  return $added
}

# early registers lifted into the sink window
# A register leaf whose registers come before the floor (the latest register
# less the window) is left early when its subtree also holds late registers,
# such as read registers behind their own delay buffers, so the subtree
# balance passes it by (trial strip-1: gather S3 registers at 1.91 ns beside
# list entry registers at 2.82 ns). Its registers get delay buffers at their
# leaf, as far as the setup slack of the paths that they launch less
# read_delay_margin, the hold slack into their data pins at the fast corner
# and the latest register allow.
proc lift_early_registers {window} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set corner $::cts_balance_corner
  set step $::clock_balance_step
  set latest [schedule_latest $::cts_sram_clock $corner]
  set floor [expr {$latest - $window}]
  set groups [dict create]
  foreach pin [register_clock_pins $::cts_sram_clock] {
    set time [clock_pin_arrival $pin $corner]
    if {$time eq "" || $time >= $floor - $::clock_sram_tolerance / 2.0} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend groups [[$iterm getNet] getName] [list $iterm $time]
  }
  set added 0
  set padded 0
  set short 0
  dict for {net members} $groups {
    set earliest 1e9
    set room 1e9
    set x 0.0
    set y 0.0
    foreach member $members {
      lassign $member iterm time
      set inst [$iterm getInst]
      set earliest [expr {min($earliest, $time)}]
      set hold 1e9
      set data [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == D"]
      if {[llength $data]} {
        foreach hold_end [find_timing_paths -to $data -scene fast -path_delay min -group_path_count 1 -endpoint_path_count 1] {
          set hold [get_property $hold_end slack]
        }
      }
      set room [expr {min($room, [launch_slack $inst] - $::read_delay_margin,
                          ($hold - $::eco_hold_margin) / 0.6, $latest - $time)}]
      set box [$inst getBBox]
      set x [expr {$x + double([$box xCenter]) / $unit}]
      set y [expr {$y + double([$box yCenter]) / $unit}]
    }
    set wanted [expr {int(ceil(($floor - $earliest) / $step))}]
    set count [expr {min($::balance_limit, $wanted, int(max(0.0, $room) / $step))}]
    if {$count < $wanted} {
      incr short
    }
    if {$count <= 0} {
      continue
    }
    set pins [lmap member $members {sta_pin [lindex $member 0]}]
    pad_clock_input $pins $count $::cts_balance_pad \
      [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] clock_lift_pad
    incr added $count
    incr padded
  }
  summary_line [format "early registers: %d leaves below the floor %.3f ns (latest %.3f ns), %d buffers at %d, %d held short by their paths" \
    [dict size $groups] $floor $latest $added $padded $short]
  return $added
}

# read registers' delay buffers beyond their need taken off
# The read registers' delay buffers are set before the subtree balance, which
# may then pad the same subtree's head, so read registers can come well after
# their SRAM's lead and form the late tail of the window (trial strip-1:
# list entry registers up to 2.82 ns, 0.74 ns after list SRAM 0).
# Delay buffers come off the end of each chain while every register that it
# clocks keeps its SRAM's planned lead with the margin, stays at or after
# the mean register arrival and keeps the hold slack of the paths that it
# launches at the fast corner (a buffer taken as 0.6 times as fast there).
proc trim_read_pads {} {
  set block [ord::get_db_block]
  set corner $::cts_balance_corner
  set mean [mean_register_arrival $::cts_sram_clock $corner]
  set needs [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set wanted [expr {[dict get $::cts_sram_leads [$master getName]] + $::sram_lead_margin}]
    set time ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta_pin $iterm]]} {
        set pin_time [clock_pin_arrival [sta_pin $iterm] $corner]
        if {$pin_time ne "" && ($time eq "" || $pin_time > $time)} {
          set time $pin_time
        }
      }
    }
    if {$time eq ""} {
      continue
    }
    foreach iterm [sram_read_clock_pins $inst] {
      set name [[$iterm getInst] getName]
      set need [expr {$time + $wanted}]
      if {![dict exists $needs $name] || [dict get $needs $name] < $need} {
        dict set needs $name $need
      }
    }
  }
  set pads [lmap inst [$block getInsts] {
    expr {[string match read_clock_pad* [$inst getName]] ? $inst : [continue]}
  }]
  set removed 0
  set chains 0
  foreach pad $pads {
    # the pad at the end of a chain drives register clock pins
    set registers {}
    foreach iterm [[[$pad findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $needs [[$iterm getInst] getName]]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] == 0} {
      continue
    }
    set room 1e9
    set hold 1e9
    foreach iterm $registers {
      set inst [$iterm getInst]
      set time [clock_pin_arrival [sta_pin $iterm] $corner]
      if {$time eq ""} {
        set room -1
        break
      }
      set room [expr {min($room, $time - [dict get $needs [$inst getName]], $time - $mean)}]
      foreach path_end [find_timing_paths -from [get_cells [$inst getName]] -scene fast -path_delay min \
          -group_path_count 1 -endpoint_path_count 1] {
        set hold [expr {min($hold, [get_property $path_end slack])}]
      }
    }
    set room [expr {min($room, ($hold - $::eco_hold_margin) / 0.6)}]
    set taken 0
    while {$room > 0} {
      set driver [[[$pad findITerm A] getNet] getFirstOutput]
      set delay [expr {[clock_pin_arrival [get_pins [$pad getName]/X] $corner]
                       - [clock_pin_arrival [get_pins [$pad getName]/A] $corner]}]
      if {$delay > $room} {
        break
      }
      set room [expr {$room - $delay}]
      remove_clock_pad $pad
      incr removed
      incr taken
      if {$driver eq "NULL" || ![string match read_clock_pad* [[$driver getInst] getName]]} {
        break
      }
      set pad [$driver getInst]
    }
    if {$taken} {
      incr chains
    }
  }
  summary_line [format "read register delay buffers: %d taken off at %d leaves, the rest needed for the lead, the mean %.3f ns or hold" \
    $removed $chains $mean]
  return $removed
}
