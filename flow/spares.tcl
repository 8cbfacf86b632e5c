# spare cell groups for metal-only changes
# Groups sit on a diamond lattice of the spare distance, so that every point
# of the core lies within that Manhattan distance of a lattice node. Nodes on
# an SRAM or a closed strip move to the nearest free point, and further groups
# fill what is then left uncovered.

proc spare_blocked_boxes {margin} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

proc spare_box_free {boxes x_min y_min x_max y_max} {
  foreach box $boxes {
    lassign $box bx_min by_min bx_max by_max
    if {$x_min < $bx_max && $x_max > $bx_min && $y_min < $by_max && $y_max > $by_min} {
      return 0
    }
  }
  return 1
}

# free points on a square grid of the given step, inside the core, with a
# last row and column half a step inside the core's edges
proc spare_steps {low high step} {
  set values {}
  for {set value [expr {$low + $step / 2}]} {$value <= $high - $step / 2} {incr value $step} {
    lappend values $value
  }
  if {[lindex $values end] < $high - $step / 2} {
    lappend values [expr {$high - $step / 2}]
  }
  return $values
}

proc spare_free_points {step margin} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes [spare_blocked_boxes $margin]
  set points {}
  foreach y [spare_steps [$core yMin] [$core yMax] $step] {
    foreach x [spare_steps [$core xMin] [$core xMax] $step] {
      if {[spare_box_free $boxes $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# free points just outside every blocked box, one a step along each side,
# where the grid's own points can lie a step away from the free area
proc spare_edge_points {step} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes [spare_blocked_boxes 0]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    set xs [spare_steps [expr {max($x_min, [$core xMin])}] [expr {min($x_max, [$core xMax])}] $step]
    set ys [spare_steps [expr {max($y_min, [$core yMin])}] [expr {min($y_max, [$core yMax])}] $step]
    set candidates {}
    foreach x $xs {
      lappend candidates [list $x [expr {$y_min - $dbu}]] [list $x [expr {$y_max + $dbu}]]
    }
    foreach y $ys {
      lappend candidates [list [expr {$x_min - $dbu}] $y] [list [expr {$x_max + $dbu}] $y]
    }
    foreach point $candidates {
      lassign $point x y
      if {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]
          && [spare_box_free $boxes $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
        lappend points $point
      }
    }
  }
  return $points
}

# Reach counts only where the rectangle between two points holds no SRAM,
# since a wire must otherwise go round the SRAM's end. Both L-shaped routes
# then have the Manhattan length
proc spare_reach {x y node_x node_y} {
  set x_min [expr {min($x, $node_x)}]
  set x_max [expr {max($x, $node_x)}]
  set y_min [expr {min($y, $node_y)}]
  set y_max [expr {max($y, $node_y)}]
  foreach box $::spare_macro_boxes {
    lassign $box bx_min by_min bx_max by_max
    if {$x_min < $bx_max && $x_max > $bx_min && $y_min < $by_max && $y_max > $by_min} {
      return inf
    }
  }
  return [expr {$x_max - $x_min + $y_max - $y_min}]
}

proc spare_macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spare_nearest {x y nodes} {
  set best inf
  foreach node $nodes {
    lassign $node node_x node_y
    if {abs($node_x - $x) + abs($node_y - $y) >= $best} {
      continue
    }
    set distance [spare_reach $x $y $node_x $node_y]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# lattice nodes on free sites, then the gaps filled
proc spare_nodes {distance offset_x offset_y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($::spare_sample_step * $dbu)}]
  set cover [expr {$distance - round($::spare_cover_margin * $dbu)}]
  set cells [concat [spare_free_points $step 0] [spare_edge_points $step]]
  set sites [spare_free_points $step [expr {round($::spare_blockage_clearance * $dbu)}]]
  set free [dict create]
  foreach site $sites {
    dict set free $site 1
  }

  # lattice points snap to the sample grid, and those on blocked sites are dropped
  set nodes {}
  set half [expr {$step / 2}]
  for {set row 0} {[$core yMin] + ($row - 1) * $cover < [$core yMax]} {incr row} {
    for {set column [expr {$row % 2}]} {[$core xMin] + ($column - 2) * $cover < [$core xMax]} {incr column 2} {
      set x [expr {[$core xMin] + $half + (($column * $cover + $offset_x) / $step) * $step}]
      set y [expr {[$core yMin] + $half + (($row * $cover + $offset_y) / $step) * $step}]
      if {[dict exists $free [list $x $y]]} {
        lappend nodes [list $x $y]
      }
    }
  }
  set lattice [llength $nodes]

  # The point farthest from every node picks the next group, at the free
  # site near it that covers most of the points still uncovered
  set open {}
  foreach point $cells {
    if {[spare_nearest {*}$point $nodes] > $cover} {
      lappend open $point
    }
  }
  while {[llength $open] > 0} {
    set worst ""
    set worst_distance -1
    foreach point $open {
      set gap [spare_nearest {*}$point $nodes]
      if {$gap > $worst_distance} {
        set worst $point
        set worst_distance $gap
      }
    }
    lassign $worst worst_x worst_y
    set best ""
    set best_count -1
    foreach site $sites {
      lassign $site x y
      if {abs($x - $worst_x) + abs($y - $worst_y) > $cover} {
        continue
      }
      set count 0
      foreach point $open {
        lassign $point point_x point_y
        if {abs($point_x - $x) + abs($point_y - $y) <= $cover && [spare_reach $point_x $point_y $x $y] <= $cover} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $site
        set best_count $count
      }
    }
    if {$best eq ""} {
      error "spares: no free site within reach of [expr {$worst_x / double($dbu)}] [expr {$worst_y / double($dbu)}] um"
    }
    lappend nodes $best
    lassign $best x y
    set open [lmap point $open {
      lassign $point point_x point_y
      expr {abs($point_x - $x) + abs($point_y - $y) <= $cover && [spare_reach $point_x $point_y $x $y] <= $cover ? [continue] : $point}
    }]
  }
  return [list $nodes $lattice]
}

# the lattice offset that needs the fewest groups
proc spare_layout_nodes {distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ::spare_macro_boxes [spare_macro_boxes]
  set cover [expr {$distance - round($::spare_cover_margin * $dbu)}]
  set fewest ""
  for {set step_x 0} {$step_x < $::spare_lattice_offsets} {incr step_x} {
    for {set step_y 0} {$step_y < $::spare_lattice_offsets} {incr step_y} {
      set offset_x [expr {2 * $cover * $step_x / $::spare_lattice_offsets}]
      set offset_y [expr {$cover * $step_y / $::spare_lattice_offsets}]
      lassign [spare_nodes $distance $offset_x $offset_y] nodes lattice
      if {$fewest eq "" || [llength $nodes] < [llength $fewest]} {
        set fewest $nodes
        set best [list $offset_x $offset_y $lattice]
      }
    }
  }
  lassign $best offset_x offset_y lattice
  puts [format "spares: %d groups, %d of them on the lattice at an offset of %.0f, %.0f um" \
    [llength $fewest] $lattice [expr {$offset_x / double($dbu)}] [expr {$offset_y / double($dbu)}]]
  return $fewest
}

# clk_cfg groups lie where the control port's registers are at least a share
# of the registers within the spare distance
proc spare_domain {x y distance} {
  set counts [dict create clk_cfg 0 clk_core 0]
  foreach item $::spare_registers {
    lassign $item domain register_x register_y
    if {abs($register_x - $x) + abs($register_y - $y) <= $distance} {
      dict incr counts $domain
    }
  }
  set total [expr {[dict get $counts clk_cfg] + [dict get $counts clk_core]}]
  if {$total > 0 && [dict get $counts clk_cfg] >= $::spare_config_share * $total} {
    return clk_cfg
  }
  return clk_core
}

proc spare_row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# the group's cells in three rows about the node, two free sites between them
# so that padding holds, on the first shift where every cell is free
proc spare_layout {masters x y boxes} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
  set total 0
  foreach master $masters {
    incr total [expr {[$master getWidth] + 2 * $site}]
  }
  set row_width [expr {$total / 3 + 2 * $site}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach shift {0 1 -1 2 -2} {
    foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
      set places {}
      set free 1
      set row_y [expr {$y + ($offset - 1) * $row_height}]
      set left [expr {$x - $row_width / 2 + $shift * $row_width / 2}]
      set left [expr {min(max($left, [$core xMin]), [$core xMax] - $row_width)}]
      set cursor $left
      foreach master $masters {
        if {$cursor + [$master getWidth] > $left + $row_width} {
          set row_y [expr {$row_y + $row_height}]
          set cursor $left
        }
        set row [spare_row_at $cursor $row_y]
        if {$row eq "NULL"} {
          set free 0
          break
        }
        set row_box [$row getBBox]
        set place_x [expr {[$row_box xMin] + (($cursor - [$row_box xMin] + $site - 1) / $site) * $site}]
        set place_y [$row_box yMin]
        set x_max [expr {$place_x + [$master getWidth]}]
        if {$place_x < [$row_box xMin] || $x_max > [$row_box xMax] ||
            ![spare_box_free $boxes $place_x $place_y $x_max [expr {$place_y + [$master getHeight]}]]} {
          set free 0
          break
        }
        lappend places [list $place_x $place_y [$row getOrient]]
        set cursor [expr {$x_max + 2 * $site}]
      }
      if {$free} {
        return $places
      }
    }
  }
  error "spares: no free rows for a group at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

proc spare_tie {block master name} {
  set tie [odb::dbInst_create $block $master ${name}]
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return [list $tie $net]
}

proc spare_connect {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc insert_spares {enable_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set distance [expr {round($::spare_distance * $dbu)}]

  set ::spare_registers {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set property [odb::dbProperty_find $inst scan_domain]
    if {$property ne "NULL"} {
      lassign [scan_center $inst] x y
      lappend ::spare_registers [list [$property getValue] $x $y]
    }
  }

  set low [$db findMaster $::spare_tie_low]
  set high [$db findMaster $::spare_tie_high]
  set flop [$db findMaster $::spare_flop]
  set masters {}
  foreach {name count} $::spare_group_cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend masters [$db findMaster $name]
    }
  }
  for {set index 0} {$index < $::spare_group_flops} {incr index} {
    lappend masters $flop
  }
  set boxes [spare_blocked_boxes [expr {round($::spare_blockage_clearance * $dbu)}]]
  set clocks [dict create]
  foreach domain {clk_core clk_cfg} {
    dict set clocks $domain [[$block findBTerm $domain] getNet]
  }

  set group 0
  set cells 0
  set config_groups 0
  foreach node [spare_layout_nodes $distance] {
    lassign $node x y
    # groups beside the control port keep their clk_core flops and add
    # clk_cfg ones, since the register file runs on clk_core
    set group_masters $masters
    set domains [lrepeat $::spare_group_flops clk_core]
    if {[spare_domain $x $y $distance] eq "clk_cfg"} {
      lappend group_masters {*}[lrepeat $::spare_group_flops $flop]
      lappend domains {*}[lrepeat $::spare_group_flops clk_cfg]
      incr config_groups
    }
    set prefix [format "spare_%03d" $group]
    lassign [spare_tie $block $low ${prefix}_tie_low] low_tie low_net
    lassign [spare_tie $block $high ${prefix}_tie_high] high_tie high_net
    set places [spare_layout $group_masters $x $y $boxes]
    set serial 0
    set flop_serial 0
    foreach master $group_masters place $places {
      set domain ""
      if {$master eq $flop} {
        set domain [lindex $domains $flop_serial]
        incr flop_serial
      }
      lassign $place place_x place_y orient
      set kind [regsub {^sg13g2_} [$master getName] {}]
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$serial]
      incr serial
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK {
            $iterm connect [dict get $clocks $domain]
          }
          SCE {
            spare_connect $iterm $enable_net
          }
          SCD {
          }
          RESET_B {
            $iterm connect $high_net
          }
          default {
            $iterm connect $low_net
          }
        }
      }
      if {$master eq $flop} {
        odb::dbStringProperty_create $inst scan_domain $domain
      }
      $inst setOrient $orient
      $inst setLocation $place_x $place_y
      $inst setPlacementStatus LOCKED
      incr cells
      # later groups keep clear of this one, padding included
      set box [$inst getBBox]
      set site [expr {round($::site_width * $dbu)}]
      lappend boxes [list [expr {[$box xMin] - 2 * $site}] [$box yMin] [expr {[$box xMax] + 2 * $site}] [$box yMax]]
    }
    foreach tie [list $low_tie $high_tie] {
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
    incr group
  }
  puts "spares: $cells cells in $group groups ($config_groups with clk_cfg flops as well)"
}

proc spare_cells {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    expr {[regexp {^spare_\d+_} [$inst getName]] && ![string match *_tie_* [$inst getName]] ? $inst : [continue]}
  }]
}

# the tree builder and the scan stitching reconnect flop pins, which
# dont_touch forbids, so flops take it only once the tree is routed
proc hold_spares {kinds} {
  set held 0
  foreach inst [spare_cells] {
    set flop [expr {[$inst findITerm SCD] ne "NULL"}]
    if {($flop && "flops" in $kinds) || (!$flop && "gates" in $kinds)} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "spares: $held cells held from every change"
}
