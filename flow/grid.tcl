# supply nets
add_global_connection -net $supply_power -pin_pattern {^VDD$} -power
add_global_connection -net $supply_power -pin_pattern {^VDD!$}
add_global_connection -net $supply_power -pin_pattern {^VDDARRAY!$}
add_global_connection -net $supply_ground -pin_pattern {^VSS$} -ground
add_global_connection -net $supply_ground -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $supply_power -ground $supply_ground

# Metal4 and Metal5 straps are centred between two reserved tracks, 0.5 um
# and 0.25 um clear of a feedthrough wire, with offsets from the block origin
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set reserved_step_x [expr {$reserved_track_period * $track_pitch_x}]
set reserved_step_y [expr {$reserved_track_period * $track_pitch_y}]

# the offset places the centre line of the first strap
proc strap_offset {core_edge step pitch} {
  set phase [expr {$::reserved_track_phase * $step / $::reserved_track_period}]
  set centre [expr {$phase + $step / 2.0}]
  set offset [expr {fmod($centre - $core_edge, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}

# core grid
# TopMetal1 straps reach the rails only through the via stacks added below
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $core_metal5_strap_pitch \
  -offset [strap_offset $core_ly $reserved_step_y $core_metal5_strap_pitch]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM supply pins run upright on Metal4 and meet Metal5 straps of each
# macro's own grid, whose offset keeps them between the reserved tracks
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set grid_name "sram [regsub -all {[^A-Za-z0-9_]+} $name _]"
  set bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
  set pattern "^[regsub -all {[^A-Za-z0-9_]} $name {\\&}]\$"
  define_pdn_grid -name $grid_name -macro -instances [list $pattern] -grid_over_boundary -starts_with POWER
  add_pdn_stripe -grid $grid_name -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
    -offset [strap_offset $bottom $reserved_step_y $metal5_strap_pitch]
  add_pdn_connect -grid $grid_name -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid_name -layers {Metal5 TopMetal1}
}

pdngen

# rail feeds
# Rails reach the TopMetal1 straps of their net through via stacks. Rails lie
# every 3.78 um and the reserved Metal5 tracks every 2.1 um, so in three rows
# of five a landing straight above the rail would touch a reserved track or
# its spacing. The stack's Metal4 pad therefore reaches up or down to the
# nearest Metal5 band between two reserved tracks, and the stack lands there
# on its own pad or on a Metal5 strap of the same net.
set tech [ord::get_db_tech]
set grid_step [$tech getManufacturingGrid]

proc array_via {name bottom cut top cut_size spacing columns bottom_enclosure top_enclosure rule} {
  set tech [ord::get_db_tech]
  set via [odb::dbVia_create [ord::get_db_block] $name]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize $cut_size
  $params setYCutSize $cut_size
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  $params setNumCutRows 1
  $params setNumCutCols $columns
  $params setXBottomEnclosure [lindex $bottom_enclosure 0]
  $params setYBottomEnclosure [lindex $bottom_enclosure 1]
  $params setXTopEnclosure [lindex $top_enclosure 0]
  $params setYTopEnclosure [lindex $top_enclosure 1]
  $via setViaParams $params
  $via setViaGenerateRule [$tech findViaGenerateRule $rule]
  return $via
}

# one row of cuts across a stack 1.2 um wide, enclosed as the kit's via rules ask
set via1 [array_via feed_via1 Metal1 Via1 Metal2 190 220 3 {50 125} {5 50} via1Array]
set via2 [array_via feed_via2 Metal2 Via2 Metal3 190 220 3 {5 50} {50 5} via2Array]
set via3 [array_via feed_via3 Metal3 Via3 Metal4 190 220 3 {50 5} {95 50} via3Array]
set via4 [array_via feed_via4 Metal4 Via4 Metal5 190 220 3 {95 50} {50 5} via4Array]
set top_via [array_via feed_top_via Metal5 TopVia1 TopMetal1 420 420 $feed_top_cuts {100 100} {420 420} viagen56]
foreach box [$top_via getBoxes] {
  switch [[$box getTechLayer] getName] {
    Metal5 {
      set pad_half_width [expr {[$box dx] / 2}]
      set pad_half_height [expr {[$box dy] / 2}]
    }
    TopMetal1 {
      set top_half_height [expr {[$box dy] / 2}]
    }
  }
}
set stack_half_width [expr {round($feed_stack_width * $dbu / 2)}]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]

# Metal5 bands between reserved tracks, held 0.24 um off a feedthrough wire
set band_step [expr {round($reserved_step_y * $dbu)}]
set band_first [expr {round($reserved_track_phase * $track_pitch_y * $dbu)}]
set band_clearance [expr {[$metal5 getWidth] / 2 + round(0.24 * $dbu)}]
set band_slack [expr {$band_step / 2 - $band_clearance - $pad_half_height}]
set column_step [expr {round($reserved_step_x * $dbu)}]
set column_first [expr {round($reserved_track_phase * $track_pitch_x * $dbu) + $column_step / 2}]

# supply shapes by net and layer, and the Metal5 shapes by band
set shapes [dict create]
set band_shapes [dict create]
foreach net_name [list $supply_power $supply_ground] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach part $parts {
        set layer [[$part getTechLayer] getName]
        set rectangle [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
        if {![$box isVia]} {
          dict lappend shapes $net_name,$layer $rectangle
        }
        if {$layer eq "Metal5"} {
          set band [expr {([$part yMin] + [$part yMax]) / 2 - $band_first}]
          dict lappend band_shapes [expr {$band / $band_step}] [list $net_name {*}$rectangle]
        }
      }
    }
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {a b margin} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 + $margin && $bx1 < $ax2 + $margin && $ay1 < $by2 + $margin && $by1 < $ay2 + $margin}]
}

