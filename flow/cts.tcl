source flow/settings.tcl
source flow/platform.tcl
set_thread_count $thread_count

read_db $build_dir/2_place.odb
read_sdc $sdc_file
source flow/rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

source flow/clock_arrival.tcl
source flow/clock_structure.tcl

# SRAM clock pins off the register tree

set sram_clock_pins {}
foreach macro $macros {
  set pins {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[sta::is_clock [get_pins [$macro getName]/[[$iterm getMTerm] getName]]]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] > 0} {
    lappend sram_clock_pins [list $macro $pins]
    foreach iterm $pins {
      $iterm disconnect
    }
  }
}
puts "clock trees: [llength $sram_clock_pins] SRAMs held off the register tree"

# spare flops off the register tree
# Scattered over the whole core, the spare flops took the tree builder's
# ungated tree from 511 to 1,132 buffers and every register about 0.3 ns later
# (trial spare-1). They join leaves once the tree is built.

source flow/spares.tcl
set spare_clock_pins [dict create]
foreach inst [spare_cells] {
  set iterm [$inst findITerm CLK]
  set property [odb::dbProperty_find $inst scan_domain]
  if {$iterm eq "NULL" || $property eq "NULL"} {
    continue
  }
  regexp {^spare_(\d+)_} [$inst getName] -> group
  dict lappend spare_clock_pins $group $iterm
  $iterm disconnect
}
puts "clock trees: [dict size $spare_clock_pins] spare groups held off the register tree"

# clock gates split by register group

split_clock_gates $::cts_gate_group_span $::cts_lane_gate_span
global_connect
pad_listed_cells
detailed_placement

# register trees

set trunk_by_direction {}
foreach name $clock_trunk_layers {
  dict set trunk_by_direction [[[ord::get_db_tech] findLayer $name] getDirection] $name
}
foreach corner [dict keys $corner_capacitance_scale] {
  set_wire_rc -corner $corner -clock -layers [list [dict get $trunk_by_direction HORIZONTAL] [dict get $trunk_by_direction VERTICAL]]
}
clock_tree_synthesis -sink_clustering_size $::cts_cluster_size \
  -sink_clustering_max_diameter $::cts_cluster_diameter \
  -root_buf $::cts_root_buffer {*}$::tool_cts_options
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM schedule
# skew counts every sink, so each SRAM clock pin must stay within the sink
# window below the latest register. Its read registers must still come the
# lead after it, and those that come earlier are delayed at their leaves

set corner $::cts_balance_corner
set lead_clock $::cts_sram_clock
set latest_register [latest_register_arrival $lead_clock $corner]
set sram_floor [expr {$latest_register - $::cts_sink_window}]
set sram_targets [dict create]
set read_needs {}
foreach entry $sram_clock_pins {
  lassign $entry macro pins
  set reads [sram_read_clock_pins $macro]
  if {[llength $reads] == 0} {
    error "clock trees: no read registers found behind [$macro getName]"
  }
  set earliest [earliest_arrival $reads $corner]
  set lead [dict get $::cts_sram_leads [[$macro getMaster] getName]]
  set target [expr {max($sram_floor + $::cts_sram_tolerance, $earliest - $lead - $::cts_sram_tolerance)}]
  dict set sram_targets [$macro getName] [list $target $reads $lead]
  lappend read_needs $reads [expr {$target + $::cts_sram_tolerance + $lead}]
}
set read_pads [delay_read_registers $read_needs $corner $::cts_read_pad_buffer $::cts_read_pad_rounds]
puts [format "clock trees: latest register %.3f ns, SRAM floor %.3f ns, %d delay buffers on read registers" \
  $latest_register $sram_floor [llength $read_pads]]

# SRAM branches
# each SRAM buffer hangs on an ungated trunk net well ahead of it, so its load
# does not delay the registers below. Delay buffers then bring its pins to
# their target, and a branch that comes out late moves to an earlier net

set taps [ungated_taps $lead_clock]
puts "clock trees: [llength $taps] ungated taps on $lead_clock"

