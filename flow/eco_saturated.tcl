source flow/settings.tcl
source flow/platform.tcl
set_thread_count $thread_count

set base [env_or XTC_ECO_BASE build/flow]
set plan_dir [env_or XTC_ECO_PLAN build/eco]
set build_dir [env_or XTC_ECO_OUT build/eco/flow]
set reports $build_dir/reports
file mkdir $reports
set summary $reports/5_eco_summary.rpt
file delete $summary

proc summary_line {text} {
  set file [open $::summary a]
  puts $file $text
  close $file
  puts "eco: $text"
}

read_db $base/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the change's global routes stay on Metal2 and Metal3, so that Metal4,
# Metal5 and their vias, which hold the reserved tracks, the grid and the
# clock trunk, keep the base's shapes
set eco_layer_range Metal2-Metal3
set_routing_layers -signal $eco_layer_range -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# cells and wires of the base, to show what the change leaves alone
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# edits from the plan: spare pins move from their ties onto the change's nets
# dont_touch holds the spares through the base flow and is lifted only on
# those that the change uses
set touched [dict create]

proc eco_net {name} {
  if {[$::block findNet $name] eq "NULL"} {
    odb::dbNet_create $::block $name
  }
}

proc eco_use {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "eco: $name is not a spare cell"
  }
  $inst setDoNotTouch 0
}

proc eco_connect {inst_name pin_name net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$::block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "eco: no pin $inst_name/$pin_name or no net $net_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set ::touched [$net getName] $net
  if {$pin_name in {D RESET_B}} {
    lappend ::eco_endpoints "$inst_name/$pin_name"
  }
  if {$pin_name eq "D" && [string match spare_* $inst_name]} {
    lappend ::eco_endpoints "$inst_name/Q"
  }
  if {[string match spare_* $inst_name] && ![string match eco_* $net_name] && [$iterm isInputSignal]} {
    dict set ::eco_taps $net_name 1
  }
}
set eco_endpoints {}
set eco_taps [dict create]

global_route -start_incremental
source $plan_dir/eco_edits.tcl
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
summary_line "edits: [dict size $touched] nets routed again"
set file [open $reports/5_eco_touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# no cell may be added, removed, resized or moved
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr cells_changed
  }
}
set cells_changed [expr {$cells_changed + [dict size $cells_before] - [llength [$block getInsts]]}]
summary_line "cells added, removed, resized or moved: $cells_changed"
if {$cells_changed != 0} {
  error "eco: the change altered $cells_changed cells"
}

# detailed route of the touched nets; the router keeps every other wire
lassign [split $signal_layer_range -] bottom_layer top_layer
detailed_route -output_drc $reports/5_eco_router.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# no diode can be added, so an antenna violation fails the stage
set violations_file $reports/5_eco_drc.rpt
drt::check_drc -output_file $violations_file
set file [open $violations_file]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
summary_line "detailed route: $violations violations in $violations_file"
set antennas [check_antennas -report_file $reports/5_eco_antenna.rpt]
summary_line "detailed route: $antennas antenna violations"

write_db $build_dir/5_eco.odb
write_def $build_dir/5_eco.def

# the change's own paths on extracted parasitics
file mkdir $build_dir/parasitics
extract_corner_parasitics $build_dir/parasitics/5_eco
foreach {corner delay} {slow max fast max slow min fast min} {
  summary_line [format "extracted %-4s %-3s worst slack %.3f ns, total negative slack %.3f ns" \
    $corner $delay [sta::worst_slack -scene $corner -$delay] [sta::total_negative_slack -scene $corner -$delay]]
}
set timing $reports/5_eco_timing.rpt
set new_nets [get_nets -quiet eco_*]
report_checks -scenes slow -path_delay max -through $new_nets -group_path_count 10 -format full_clock_expanded -digits 3 > $timing
report_checks -scenes fast -path_delay min -through $new_nets -group_path_count 10 -format full_clock_expanded -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# each register pin that the change drives or starts from, worst setup or recovery and
# hold or removal over the corners
set file [open $reports/5_eco_endpoints.rpt w]
puts $file [format "%-44s %9s %9s" endpoint setup hold]
foreach endpoint $eco_endpoints {
  set pin [get_pins [string map {[ \\[ ] \\]} $endpoint]]
  puts $file [format "%-44s %9.3f %9.3f" $endpoint \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $file

# each base net that the change taps, at its driver, before and after
set before [dict create]
set file [open $plan_dir/tap_slack.tsv]
while {[gets $file line] >= 0} {
  lassign $line net slack
  dict set before $net $slack
}
close $file
set file [open $reports/5_eco_taps.rpt w]
puts $file [format "%-40s %6s %9s %9s" net loads before after]
set tap_failures 0
foreach name [lsort [dict keys $eco_taps]] {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
  if {$driver eq ""} {
    puts $file [format "%-40s %6d %9s %9s" $name [llength [$net getITerms]] - -]
    continue
  }
  set after [get_property $driver slack_max]
  if {$after < 0} {
    incr tap_failures
  }
  puts $file [format "%-40s %6d %9s %9.3f" $name [expr {[llength [$net getITerms]] - 1}] \
    [expr {[dict exists $before $name] ? [dict get $before $name] : "-"}] $after]
}
close $file
summary_line "taps: [dict size $eco_taps] base nets, $tap_failures with negative setup slack at their driver"

if {$violations > 0 || $antennas > 0 || $tap_failures > 0} {
  error "eco: $violations router violations, $antennas antenna violations, $tap_failures failing taps"
}
