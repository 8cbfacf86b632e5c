source flow/settings.tcl
source flow/platform.tcl
set_thread_count $thread_count

read_db $build_dir/3_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rules.tcl
source flow/clock_arrival.tcl
source flow/clock_structure.tcl

set reports $build_dir/reports
set summary $reports/4_route_summary.rpt
file delete $summary

proc summary_line {text} {
  set file [open $::summary a]
  puts $file $text
  close $file
  puts "route: $text"
}

# layers
# the clock range holds only the trunk nets, which reach no clock pin
set_routing_layers -signal $signal_layer_range -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# edges may exceed their adjusted capacity while real tracks remain, so the
# final congestion total is the figure to judge

set congestion_report $reports/4_route_congestion.rpt
file delete $congestion_report
set failed [catch {tee -file $reports/4_route_global.rpt [list global_route -verbose \
  -congestion_iterations $route_congestion_iterations -congestion_report_file $congestion_report]} message]
set file [open $reports/4_route_global.rpt]
set text [read $file]
close $file
if {[regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> usage horizontal vertical overflow]} {
  summary_line "global route: usage $usage%, overflow $overflow over the adjusted capacity (worst edge $horizontal horizontal, $vertical vertical)"
} else {
  summary_line "global route: no congestion table found"
}
if {$failed} {
  summary_line "global route failed: $message, see $congestion_report"
  exit 1
}

# timing at global route

estimate_parasitics -global_routing

# clock schedule on the global routes
# the detailed routes follow these guides, so the subtrees, SRAMs and clk_cfg
# are balanced here, ahead of the repair

global_route -start_incremental
lassign [speed_late_branches $route_late_share $route_late_buffer] late_heads late_bound late_sized
summary_line [format "late branches: %d subtrees after %.3f ns, %d tree buffers sized up to %s" \
  $late_heads $late_bound $late_sized $route_late_buffer]
pad_listed_cells
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing

for {set round 1} {$round <= $route_balance_rounds} {incr round} {
  global_route -start_incremental
  set balanced [balance_subtrees]
  adjust_sram_clock_lead $route_sink_window $route_balance_latest
  match_clock_means $cts_sram_clock $cts_match_clock $cts_match_buffer $cts_match_limit
  pad_listed_cells
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
  if {$balanced == 0} {
    break
  }
}
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
summary_line [format "global route: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
if {$setup_slack < $route_setup_margin || $hold_slack < 0} {
  global_route -start_incremental
  if {$setup_slack < $route_setup_margin} {
    repair_timing -setup -setup_margin $route_setup_margin
  }
  repair_timing -hold -hold_margin $route_hold_margin
  pad_listed_cells
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
  summary_line [format "global route after repair: setup %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}
write_guides $reports/4_route.guide

# antennas
# padding stays on so that no diode lands in a listed cell's free site

pad_listed_cells
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement
summary_line "global route: [check_antennas -report_file $reports/4_route_antenna_global.rpt] antenna violations after repair"

# fill

filler_placement $filler_masters
global_connect
check_placement

# detailed route

lassign [split $signal_layer_range -] bottom_layer top_layer
detailed_route -output_drc $reports/4_route_router.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# the router skips faults among fixed shapes, such as a strap on a blockage
set violations_file $reports/4_route_drc.rpt
drt::check_drc -output_file $violations_file
set file [open $violations_file]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
summary_line "detailed route: $violations violations in $violations_file"
summary_line "detailed route: [check_antennas -report_file $reports/4_route_antenna.rpt] antenna violations"
tee -quiet -file $reports/4_route_wire_length.rpt {report_wire_length -summary -detailed_route}

# written before extraction, which drops the router's patches
write_db $build_dir/4_route.odb
write_def $build_dir/4_route.def

# timing on extracted parasitics

file mkdir $build_dir/parasitics
extract_corner_parasitics $build_dir/parasitics/4_route
foreach {corner delay} {slow max fast max slow min fast min} {
  summary_line [format "extracted %-4s %-3s worst slack %.3f ns, total negative slack %.3f ns" \
    $corner $delay [sta::worst_slack -scene $corner -$delay] [sta::total_negative_slack -scene $corner -$delay]]
}
set timing $reports/4_route_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $timing
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
