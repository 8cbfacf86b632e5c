set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::scan_chain_count
set launch_domain clk_cfg
set capture_domain clk_core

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

# clock arrivals of the scan flops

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

# flops in tree order, clk_cfg ahead of clk_core
# so exactly one chain changes domain, behind a lockup latch

set order {}
set scan_x ""
set scan_y ""
foreach domain [list $launch_domain $capture_domain] {
  set scan_order {}
  scan_walk [scan_subtree_items [[$block findBTerm $domain] getNet] $arrivals]
  foreach inst $scan_order {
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
if {$total < $chain_count} {
  error "scan stitching: $total registers for $chain_count chains"
}

# chain lengths, balanced to one register

set chains {}
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  lappend chains [lrange $order $next [expr {$next + $length - 1}]]
  incr next $length
}

# no chain ends on a synchronizer's first stage
# the last flop that is none moves to the end

set chains_fixed {}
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
  lappend chains_fixed $body
}
set chains $chains_fixed

# stitch

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_2]
set listing {}
set lockups 0
set wire 0
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_name "scan_in\[$chain\]"
  set in_port [$block findBTerm $in_name]
  if {$in_port eq "NULL"} {
    error "scan stitching: port $in_name is missing"
  }
  set previous_net [$in_port getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block $in_name]
    $in_port connect $previous_net
  }
  set previous_place ""
  set previous_domain ""
  set position 0
  foreach item [lindex $chains $chain] {
    lassign $item inst domain
    lassign [scan_center $inst] x y
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      if {$previous_domain ne $launch_domain} {
        error "scan stitching: chain $chain passes from $previous_domain to $domain"
      }
      # lockup latch, open while the next flop's clock is low
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
      set tie_net [odb::dbNet_create $block "scan_lockup_tie_net_$chain"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [scan_clock_tap $inst]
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

  # port buffer, as the placement stage gives every other input
  set safe [regsub -all {[^A-Za-z0-9_]} $in_name _]
  insert_buffer -buffer_cell $::port_buffer_cell -net [get_nets -of_objects [get_ports $in_name]] \
    -buffer_name port_buffer_$safe -net_name port_net_$safe
}

# chain list for the shift simulation

set file [open $::build_dir/scan_chains.txt w]
foreach line $listing {
  puts $file [join $line " "]
}
close $file

set sizes [lsort -integer [lmap chain $chains {llength $chain}]]
set unit [$block getDbUnitsPerMicron]
puts "scan stitching: $chain_count chains in clock tree order, $total registers, [lindex $sizes 0] to [lindex $sizes end] a chain, $lockups lockup latches"
puts [format "scan stitching: %.0f um of chain wire by distance, longest hop %.0f um" \
  [expr {$wire / double($unit)}] [expr {$longest / double($unit)}]]
