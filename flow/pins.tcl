set block [ord::get_db_block]
set die [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# ports matching a pattern, bus bits in ascending order
proc ports_matching {pattern} {
  set glob [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $glob $name]} {
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      lappend found [list $base $index $name]
    } else {
      lappend found [list $name -1 $name]
    }
  }
  set ordered {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
    lappend ordered [lindex $entry 2]
  }
  if {$ordered eq ""} {
    error "pins: no port matches $pattern"
  }
  return $ordered
}

proc expand_patterns {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[ports_matching $pattern]
  }
  return $names
}

# south edge in the hub's order
proc stream_bytes {first last} {
  set names {}
  for {set byte $first} {$byte <= $last} {incr byte} {
    foreach stream {raw_data cor_data} {
      for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
        lappend names "$stream\[$bit\]"
      }
    }
  }
  return $names
}
set south_pins [concat [stream_bytes 0 3] [expand_patterns $south_centre_pins] [stream_bytes 4 7]]
set west_channel_pins [expand_patterns $north_west_pins]
set east_channel_pins [expand_patterns $north_east_pins]

# every port exactly once
set placed [concat $south_pins $west_channel_pins $east_channel_pins]
set all_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend all_ports [$bterm getName]
  }
}
if {[llength [lsort -unique $placed]] != [llength $placed]} {
  error "pins: a port is listed twice"
}
foreach name $all_ports {
  if {$name ni $placed} {
    error "pins: port $name has no place"
  }
}
foreach name $placed {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: $name is not a port"
  }
}

# free pin tracks: off the reserved tracks and clear of the supply straps on
# the pin layer, so that every pin can run straight into the core
set pin_pitch $track_pitch_x
set pin_layer_object [[ord::get_db_tech] findLayer $pin_layer]
set pin_width [expr {double([$pin_layer_object getWidth]) / $dbu}]
set strap_clearance [expr {$pin_width / 2 + 0.24}]
set strap_zones {}
foreach net [list $supply_power $supply_ground] {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $pin_layer_object} {
        lappend strap_zones [list [expr {double([$box xMin]) / $dbu - $strap_clearance}] \
          [expr {double([$box xMax]) / $dbu + $strap_clearance}]]
      }
    }
  }
}

proc track_is_free {index edge} {
  if {$::pin_layer in $::reserved_layers && $index % $::reserved_track_period == $::reserved_track_phase} {
    return 0
  }
  if {[dict exists $::used_tracks $edge $index]} {
    return 0
  }
  set x [expr {$index * $::pin_pitch}]
  foreach zone $::strap_zones {
    if {$x > [lindex $zone 0] && $x < [lindex $zone 1]} {
      return 0
    }
  }
  return 1
}

set used_tracks [dict create]
proc free_track_near {x edge} {
  set index [expr {round($x / $::pin_pitch)}]
  for {set step 0} {$step < 100} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
      if {[track_is_free $candidate $edge]} {
        dict set ::used_tracks $edge $candidate 1
        return [expr {$candidate * $::pin_pitch}]
      }
    }
  }
  error "pins: no free track near x $x"
}

proc place_row {names first_x pitch y} {
  set x $first_x
  foreach name $names {
    place_pin -pin_name $name -layer $::pin_layer -location [list [free_track_near $x $y] $y] \
      -pin_size [list $::pin_width $::pin_length]
    set x [expr {$x + $pitch}]
  }
}

set south_span [expr {$die_ux - $die_lx - 2 * $pin_corner_margin}]
set south_pitch [expr {$south_span / ([llength $south_pins] - 1)}]
place_row $south_pins [expr {$die_lx + $pin_corner_margin}] $south_pitch [expr {$die_ly + $pin_length / 2}]
puts [format "pins: %d on the south edge at a pitch of %.2f um" [llength $south_pins] $south_pitch]

# north groups centred over the vertical channels
foreach names [list $west_channel_pins $east_channel_pins] channel [list $west_channel $east_channel] side {west east} {
  set width [expr {([llength $names] - 1) * $north_pin_pitch}]
  lassign $channel left right
  if {$width > $right - $left} {
    error [format "pins: %d pins need %.1f um over the %s channel, which is %.1f um wide" \
      [llength $names] $width $side [expr {$right - $left}]]
  }
  place_row $names [expr {($left + $right - $width) / 2}] $north_pin_pitch [expr {$die_uy - $pin_length / 2}]
  puts [format "pins: %d on the north edge over the %s channel, %.1f um wide" [llength $names] $side $width]
}