set unit [$block getDbUnitsPerMicron]
set sram_branches {}
set serial 0
foreach entry $sram_clock_pins {
  lassign $entry macro pins
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set buffer [odb::dbInst_create $block [$db findMaster $::cts_sram_buffer] "sram_clock_buffer_$serial"]
  set net [odb::dbNet_create $block "sram_clock_$serial"]
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set target [lindex [dict get $sram_targets [$macro getName]] 0]
  set tap [pick_tap $taps $x $y [expr {$target - $::cts_sram_branch_delay - $::cts_sram_branch_window}] \
    [expr {$target - $::cts_sram_branch_delay}] $corner $unit]
  if {$tap eq ""} {
    error "clock trees: no tap near the clock pins of [$macro getName]"
  }
  [$buffer findITerm A] connect $tap
  lappend sram_branches [list $macro [lindex $pins 0] $buffer $x $y]
  incr serial
}

set pads {}
for {set round 0} {$round < $::cts_sram_rounds} {incr round} {
  estimate_parasitics -placement
  set settled 1
  foreach branch $sram_branches {
    lassign $branch macro iterm buffer x y
    set target [lindex [dict get $sram_targets [$macro getName]] 0]
    set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
    set error [expr {[clock_pin_arrival $pin $corner] - $target}]
    if {abs($error) <= $::cts_sram_tolerance} {
      continue
    }
    set settled 0
    set head $buffer
    while {1} {
      set upstream [[$head findITerm A] getNet]
      set driver [$upstream getFirstOutput]
      if {$driver eq "NULL" || ![string match sram_clock_pad* [[$driver getInst] getName]]} {
        break
      }
      set head [$driver getInst]
    }
    if {$error < 0} {
      set pad [insert_buffer -buffer_cell $::cts_sram_pad_buffer -load_pins [get_pins [$head getName]/A] \
        -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name sram_clock_pad -net_name sram_clock_pad_net]
      lappend pads $pad
    } else {
      set head_pin [get_pins [$head getName]/A]
      set latest [expr {[clock_pin_arrival $head_pin $corner] - $error}]
      set input [$head findITerm A]
      set current [$input getNet]
      $input disconnect
      set tap [pick_tap $taps $x $y [expr {$latest - $::cts_sram_branch_window}] $latest $corner $unit $current]
      $input connect [expr {$tap eq "" ? $current : $tap}]
    }
  }
  if {$settled} {
    break
  }
}
estimate_parasitics -placement
foreach branch $sram_branches {
  lassign $branch macro iterm buffer
  set_dont_touch [get_cells [$buffer getName]]
  set time [clock_pin_arrival [sta_pin $iterm] $corner]
  set reads [lindex [dict get $sram_targets [$macro getName]] 1]
  puts [format "clock trees: %s at %.3f ns, %.3f ns ahead of its earliest read register (lead %.2f)" \
    [$macro getName] $time [expr {[earliest_arrival $reads $corner] - $time}] [lindex [dict get $sram_targets [$macro getName]] 2]]
}
foreach pad $pads {
  set_dont_touch $pad
}
puts "clock trees: [llength $pads] buffers in front of the SRAM branches"

# spare flops on leaves
# Each spare flop joins the nearest leaf net of its domain with room, so it
# comes at that leaf's arrival and adds no tree cell. Branches of their own on
# the ungated tree's trunk nets loaded the trunk and put the register mean
# 0.6 ns later (trial spare-3)

