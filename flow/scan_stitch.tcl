proc scan_property {inst name} {
  set property [odb::dbProperty_find $inst $name]
  if {$property eq "NULL"} {
    return ""
  }
  return [$property getValue]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitching: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  # a port buffer from placement drives the chain
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[[$inst getMaster] getName] eq $::port_buffer_cell && [[lindex $iterms 0] isInputSignal]} {
      set output [$inst findITerm X]
      if {[$output getNet] eq "NULL"} {
        set buffered [odb::dbNet_create $block "${name}_buffered"]
        $output connect $buffered
      }
      return [$output getNet]
    }
  }
  return $net
}

proc scan_output_net {block inst} {
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  return [$output getNet]
}

proc scan_drive_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc scan_lengths {total} {
  set lengths {}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    lappend lengths [expr {$total / $::scan_chain_count + ($chain < $total % $::scan_chain_count ? 1 : 0)}]
  }
  return $lengths
}

# serpentine, so both ends of a chain lie near the north scan pins
proc scan_serpentine {items} {
  if {[llength $items] < 2} {
    return $items
  }
  set by_x [lsort -integer -index 1 $items]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

# chains by location, each a list of flops with their clock domain
# domains were traced at insertion and are read back from the database.
# clk_cfg registers head chains from their median eastwards, so each chain
# changes domain at most once
proc scan_location_order {} {
  set block [ord::get_db_block]
  set chain_count $::scan_chain_count
  set launch {}
  set capture {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [scan_property $inst scan_domain]
    lassign [scan_center $inst] x y
    set item [list $inst $x $y]
    if {$domain eq "clk_cfg"} {
      lappend launch $item
    } elseif {$domain eq "clk_core"} {
      lappend capture $item
    } else {
      error "scan stitching: [$inst getName] has no known clock domain ($domain)"
    }
  }
  set total [expr {[llength $launch] + [llength $capture]}]
  if {$total < $chain_count} {
    error "scan stitching: $total registers for $chain_count chains"
  }
  set lengths [scan_lengths $total]

  set capture [lsort -integer -index 1 $capture]
  set launch_x [lsort -integer [lmap item $launch {lindex $item 1}]]
  set head_chain 0
  if {[llength $launch] > 0} {
    set median [lindex $launch_x [expr {[llength $launch_x] / 2}]]
    set rank 0
    foreach item $capture {
      if {[lindex $item 1] >= $median} {
        break
      }
      incr rank
    }
    set reach 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      incr reach [lindex $lengths $chain]
      if {$rank < $reach} {
        break
      }
    }
    set head_chain [expr {min($chain, $chain_count - 1)}]
    set spill [expr {$chain_count - 1}]
    set need [llength $launch]
    for {set chain $head_chain} {$chain < $chain_count} {incr chain} {
      incr need -[lindex $lengths $chain]
      if {$need <= 0} {
        set spill $chain
        break
      }
    }
    set head_chain [expr {min($head_chain, $chain_count - 1 - ($spill - $head_chain))}]
  }

  set launch_sorted [lsort -integer -index 1 $launch]
  set launch_next 0
  set capture_next 0
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set room [lindex $lengths $chain]
    set head {}
    if {$chain >= $head_chain && $launch_next < [llength $launch_sorted]} {
      set take [expr {min($room, [llength $launch_sorted] - $launch_next)}]
      set head [lrange $launch_sorted $launch_next [expr {$launch_next + $take - 1}]]
      incr launch_next $take
      incr room -$take
    }
    set tail [lrange $capture $capture_next [expr {$capture_next + $room - 1}]]
    incr capture_next $room
    set body [lmap item [scan_serpentine $head] {list [lindex $item 0] clk_cfg}]
    lappend body {*}[lmap item [scan_serpentine $tail] {list [lindex $item 0] clk_core}]
    lappend chains $body
  }
  return $chains
}

# subtrees of scan flops below a clock net
# each item holds the mean clock arrival and the centre of its flops, and
# either the flops of a leaf or the items below a tree cell
proc scan_subtree_items {net arrivals} {
  set items {}
  set leaf {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaf $inst
      }
      continue
    }
    if {[is_clock_gate $inst]} {
      set output [$inst findITerm GCLK]
    } elseif {[is_tree_buffer $inst]} {
      set output [output_iterm $inst]
    } else {
      continue
    }
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set below [scan_subtree_items [$output getNet] $arrivals]
    if {[llength $below] > 0} {
      lappend items [scan_item tree $below [tcl::mathop::+ {*}[lmap item $below {lindex $item 5}]] \
        [tcl::mathop::+ {*}[lmap item $below {expr {[lindex $item 0] * [lindex $item 5]}}]] \
        [tcl::mathop::+ {*}[lmap item $below {expr {[lindex $item 1] * [lindex $item 5]}}]] \
        [tcl::mathop::+ {*}[lmap item $below {expr {[lindex $item 2] * [lindex $item 5]}}]]]
    }
  }
  if {[llength $leaf] > 0} {
    set sum 0.0
    set x 0.0
    set y 0.0
    foreach inst $leaf {
      set sum [expr {$sum + [dict get $arrivals [$inst getName]]}]
      lassign [scan_center $inst] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    lappend items [scan_item leaf $leaf [llength $leaf] $sum $x $y]
  }
  return $items
}

