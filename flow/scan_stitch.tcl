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

# registers and their domains
# domains were traced at insertion and are read back from the database

set launch {}
set capture {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [scan_property $inst scan_domain]
  lassign [scan_center $inst] x y
  set item [list $inst $x $y]
  if {$domain eq $launch_domain} {
    lappend launch $item
  } elseif {$domain eq $capture_domain} {
    lappend capture $item
  } else {
    error "scan stitching: [$inst getName] has no known clock domain ($domain)"
  }
}
set total [expr {[llength $launch] + [llength $capture]}]
if {$total < $chain_count} {
  error "scan stitching: $total registers for $chain_count chains"
}

# chain lengths, balanced to one register

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

# clk_cfg registers head chains from their median eastwards, so each chain
# changes domain at most once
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
  lappend chains [list [scan_serpentine $head] [scan_serpentine $tail]]
}

# no chain ends on a synchronizer's first stage

set chains_fixed {}
foreach chain $chains {
  lassign $chain head tail
  set body [concat $head $tail]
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
  lappend chains_fixed [list [lrange $body 0 [expr {[llength $head] - 1}]] [lrange $body [llength $head] end]]
}
set chains $chains_fixed

# stitch

set capture_clock [scan_port_net $block $capture_domain]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_2]
set listing {}
set lockups 0
set wire 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] head tail
  set previous_net [scan_port_net $block "scan_in\[$chain\]"]
  set previous_place ""
  set position 0
  foreach part [list $head $tail] domain [list $launch_domain $capture_domain] {
    foreach item $part {
      lassign $item inst x y
      if {$domain eq $capture_domain && $position > 0 && $position == [llength $head]} {
        # lockup latch, open while clk_core is low
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
        set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
        set tie_net [odb::dbNet_create $block "scan_lockup_tie_net_$chain"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect $capture_clock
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
        incr wire [expr {abs($x - $place_x) + abs($y - $place_y)}]
      }
      set previous_place [list $x $y]
      lappend listing [list $chain $position [$inst getName] $domain]
      incr position
    }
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

# chain list for the shift simulation and the floorplan check

set file [open $::env(XTC_BUILD)/scan_chains.txt w]
foreach line $listing {
  puts $file [join $line " "]
}
close $file

set sizes [lmap chain $chains {expr {[llength [lindex $chain 0]] + [llength [lindex $chain 1]]}}]
set sizes [lsort -integer $sizes]
puts "scan stitching: $chain_count chains, $total registers, [lindex $sizes 0] to [lindex $sizes end] a chain"
puts "scan stitching: [llength $launch] $launch_domain registers head chain $head_chain, $lockups lockup latches"
puts [format "scan stitching: %.0f um of chain wire by distance" [expr {$wire / double([$block getDbUnitsPerMicron])}]]