proc snap {value} {
  return [expr {round(double($value) / $::grid_step) * $::grid_step}]
}

set spacing [expr {round(0.24 * $dbu)}]
set stacks 0
set offset_stacks 0
set strap_landings 0

# one stack where a rail crosses a TopMetal1 strap of its net, landing in the
# nearest Metal5 band that is clear of SRAMs and of the other net
proc feed_rail {net_name swire rail strap} {
  global band_first band_step band_slack band_shapes macro_boxes spacing stack_half_width
  global pad_half_width pad_half_height top_half_height column_first column_step
  lassign $rail rail_x1 rail_y1 rail_x2 rail_y2
  lassign $strap strap_x1 strap_y1 strap_x2 strap_y2
  set rail_y [expr {($rail_y1 + $rail_y2) / 2}]
  set strap_x [expr {($strap_x1 + $strap_x2) / 2}]
  if {$rail_y < $strap_y1 || $rail_y > $strap_y2} {
    return 0
  }
  set x [expr {$column_first + $column_step * round(double($strap_x - $column_first) / $column_step)}]
  if {$x - $stack_half_width < $rail_x1 || $x + $stack_half_width > $rail_x2} {
    return 0
  }

  set index [expr {($rail_y - $band_first) / $band_step}]
  set candidates {}
  foreach band [list [expr {$index - 1}] $index [expr {$index + 1}]] {
    set centre [expr {$band_first + $band * $band_step + $band_step / 2}]
    set y [snap [expr {min(max($rail_y, $centre - $band_slack), $centre + $band_slack)}]]
    lappend candidates [list [expr {abs($y - $rail_y)}] $band $y]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance band y
    set pad [list [expr {$x - $pad_half_width}] [expr {$y - $pad_half_height}] \
      [expr {$x + $pad_half_width}] [expr {$y + $pad_half_height}]]
    set column [list [expr {$x - $stack_half_width}] [expr {min($rail_y, $y) - $pad_half_height}] \
      [expr {$x + $stack_half_width}] [expr {max($rail_y, $y) + $pad_half_height}]]
    set blocked 0
    foreach box $macro_boxes {
      if {[overlaps $box $column $spacing] || [overlaps $box $pad $spacing]} {
        set blocked 1
      }
    }
    set strap_y ""
    if {[dict exists $band_shapes $band]} {
      foreach shape [dict get $band_shapes $band] {
        set rectangle [lrange $shape 1 4]
        if {![overlaps $rectangle $pad $spacing]} {
          continue
        }
        lassign $rectangle x1 y1 x2 y2
        if {[lindex $shape 0] eq $net_name && $x1 <= $x - $stack_half_width && $x2 >= $x + $stack_half_width} {
          set strap_y [expr {($y1 + $y2) / 2}]
        } else {
          set blocked 1
        }
      }
    }
    # a new pad's TopVia1 array must end inside the TopMetal1 strap
    if {$strap_y eq "" && ($y - $top_half_height < $strap_y1 || $y + $top_half_height > $strap_y2)} {
      set blocked 1
    }
    if {$blocked} {
      continue
    }

    if {$strap_y ne ""} {
      set y $strap_y
      incr ::strap_landings
    }
    odb::dbSBox_create $swire $::via1 $x $rail_y STRIPE
    odb::dbSBox_create $swire $::via2 $x $rail_y STRIPE
    odb::dbSBox_create $swire $::via3 $x $rail_y STRIPE
    if {$y != $rail_y} {
      odb::dbSBox_create $swire $::metal4 [expr {$x - $stack_half_width}] [expr {min($rail_y, $y) - $pad_half_height}] \
        [expr {$x + $stack_half_width}] [expr {max($rail_y, $y) + $pad_half_height}] STRIPE
      incr ::offset_stacks
    }
    odb::dbSBox_create $swire $::via4 $x $y STRIPE
    if {$strap_y eq ""} {
      odb::dbSBox_create $swire $::top_via $x $y STRIPE
      dict lappend band_shapes $band [list $net_name {*}$pad]
    }
    incr ::stacks
    return 1
  }
  return 0
}