proc scan_item {kind content count sum x y} {
  return [list [expr {$sum / $count}] [expr {$x / $count}] [expr {$y / $count}] $kind $content $count]
}

# flops in tree order
# Of the items that share a net, the next is the nearest of those whose mean
# clock arrival lies within scan_arrival_tolerance of the latest left. A flop
# then mostly shifts into one that is clocked no later, and the shift path
# needs no hold buffer. Within a leaf, whose flops differ in arrival by wire
# alone, the nearest flop comes next.
proc scan_walk {items} {
  while {[llength $items] > 0} {
    set latest [tcl::mathfunc::max {*}[lmap item $items {lindex $item 0}]]
    set best -1
    set best_distance ""
    set index 0
    foreach item $items {
      if {[lindex $item 0] >= $latest - $::scan_arrival_tolerance} {
        set distance [expr {$::scan_x eq "" ? 0 : abs([lindex $item 1] - $::scan_x) + abs([lindex $item 2] - $::scan_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    if {[lindex $item 3] eq "tree"} {
      scan_walk [lindex $item 4]
      continue
    }
    set left [lmap inst [lindex $item 4] {concat $inst [scan_center $inst]}]
    if {$::scan_x eq ""} {
      lassign [lindex $left 0] - ::scan_x ::scan_y
    }
    while {[llength $left] > 0} {
      set nearest 0
      set nearest_distance ""
      set index 0
      foreach flop $left {
        set distance [expr {abs([lindex $flop 1] - $::scan_x) + abs([lindex $flop 2] - $::scan_y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      lassign [lindex $left $nearest] inst ::scan_x ::scan_y
      lappend ::scan_order $inst
      set left [lreplace $left $nearest $nearest]
    }
  }
}

# clock net with room for one more load, from a flop's leaf towards the root
proc scan_clock_tap {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads < $::cts_cluster_size || [llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set input [input_iterm [$driver getInst]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# chains in tree order, clk_cfg ahead of clk_core
# so exactly one chain changes domain, behind a lockup latch
proc scan_tree_order {} {
  set block [ord::get_db_block]
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend scan_flops $inst
    }
  }
  set arrivals [dict create]
  foreach inst $scan_flops {
    set time [clock_pin_arrival [sta_pin [$inst findITerm CLK]] $::cts_balance_corner]
    dict set arrivals [$inst getName] [expr {$time eq "" ? 0.0 : $time}]
  }

  set order {}
  set ::scan_x ""
  set ::scan_y ""
  foreach domain {clk_cfg clk_core} {
    set ::scan_order {}
    scan_walk [scan_subtree_items [[$block findBTerm $domain] getNet] $arrivals]
    foreach inst $::scan_order {
      if {[scan_property $inst scan_domain] ne $domain} {
        error "scan stitching: [$inst getName] hangs on the $domain tree but was traced to [scan_property $inst scan_domain]"
      }
      lappend order [list $inst $domain]
    }
  }
  set total [llength $order]
  if {$total != [llength $scan_flops]} {
    error "scan stitching: the clock trees reach $total of [llength $scan_flops] scan flops"
  }
  if {$total < $::scan_chain_count} {
    error "scan stitching: $total registers for $::scan_chain_count chains"
  }

  set chains {}
  set next 0
  foreach length [scan_lengths $total] {
    lappend chains [lrange $order $next [expr {$next + $length - 1}]]
    incr next $length
  }
  return $chains
}

# the flop's own clock port net, before the tree exists
proc scan_port_clock {inst} {
  return [scan_port_net [ord::get_db_block] [scan_property $inst scan_domain]]
}

# no chain ends on a synchronizer's first stage
# the last flop that is none moves to the end
proc scan_sync_safe {chains} {
  set fixed {}
  foreach body $chains {
    set last [expr {[llength $body] - 1}]
    set swap $last
    while {$swap >= 0 && [scan_property [lindex $body $swap 0] scan_sync_first] eq "1"} {
      incr swap -1
    }
    if {$swap < 0} {
      error "scan stitching: a chain holds only synchronizer first stages"
    }
    if {$swap != $last} {
      set moved [lindex $body $swap]
      set body [lreplace $body $swap $swap]
      lappend body $moved
    }
    lappend fixed $body
  }
  return $fixed
}

# first order taken out: scan inputs, lockup latches, scan output buffers and
# the buffers that only the old chains used
proc scan_unstitch {} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCD]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend loose [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]] || [string match scan_out_buffer_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        lappend loose [$net getName]
        # the latch's reset pin sits on a tie net that placement keeps from the repairs
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held
      }
      odb::dbInst_destroy $inst
    }
  }
  set removed 0
  while {[llength $loose] > 0} {
    set next {}
    foreach name [lsort -unique $loose] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] > 0} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL" || ![is_tree_buffer $inst]} {
          continue
        }
        set input [input_iterm $inst]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          lappend next [[$input getNet] getName]
        }
        odb::dbInst_destroy $inst
        incr removed
      }
      odb::dbNet_destroy $net
    }
    set loose $next
  }
  puts "scan stitching: first order taken out, with $removed buffers that only it used"
}