set leaf_loads {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {[$inst findITerm SCD] eq "NULL" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set property [odb::dbProperty_find $inst scan_domain]
  if {$property eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend leaf_loads [list [$iterm getNet] [$property getValue] [$box xCenter] [$box yCenter]]
}
set spare_pins {}
set spare_wire 0
dict for {group pins} $spare_clock_pins {
  foreach iterm $pins {
    set inst [$iterm getInst]
    set domain [[odb::dbProperty_find $inst scan_domain] getValue]
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set best ""
    set best_distance 1e12
    foreach load $leaf_loads {
      lassign $load net load_domain load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $best_distance && $load_domain eq $domain && [tap_loads $net] < $::cts_cluster_size} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock trees: no $domain leaf with room for [$inst getName]"
    }
    $iterm connect $best
    lappend leaf_loads [list $best $domain $x $y]
    lappend spare_pins $iterm
    set spare_wire [expr {max($spare_wire, $best_distance)}]
  }
}
estimate_parasitics -placement
set spare_times [lmap iterm $spare_pins {clock_pin_arrival [sta_pin $iterm] $corner}]
if {[llength $spare_times] > 0} {
  puts [format "clock trees: %d spare flops on leaves, at most %.0f um from a load of the leaf, %.3f to %.3f ns" \
    [llength $spare_times] [expr {$spare_wire / double($unit)}] \
    [tcl::mathfunc::min {*}$spare_times] [tcl::mathfunc::max {*}$spare_times]]
}

# clk_cfg matched to the clk_core mean
# every path between the domains is timed as a single clk_core cycle

set core_mean [mean_register_arrival $lead_clock $corner]
set match_clock $::cts_match_clock
set match_port [[$block findBTerm $match_clock] getNet]
set match_mean [mean_register_arrival $match_clock $corner]
set match_count 0
while {$core_mean - $match_mean > $::cts_clock_match && $match_count < $::cts_match_limit} {
  set buffer [insert_buffer -buffer_cell $::cts_match_buffer -net [$match_port getName] \
    -buffer_name clock_match_$match_count -net_name clock_match_net_$match_count]
  set_dont_touch $buffer
  incr match_count
  estimate_parasitics -placement
  set match_mean [mean_register_arrival $match_clock $corner]
}
puts [format "clock trees: %s mean %.3f ns, %s mean %.3f ns after %d match buffers" \
  $lead_clock $core_mean $match_clock $match_mean $match_count]

# tree cells are legalized first, since moving overlapping cells apart
# undoes part of a repair made on them
pad_listed_cells
detailed_placement

# constraints against the built tree

read_sdc $sdc_file
estimate_parasitics -placement

# scan chains in the order of the tree's leaves
# stitched before the timing repair, so hold repair sees the final shift paths

source flow/scan_stitch.tcl
scan_unstitch
scan_connect [scan_tree_order] scan_clock_tap
pad_listed_cells
detailed_placement
estimate_parasitics -placement

# hold buffers on SRAM inputs

proc sram_input_buffers {macros} {
  set count 0
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
          break
        }
        incr count
        set input [lindex [lmap term [[$driver getInst] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
        set net [$input getNet]
        if {$net eq "NULL"} {
          break
        }
      }
    }
  }
  return $count
}

# nets that reach no register or SRAM clock pin are trunk and keep to the
# trunk layers
proc mark_trunk_nets {} {
  global clock_trunk_layers lead_clock match_clock
  set block [ord::get_db_block]
  set trunk_nets 0
  set leaf_nets 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] == 0} {
        continue
      }
      set clock_net [expr {[$net getName] in [list $lead_clock $match_clock]}]
    } else {
      set clock_net [sta::is_clock [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    }
    if {!$clock_net} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_tree_buffer [$iterm getInst]] && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
        set leaf 1
        break
      }
    }
    if {$leaf} {
      incr leaf_nets
      continue
    }
    tool_hold_net_layers [get_nets [$net getName]] [join $clock_trunk_layers -]
    if {[odb::dbIntProperty_find $net clock_trunk] eq "NULL"} {
      odb::dbIntProperty_create $net clock_trunk 1
    }
    incr trunk_nets
  }
  puts "clock trees: $trunk_nets trunk nets held to [join $clock_trunk_layers -], $leaf_nets leaf nets"
  return [list $trunk_nets $leaf_nets]
}

# timing repair