# A channel's buses leave it beside the SRAMs' ends, where the pads of a
# column of stacks would take a share of every layer. A rail there is fed
# from its other crossings and takes one near an SRAM only if it has none.
proc beside_macro {x y} {
  set reach [expr {round($::feed_macro_clearance * $::dbu)}]
  set height [expr {round($::sandwich_channel * $::dbu)}]
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$y > $y1 - $height && $y < $y2 + $height && (abs($x - $x1) < $reach || abs($x - $x2) < $reach)} {
      return 1
    }
  }
  return 0
}

set unfed [dict create]
set held_back 0
foreach net_name [list $supply_power $supply_ground] {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  dict set feed_wires $net_name $swire
  foreach rail [dict get $shapes $net_name,Metal1] {
    set fed 0
    set held {}
    set rail_y [expr {([lindex $rail 1] + [lindex $rail 3]) / 2}]
    foreach strap [dict get $shapes $net_name,TopMetal1] {
      set strap_x [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}]
      if {$strap_x > [lindex $rail 0] && $strap_x < [lindex $rail 2] && [beside_macro $strap_x $rail_y]} {
        lappend held $strap
        continue
      }
      incr fed [feed_rail $net_name $swire $rail $strap]
    }
    if {!$fed} {
      foreach strap $held {
        incr fed [feed_rail $net_name $swire $rail $strap]
      }
    } else {
      incr held_back [llength $held]
    }
    if {!$fed} {
      dict lappend unfed $net_name $rail
    }
  }
}