# stitch, with the lockup latch clocked from the net that latch_clock gives for
# the flop ahead of it
proc scan_connect {chains latch_clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch_master [$db findMaster sg13g2_dllrq_1]
  set tie_master [$db findMaster sg13g2_tiehi]
  set buffer_master [$db findMaster sg13g2_buf_2]
  set chains [scan_sync_safe $chains]
  set listing {}
  set lockups 0
  set wire 0
  set longest 0
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set previous_net [scan_port_net $block "scan_in\[$chain\]"]
    set previous_place ""
    set previous_domain ""
    set previous_inst ""
    set position 0
    foreach item [lindex $chains $chain] {
      lassign $item inst domain
      lassign [scan_center $inst] x y
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        if {$previous_domain ne "clk_cfg"} {
          error "scan stitching: chain $chain passes from $previous_domain to $domain"
        }
        # lockup latch on the launching flop's clock, open while that clock is
        # low, so that the shifted bit moves on half a test clock after launch
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
        set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
        set tie_net [odb::dbNet_create $block "scan_lockup_tie_net_$chain"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [{*}$latch_clock $previous_inst]
        [$latch findITerm D] connect $previous_net
        set latch_net [odb::dbNet_create $block "scan_lockup_net_$chain"]
        [$latch findITerm Q] connect $latch_net
        lassign $previous_place place_x place_y
        foreach cell [list $latch $tie] {
          $cell setLocation $place_x $place_y
          $cell setPlacementStatus PLACED
        }
        set previous_net $latch_net
        incr lockups
      }
      scan_drive_input $inst SCD $previous_net
      set previous_net [scan_output_net $block $inst]
      if {$previous_place ne ""} {
        lassign $previous_place place_x place_y
        set hop [expr {abs($x - $place_x) + abs($y - $place_y)}]
        incr wire $hop
        set longest [expr {max($longest, $hop)}]
      }
      set previous_place [list $x $y]
      set previous_domain $domain
      set previous_inst $inst
      lappend listing [list $chain $position [$inst getName] $domain]
      incr position
    }

    # the RTL ties the scan output low, so the tie is removed first
    set out_name "scan_out\[$chain\]"
    set out_port [$block findBTerm $out_name]
    set out_net [$out_port getNet]
    if {$out_net ne "NULL"} {
      set others 0
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr others
        }
      }
      incr others [expr {[llength [$out_net getBTerms]] - 1}]
      if {$others > 0} {
        $out_port disconnect
        set out_net "NULL"
      } else {
        foreach iterm [$out_net getITerms] {
          set driver [$iterm getInst]
          $iterm disconnect
          set used 0
          foreach other [$driver getITerms] {
            if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
              incr used
            }
          }
          if {$used == 0} {
            odb::dbInst_destroy $driver
          }
        }
      }
    }
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
      $out_port connect $out_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $out_net
    lassign $previous_place place_x place_y
    $buffer setLocation $place_x $place_y
    $buffer setPlacementStatus PLACED
  }

  # chain list for the shift simulation and the hand-off
  set file [open $::build_dir/scan_chains.txt w]
  foreach line $listing {
    puts $file [join $line " "]
  }
  close $file

  set sizes [lsort -integer [lmap chain $chains {llength $chain}]]
  set unit [$block getDbUnitsPerMicron]
  puts "scan stitching: [llength $chains] chains, [llength $listing] registers, [lindex $sizes 0] to [lindex $sizes end] a chain, $lockups lockup latches"
  puts [format "scan stitching: %.0f um of chain wire by distance, longest hop %.0f um" \
    [expr {$wire / double($unit)}] [expr {$longest / double($unit)}]]
}