set sram_buffers_before [sram_input_buffers $macros]
repair_timing -setup -setup_margin $::cts_setup_margin
repair_timing -hold -hold_margin $::cts_hold_margin
set sram_buffers_after [sram_input_buffers $macros]
pad_listed_cells
detailed_placement
check_placement
estimate_parasitics -placement

# trunk nets

mark_trunk_nets

# tree timed on global routes
# trunk nets detour round the SRAM rows, and the match must see that delay

set_routing_layers -signal $signal_layer_range -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion
estimate_parasitics -global_routing

# clk_cfg matched again on the global routes, at both corners
global_route -start_incremental
match_clock_means $lead_clock $match_clock $::cts_match_buffer $::cts_match_limit
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
lassign [mark_trunk_nets] trunk_nets leaf_nets

write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def

# reports

set sram_pins {}
foreach macro $macros {
  foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend sram_pins $pin
    }
  }
}
set report [open $build_dir/reports/3_cts_clock.rpt w]
set means [dict create]
foreach corner_name {slow fast} {
  set all_times {}
  foreach clock [list $lead_clock $match_clock] {
    set times {}
    foreach pin [register_clock_pins $clock] {
      set time [clock_pin_arrival $pin $corner_name]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $corner_name $clock $mean
    puts $report [format "%-5s %-8s registers %6d insertion %.3f to %.3f mean %.3f skew %.3f" \
      $corner_name $clock [llength $times] [lindex $sorted 0] [lindex $sorted end] $mean \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    if {$clock eq $lead_clock} {
      set all_times $times
    }
  }
  set core_mean [dict get $means $corner_name $lead_clock]
  foreach pin $sram_pins {
    set time [clock_pin_arrival $pin $corner_name]
    lappend all_times $time
    puts $report [format "%-5s SRAM %-44s arrival %.3f lead %.3f" $corner_name \
      [get_full_name $pin] $time [expr {$core_mean - $time}]]
  }
  set sorted [lsort -real $all_times]
  puts $report [format "%-5s %s with SRAMs: insertion %.3f to %.3f skew %.3f" $corner_name $lead_clock \
    [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  puts $report [format "%-5s %s mean less %s mean %.3f" $corner_name $match_clock $lead_clock \
    [expr {[dict get $means $corner_name $match_clock] - $core_mean}]]
}
foreach macro [lsort [dict keys $sram_targets]] {
  lassign [dict get $sram_targets $macro] target reads lead
  set iterm [lindex [lmap entry $sram_clock_pins {expr {[[lindex $entry 0] getName] eq $macro ? [lindex $entry 1 0] : [continue]}}] 0]
  foreach corner_name {slow fast} {
    set time [clock_pin_arrival [sta_pin $iterm] $corner_name]
    puts $report [format "%-5s SRAM %-44s %d read registers from %.3f, lead %.3f (%.2f planned)" $corner_name $macro \
      [llength $reads] [earliest_arrival $reads $corner_name] [expr {[earliest_arrival $reads $corner_name] - $time}] $lead]
  }
}
puts $report "read register delay buffers [llength $read_pads]"
lassign [ungated_tree_size $lead_clock] tree_buffers tree_wire gate_instances
puts $report [format "ungated tree %d buffers, %.0f um of net bounding box, %d clock gate instances" \
  $tree_buffers $tree_wire $gate_instances]
puts $report "clk_cfg match buffers $match_count"
puts $report "buffers on SRAM inputs before hold repair $sram_buffers_before after $sram_buffers_after"
puts $report "trunk nets $trunk_nets leaf nets $leaf_nets"
close $report

set summary $build_dir/reports/3_cts_summary.rpt
report_worst_slack -max -digits 3 > $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
report_design_area >> $summary
report_clock_latency -digits 3 >> $summary
set timing $build_dir/reports/3_cts_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $timing
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $timing
report_checks -scenes fast -path_delay min -to [get_cells [lmap macro $macros {$macro getName}]] \
  -group_path_count 3 -format full_clock_expanded -digits 3 >> $timing

