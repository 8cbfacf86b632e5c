set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# round down onto the site and row grid of the core
proc snap_x {x} {
  return [expr {$::core_lx + floor(($x - $::core_lx) / $::site_width + 1e-6) * $::site_width}]
}
proc snap_y {y} {
  return [expr {$::core_ly + floor(($y - $::core_ly) / $::row_height + 1e-6) * $::row_height}]
}

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# find the SRAMs by master and index
set bank_srams [dict create]
set list_srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $sram_bank_master} {
    if {![regexp {bank\D*?(\d+)} $name -> bank]} {
      error "macros: no bank index in $name"
    }
    if {[regexp {(^|[./])u_low([./]|$)} $name]} {
      set half low
    } elseif {[regexp {(^|[./])u_high([./]|$)} $name]} {
      set half high
    } else {
      error "macros: $name is neither the low nor the high word of bank $bank"
    }
    if {[dict exists $bank_srams $bank $half]} {
      error "macros: bank $bank has two $half SRAMs"
    }
    dict set bank_srams $bank $half $inst
  } elseif {$master eq $sram_list_master} {
    set index [lindex [regexp -all -inline {\d+} $name] end]
    if {$index eq "" || [dict exists $list_srams $index]} {
      error "macros: list SRAM $name has no index of its own"
    }
    dict set list_srams $index $inst
  }
}

set list_count [expr {($lanes + 1) / 2}]
set found_banks 0
dict for {bank halves} $bank_srams {
  incr found_banks [dict size $halves]
}
if {$found_banks != 2 * $lanes || [dict size $list_srams] != $list_count} {
  error "macros: found $found_banks $sram_bank_master and [dict size $list_srams] $sram_list_master,\
    expected [expr {2 * $lanes}] and $list_count"
}
for {set bank 0} {$bank < $lanes} {incr bank} {
  if {![dict exists $bank_srams $bank low] || ![dict exists $bank_srams $bank high]} {
    error "macros: bank $bank lacks a low or high SRAM"
  }
}
for {set index 0} {$index < $list_count} {incr index} {
  if {![dict exists $list_srams $index]} {
    error "macros: list SRAM $index is missing"
  }
}

# column geometry
set list_width [microns [[[ord::get_db] findMaster $sram_list_master] getWidth]]
set list_height [microns [[[ord::get_db] findMaster $sram_list_master] getHeight]]
set bank_width [microns [[[ord::get_db] findMaster $sram_bank_master] getWidth]]
set bank_height [microns [[[ord::get_db] findMaster $sram_bank_master] getHeight]]

set column_x [list \
  $core_lx \
  [snap_x [expr {($core_lx + $core_ux - $list_width) / 2}]] \
  [snap_x [expr {$core_ux - $list_width}]]]
set west_channel [list [expr {[lindex $column_x 0] + $list_width}] [lindex $column_x 1]]
set east_channel [list [expr {[lindex $column_x 1] + $list_width}] [lindex $column_x 2]]
foreach side {west east} channel [list $west_channel $east_channel] {
  set width [expr {[lindex $channel 1] - [lindex $channel 0]}]
  puts [format "macros: %s channel %.2f um wide, x %.2f to %.2f" $side $width {*}$channel]
  if {$width < $channel_minimum} {
    puts [format "WARNING: macros: the %s channel is below %.0f um" $side $channel_minimum]
  }
}

# banks sit against the vertical channel side of their column
set bank_x [list \
  [snap_x [expr {[lindex $column_x 0] + $list_width - $bank_width}]] \
  [snap_x [expr {[lindex $column_x 1] + ($list_width - $bank_width) / 2}]] \
  [lindex $column_x 2]]

set list_y [snap_y [expr {$core_uy - $north_strip - $list_height}]]
set high_y [list [snap_y [expr {$list_y - $list_channel - $bank_height}]]]
set low_y [list [snap_y [expr {[lindex $high_y 0] - $sandwich_channel - $bank_height}]]]
lappend high_y [snap_y [expr {[lindex $low_y 0] - $sandwich_gap - $bank_height}]]
lappend low_y [snap_y [expr {[lindex $high_y 1] - $sandwich_channel - $bank_height}]]
set macro_bottom [lindex $low_y 1]
set macro_share [expr {($core_uy - $macro_bottom) / ($core_uy - $core_ly)}]
puts [format "macros: list SRAMs at y %.2f, sandwiches from y %.2f and %.2f, columns take %.1f%% of the core height" \
  $list_y [lindex $low_y 0] [lindex $low_y 1] [expr {100 * $macro_share}]]
if {$macro_share > 0.55} {
  puts "WARNING: macros: the columns reach well into the southern half"
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-48s %-4s at %9.2f %9.2f" [$inst getName] $orientation $x $y]
}

# list SRAMs pins down, bank sandwiches high N pins down over low FS pins up
for {set column 0} {$column < 3} {incr column} {
  if {[dict exists $list_srams $column]} {
    place_sram [dict get $list_srams $column] [lindex $column_x $column] $list_y R0
  }
  foreach bank [lindex $bank_columns $column] level {0 1} {
    if {![dict exists $bank_srams $bank]} {
      puts "macros: place of bank $bank left to placement"
      continue
    }
    place_sram [dict get $bank_srams $bank high] [lindex $bank_x $column] [lindex $high_y $level] R0
    place_sram [dict get $bank_srams $bank low] [lindex $bank_x $column] [lindex $low_y $level] MX
  }
}

# keep-outs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr {max($core_lx, [microns [$box xMin]] - $macro_halo)}] \
    [expr {max($core_ly, [microns [$box yMin]] - $macro_halo)}] \
    [expr {min($core_ux, [microns [$box xMax]] + $macro_halo)}] \
    [expr {min($core_uy, [microns [$box yMax]] + $macro_halo)}]]
}

# the space between two sandwiches is closed to cells, which could reach no pin there
for {set column 0} {$column < 3} {incr column} {
  if {![dict exists $bank_srams [lindex $bank_columns $column 1]]} {
    continue
  }
  create_blockage -region [list \
    [lindex $column_x $column] [expr {[lindex $high_y 1] + $bank_height}] \
    [expr {[lindex $column_x $column] + $list_width}] [lindex $low_y 0]]
}

# the strip above each list SRAM is closed to cells: it carries the north pins'
# escape routes, and a cell placed there reaches the logic below only round
# the SRAM's end (lane S5 nets of 0.22 to 0.30 pF on release-1.1 and the
# release-1.2 candidate, plan: Floorplan). The strips above the channels stay
# open to the port logic under the north pins.
dict for {index inst} $list_srams {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_lx, [microns [$box xMin]] - $macro_halo)}] \
    [microns [$box yMax]] \
    [expr {min($core_ux, [microns [$box xMax]] + $macro_halo)}] \
    $core_uy]
  puts [format "macros: strip above list SRAM %s closed to cells, %.2f um high" $index [expr {$core_uy - [microns [$box yMax]]}]]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