# short straps
# Rails that no TopMetal1 strap of their net crosses, such as those beside an
# SRAM near the core's east edge, get a strap of their own over the widest gap
# between the other net's straps. It joins the grid through the Metal5 straps
# it crosses and is a supply pin like the others.
set top_metal [$tech findLayer TopMetal1]
set top_spacing [$top_metal getSpacing]
set top_half_width [expr {round($top_strap_width * $dbu / 2)}]
set short_straps 0
set links 0
dict for {net_name rails} $unfed {
  set other [expr {$net_name eq $supply_power ? $supply_ground : $supply_power}]
  set spans [dict create]
  foreach rail $rails {
    dict lappend spans [lindex $rail 0],[lindex $rail 2] $rail
  }
  dict for {span group} $spans {
    lassign [split $span ,] low high
    set free [list [list [expr {$low + $top_half_width}] [expr {$high - $top_half_width}]]]
    foreach strap [concat [dict get $shapes $other,TopMetal1] [dict get $shapes $net_name,TopMetal1]] {
      set keep_low [expr {[lindex $strap 0] - $top_spacing - $top_half_width}]
      set keep_high [expr {[lindex $strap 2] + $top_spacing + $top_half_width}]
      set next {}
      foreach interval $free {
        lassign $interval a b
        if {$keep_high <= $a || $keep_low >= $b} {
          lappend next $interval
          continue
        }
        if {$keep_low > $a} {
          lappend next [list $a $keep_low]
        }
        if {$keep_high < $b} {
          lappend next [list $keep_high $b]
        }
      }
      set free $next
    }
    if {[llength $free] == 0} {
      continue
    }
    set widest [lindex [lsort -integer -decreasing -command {apply {{a b} {
      expr {([lindex $a 1] - [lindex $a 0]) - ([lindex $b 1] - [lindex $b 0])}}}} $free] 0]
    set x [snap [expr {([lindex $widest 0] + [lindex $widest 1]) / 2}]]
    set ys [lmap rail $group {expr {([lindex $rail 1] + [lindex $rail 3]) / 2}}]
    set reach [expr {round($metal5_strap_pitch * $dbu)}]
    set strap [list [expr {$x - $top_half_width}] [expr {max([$core yMin], [tcl::mathfunc::min {*}$ys] - $reach)}] \
      [expr {$x + $top_half_width}] [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + $reach)}]]
    set swire [dict get $feed_wires $net_name]
    odb::dbSBox_create $swire $top_metal {*}$strap STRIPE
    set pin [odb::dbBPin_create [$block findBTerm $net_name]]
    odb::dbBox_create $pin $top_metal {*}$strap
    $pin setPlacementStatus FIRM

    # Metal5 links to the nearest full strap of the net, one a strap pitch,
    # each in a band that holds no other shape along it
    set nearest ""
    foreach other_strap [dict get $shapes $net_name,TopMetal1] {
      set other_x [expr {([lindex $other_strap 0] + [lindex $other_strap 2]) / 2}]
      if {[lindex $other_strap 1] <= [lindex $strap 1] && [lindex $other_strap 3] >= [lindex $strap 3]
          && ($nearest eq "" || abs($other_x - $x) < abs($nearest - $x))} {
        set nearest $other_x
      }
    }
    set link_half_height [expr {round($metal5_strap_width * $dbu / 2)}]
    set last_link ""
    for {set band [expr {([lindex $strap 1] - $band_first) / $band_step + 1}]} \
        {$band_first + ($band + 1) * $band_step < [lindex $strap 3] && $nearest ne ""} {incr band} {
      set y [expr {$band_first + $band * $band_step + $band_step / 2}]
      if {$last_link ne "" && $y - $last_link < round($metal5_strap_pitch * $dbu)} {
        continue
      }
      set link [list [expr {min($x, $nearest) - $pad_half_width}] [expr {$y - $link_half_height}] \
        [expr {max($x, $nearest) + $pad_half_width}] [expr {$y + $link_half_height}]]
      set clear 1
      if {[dict exists $band_shapes $band]} {
        foreach shape [dict get $band_shapes $band] {
          if {[overlaps [lrange $shape 1 4] $link $spacing]} {
            set clear 0
          }
        }
      }
      if {!$clear} {
        continue
      }
      odb::dbSBox_create $swire $metal5 {*}$link STRIPE
      odb::dbSBox_create $swire $top_via $x $y STRIPE
      odb::dbSBox_create $swire $top_via $nearest $y STRIPE
      dict lappend band_shapes $band [list $net_name {*}$link]
      set last_link $y
      incr links
    }
    dict lappend shapes $net_name,TopMetal1 $strap
    set still {}
    foreach rail $group {
      if {![feed_rail $net_name $swire $rail $strap]} {
        lappend still $rail
      }
    }
    dict set unfed $net_name $still
    incr short_straps
  }
}
puts "grid: $stacks rail feed stacks, $offset_stacks with an offset landing, $strap_landings on Metal5 straps,\
  $held_back crossings beside SRAMs left out, $short_straps short TopMetal1 straps with $links Metal5 links"
dict for {net_name rails} $unfed {
  foreach rail $rails {
    puts [format "grid: %s rail at y %.3f um, x %.3f to %.3f um has no feed" $net_name \
      [expr {([lindex $rail 1] + [lindex $rail 3]) / 2.0 / $dbu}] [expr {double([lindex $rail 0]) / $dbu}] \
      [expr {double([lindex $rail 2]) / $dbu}]]
  }
}

foreach net [list $supply_power $supply_ground] {
  check_power_grid -net $net -floorplanning -error_file $build_dir/reports/grid_$net.rpt
}
