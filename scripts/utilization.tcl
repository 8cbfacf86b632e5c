source flow/settings.tcl
source flow/platform.tcl
source flow/rules.tcl

set database [env_or XTC_UTILIZATION_DB $build_dir/2_place.odb]

proc give_up {reason} {
  puts "utilization: $reason"
  puts "UTILIZATION FAIL"
  exit 1
}

if {![file exists $database]} {
  give_up "$database not found"
}
if {[catch {read_db $database} message]} {
  give_up "$database not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$database holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  give_up "$database has no core area"
}

# cells by kind
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set physical_area 0.0
set physical_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  } else {
    set physical_area [expr {$physical_area + $area}]
    incr physical_count
  }
}
if {$cell_count == 0} {
  give_up "$database holds no standard cells"
}

# one site each side of every listed cell
set padded_count 0
set padding_area 0.0
foreach inst [listed_cells] {
  set padding_area [expr {$padding_area + 2 * $site_width * [[$inst getMaster] getHeight] / double($dbu)}]
  incr padded_count
}
set padded_area [expr {$cell_area + $padding_area}]
set free_area [expr {$core_area - $macro_area}]

puts "utilization: $database ([clock format [file mtime $database] -format {%Y-%m-%d %H:%M}])"
puts [format "%-34s %12s %8s" item "um2" count]
puts [format "%-34s %12.0f" "core [format {%.1f x %.1f um} [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}]]" $core_area]
puts [format "%-34s %12.0f %8d" "macros" $macro_area $macro_count]
puts [format "%-34s %12.0f %8d" "standard cells" $cell_area $cell_count]
puts [format "%-34s %12.0f %8d" "padding of listed cells" $padding_area $padded_count]
puts [format "%-34s %12.0f" "standard cells with padding" $padded_area]
puts [format "%-34s %12.0f %8d" "fill, tap and other physical cells" $physical_area $physical_count]
puts [format "%-34s %11.1f%%" "utilization without padding" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "%-34s %11.1f%%" "utilization with padding" [expr {100 * ($padded_area + $macro_area) / $core_area}]]
puts [format "%-34s %11.1f%%" "cells over free core, no padding" [expr {100 * $cell_area / $free_area}]]
puts [format "%-34s %11.1f%%" "cells over free core, padded" [expr {100 * $padded_area / $free_area}]]
puts [format "%-34s %11.1f%%" "planned at the start, no padding" [expr {100 * $core_utilization}]]
puts "UTILIZATION PASS"
exit 0
