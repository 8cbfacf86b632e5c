source flow/settings.tcl
source flow/platform.tcl
set_thread_count $thread_count

read_db $build_dir/4_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rules.tcl
source flow/clock_arrival.tcl
source flow/clock_structure.tcl

set reports $build_dir/reports
set summary $reports/5_eco_summary.rpt
file delete $summary

proc summary_line {text} {
  set file [open $::summary a]
  puts $file $text
  close $file
  puts "eco: $text"
}

proc slack_line {label} {
  summary_line [format "%s: setup %.3f ns (tns %.3f), hold %.3f ns" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# timing on the routed wires, at sign-off's corner capacitance
file mkdir $build_dir/parasitics
extract_corner_parasitics $build_dir/parasitics/5_eco_before
slack_line "routed"

# clock pin slew
proc size_up_clock_drivers {} {
  set block [ord::get_db_block]
  set resized 0
  for {set round 0} {$round < $::eco_clock_rounds} {incr round} {
    set resized_now 0
    foreach inst [$block getInsts] {
      if {![string match $::eco_clock_buffer_pattern [$inst getName]]} {
        continue
      }
      set master_name [[$inst getMaster] getName]
      set step [lsearch -exact $::eco_clock_buffer_sizes $master_name]
      if {$step < 0} {
        continue
      }
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set worst 0.0
      set driver_pin [get_pins [$inst getName]/X]
      foreach pin [get_pins -of_objects [get_nets -of_objects $driver_pin] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {CLK GATE_N}
            && ![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
      if {$worst <= $::eco_clock_slew_limit} {
        continue
      }
      if {$step + 1 >= [llength $::eco_clock_buffer_sizes]} {
        dict set ::eco_clock_largest [$inst getName] $worst
        continue
      }
      replace_cell [$inst getName] [lindex $::eco_clock_buffer_sizes [expr {$step + 1}]]
      incr resized_now
    }
    incr resized $resized_now
    if {$resized_now == 0} {
      break
    }
  }
  summary_line "clock pin slew: $resized tree buffers sized up"
}

# register clock pins slower than the limit at the slow corner
proc slow_clock_pins {} {
  set count 0
  foreach clock $::clock_ports {
    foreach pin [register_clock_pins $clock] {
      if {[get_property $pin slew_max] > $::eco_clock_slew_limit} {
        incr count
      }
    }
  }
  return $count
}

# a tree buffer still too slow at its largest size gets a twin on the same
# input, which drives the half of its loads away from it
set eco_split_serial 0
proc split_clock_leaves {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set split 0
  dict for {name worst} $::eco_clock_largest {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xCenter]
    set y0 [$box yCenter]
    set output_net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        set load_box [[$iterm getInst] getBBox]
        lappend loads [list [$load_box xCenter] [$load_box yCenter] $iterm]
      }
    }
    if {[llength $loads] < 2} {
      puts [format "eco: clock pin slew: %s drives %.3f ns with a single load" $name $worst]
      continue
    }
    # cut at the median of the longer extent
    set xs [lmap entry $loads {lindex $entry 0}]
    set ys [lmap entry $loads {lindex $entry 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set cut [lindex $sorted $half $axis]
    set far [expr {[lindex [list $x0 $y0] $axis] < $cut ? $high : $low}]
    set far [lmap entry $far {list 0 [lindex $entry 2]}]
    set x 0
    set y 0
    foreach entry $far {
      set load_box [[[lindex $entry 1] getInst] getBBox]
      incr x [$load_box xCenter]
      incr y [$load_box yCenter]
    }
    set serial [incr ::eco_split_serial]
    set twin [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$serial]
    set twin_net [odb::dbNet_create $block clknet_split_$serial]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    foreach entry $far {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $twin setPlacementStatus PLACED
    lappend ::clock_rewired_nets [$output_net getName]
    incr split
  }
  set ::eco_clock_largest [dict create]
  summary_line "clock pin slew: $split tree buffers at their largest size split in two"
}

# late port registers moved to leaf nets near the mean
proc skipped_port {name} {
  foreach pattern $::eco_port_skip_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# registers on paths from data inputs or to data outputs, by name; with skip
# 0 the scan and reset ports count too, as sign-off's port register skew
# counts the registers at the ends of the scan chains
proc port_registers {{skip 1}} {
  set registers [dict create]
  set data_inputs [lmap port [all_inputs -no_clocks] {
    expr {$skip && [skipped_port [get_full_name $port]] ? [continue] : $port}
  }]
  foreach path_end [find_timing_paths -from $data_inputs -path_delay max \
      -group_path_count $::eco_port_path_count -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] [$pin instance]
    }
  }
  set data_outputs [lmap port [all_outputs] {
    expr {$skip && [skipped_port [get_full_name $port]] ? [continue] : $port}
  }]
  foreach path_end [find_timing_paths -to $data_outputs -path_delay max \
      -group_path_count $::eco_port_path_count -endpoint_path_count $::eco_port_path_count] {
    set pin [get_property $path_end startpoint]
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] [$pin instance]
    }
  }
  return $registers
}

proc rehang_port_registers {} {
  set block [ord::get_db_block]
  set corner $::cts_balance_corner
  set clock $::cts_sram_clock
  set mean [mean_register_arrival $clock $corner]
  set registers [port_registers]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![is_tree_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [ungated_source $inst] ne $clock} {
      continue
    }
    set registers_on_net 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers_on_net
      }
    }
    if {$registers_on_net == 0} {
      continue
    }
    set time [clock_pin_arrival [get_pins [$inst getName]/X] $corner]
    if {$time ne "" && abs($time - $mean) <= $::eco_port_tap_window} {
      set box [$inst getBBox]
      lappend leaves [list $net [$box xCenter] [$box yCenter]]
    }
  }
  set moved 0
  dict for {name register} $registers {
    set inst [sta::sta_to_db_inst $register]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set time [clock_pin_arrival [get_pins -of_objects $register -filter "lib_pin_name == CLK"] $corner]
    if {$time eq "" || $time - $mean <= $::eco_port_skew_limit} {
      continue
    }
    set driver [[$clock_iterm getNet] getFirstOutput]
    set source ""
    if {$driver ne "NULL" && [is_tree_buffer [$driver getInst]]} {
      set source [ungated_source [$driver getInst]]
    }
    if {$source eq ""} {
      summary_line [format "port register clock: %s at %.3f ns, mean %.3f ns, is behind a gate" $name $time $mean]
      continue
    }
    if {$source ne $clock} {
      continue
    }
    set box [$inst getBBox]
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
      lassign $leaf net x y
      set count [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
      if {$count >= $::cts_cluster_size} {
        continue
      }
      set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    if {$best eq ""} {
      summary_line [format "port register clock: %s at %.3f ns, mean %.3f ns, has no leaf net with room" $name $time $mean]
      continue
    }
    lappend ::clock_rewired_nets [[$clock_iterm getNet] getName] [$best getName]
    $clock_iterm disconnect
    $clock_iterm connect $best
    incr moved
  }
  summary_line [format "port register clock: %d of %d port registers moved to leaf nets near the mean %.3f ns" \
    $moved [dict size $registers] $mean]
}

# nets whose loads changed, routed again
set clock_rewired_nets {}

# bare input ports
# The scan inputs are unread until the chains are stitched, so the port
# buffers of the placement stage pass them by, and a chain that needs no hold
# buffer leaves its port on logic. Each input port whose net reaches a cell
# other than a buffer or an antenna diode gets a port buffer.

proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
        || [$bterm getName] in $::clock_ports} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_tree_buffer $inst] && [[$inst getMaster] getName] ne $::antenna_diode} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set safe [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -buffer_cell $::port_buffer_cell -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -buffer_name port_buffer_$safe -net_name port_net_$safe
    lappend ::clock_rewired_nets [$net getName]
    incr buffered
    summary_line "bare input: [$bterm getName] gets a port buffer"
  }
  summary_line "bare input: $buffered input ports buffered"
}

# SRAM read paths
# The read stage starts at a 5.5 ns clock-to-output, so no repair on the
# data side mends a miss there. An SRAM whose read paths miss setup loses
# the delay buffer of its clock branch that pays for the miss, where the
# paths into the SRAM keep that much setup slack.

proc worst_path_slack {option cells} {
  set slack ""
  foreach path_end [find_timing_paths $option $cells -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
  }
  return $slack
}

proc rescue_sram_reads {} {
  set block [ord::get_db_block]
  set corner $::cts_balance_corner
  set removed 0
  set buffers [lmap inst [$block getInsts] {
    expr {[string match sram_clock_buffer_* [$inst getName]] ? $inst : [continue]}
  }]
  foreach buffer $buffers {
    set sram_pin [lindex [lmap iterm [[[$buffer findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set macro [get_cells [[$sram_pin getInst] getName]]
    set read_slack [worst_path_slack -from $macro]
    if {$read_slack eq "" || $read_slack >= $::eco_sram_read_margin} {
      continue
    }
    set input_slack [worst_path_slack -to $macro]
    set owed [expr {$::eco_sram_read_margin - $read_slack}]
    set best ""
    set best_delay 1e9
    set probe [sram_branch_head $buffer]
    while {$probe ne $buffer} {
      set delay [expr {[clock_pin_arrival [get_pins [$probe getName]/X] $corner]
                       - [clock_pin_arrival [get_pins [$probe getName]/A] $corner]}]
      if {$delay >= $owed && $delay < $best_delay
          && ($input_slack eq "" || $delay <= $input_slack - $::eco_sram_read_margin)} {
        set best $probe
        set best_delay $delay
      }
      set next ""
      foreach iterm [[[$probe findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      set probe $next
    }
    if {$best eq ""} {
      summary_line [format "SRAM read: %s reads at %.3f ns, inputs at %s ns, no delay buffer fits" \
        [get_full_name $macro] $read_slack $input_slack]
      continue
    }
    remove_clock_pad $best
    incr removed
    summary_line [format "SRAM read: %s reads at %.3f ns, inputs at %s ns, a %.3f ns delay buffer taken off" \
      [get_full_name $macro] $read_slack $input_slack $best_delay]
  }
  summary_line "SRAM read: $removed delay buffers taken off"
}

# useful skew on failing captures
# A register that still misses setup after the logic repair is clocked later
# by delay buffers at its leaf, as far as the setup slack of the paths that
# it launches and the hold slack at the fast corner of the paths into the
# failing pin allow. Hold on its other pins, the scan input among them, is
# left to the hold repair. A buffer is taken as 0.6 times as fast at the fast
# corner as at the slow one. No register is clocked after eco_capture_latest
# (the specification's insertion limit less the shift of a routing pass), and
# a port register no later than eco_port_skew_limit after the mean, the port
# register budget (release-1.2 candidate: three chain-end registers among lane
# 1's S5 registers at 0.69 ns after the mean).
proc delay_failing_captures {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set step $::clock_balance_step
  set corner $::cts_balance_corner
  set mean [mean_register_arrival $::cts_sram_clock $corner]
  set ports [port_registers 0]
  set groups [dict create]
  set bounded 0
  foreach path_end [find_timing_paths -scene slow -path_delay max -slack_max 0.0 \
      -group_path_count $::eco_port_path_count -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    # a gate's enable is mended in logic, because a later gate clock would
    # move every register below it
    if {[is_clock_gate $inst]} {
      continue
    }
    set hold 1e9
    foreach hold_end [find_timing_paths -to $pin -scene fast -path_delay min -group_path_count 1 -endpoint_path_count 1] {
      set hold [get_property $hold_end slack]
    }
    set room [expr {min([launch_slack $inst] - $::read_delay_margin, ($hold - $::eco_hold_margin) / 0.6)}]
    set arrival [clock_pin_arrival [get_pins -of_objects [$pin instance] -filter "lib_pin_name == CLK"] $corner]
    if {$arrival eq ""} {
      continue
    }
    set latest $::eco_capture_latest
    if {[dict exists $ports [get_full_name [$pin instance]]]} {
      set latest [expr {min($latest, $mean + $::eco_port_skew_limit)}]
    }
    if {$latest - $arrival < $room} {
      set room [expr {$latest - $arrival}]
      incr bounded
    }
    set count [expr {min($::balance_limit, int(ceil(-[get_property $path_end slack] / $step)), int(max(0.0, $room) / $step))}]
    if {$count > 0} {
      dict lappend groups [list [[$clock getNet] getName] $count] $clock
    }
  }
  set added 0
  dict for {key members} $groups {
    set x 0.0
    set y 0.0
    foreach iterm $members {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + double([$box xCenter]) / $unit}]
      set y [expr {$y + double([$box yCenter]) / $unit}]
    }
    set count [lindex $key 1]
    pad_clock_input [lmap iterm $members {sta_pin $iterm}] $count $::cts_read_pad_buffer \
      [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] capture_clock_pad
    incr added $count
  }
  summary_line [format "failing captures: %d delay buffers at %d leaves; %d registers held by the latest arrival or the port budget (mean %.3f ns)" \
    $added [dict size $groups] $bounded $mean]
}

# slow nets on late paths
# the kit's XOR and XNOR cells come in one drive strength, and the repair on
# routed wires takes back the buffers it tries on their long nets. A strong
# buffer at the driver leaves the cell only a short stub
set eco_drive_serial 0
proc drive_slow_nets {} {
  set block [ord::get_db_block]
  set driven [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $::eco_setup_margin \
      -group_path_count $::eco_slow_net_paths -endpoint_path_count 1 -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $pin]
      if {[dict exists $driven $name] || [get_property $pin slew_max] <= $::eco_slow_net_slew} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        continue
      }
      dict set driven $name 1
      set location [$inst getLocation]
      set serial [incr ::eco_drive_serial]
      insert_buffer -buffer_cell $::eco_slow_net_buffer -net [get_nets -of_objects $pin] \
        -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
        -buffer_name eco_drive_$serial -net_name eco_drive_net_$serial
    }
  }
  summary_line "slow nets: [dict size $driven] drivers on late paths given a $::eco_slow_net_buffer"
}

# rounds of edits
# rerouting moves single paths by up to 0.1 ns, so a path left near its limit
# can come out short and needs a further round
for {set round 1} {$round <= $eco_rounds} {incr round} {
  # cells before the edits
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # edits
  # repairs run inside an incremental global route so the touched nets get new
  # guides, and fill comes out first to give new and resized cells room
  remove_fillers
  global_route -start_incremental
  tool_repair_price $eco_area_per_period
  set eco_clock_largest [dict create]
  size_up_clock_drivers
  split_clock_leaves
  set balanced 0
  if {$round <= $eco_balance_rounds} {
    set balanced [balance_subtrees]
  }
  set scheduled [expr {$round <= max(1, $eco_balance_rounds)}]
  if {$round == 1} {
    buffer_bare_inputs
  }
  if {$scheduled} {
    trim_read_pads
    lift_early_registers $eco_sink_window
    adjust_sram_clock_lead $eco_sink_window $eco_capture_latest
  }
  if {$round == 1} {
    rehang_port_registers
  }
  if {$scheduled} {
    lappend clock_rewired_nets {*}[lmap net [match_clock_means $cts_sram_clock $cts_match_clock $cts_match_buffer \
      $cts_match_limit] {$net getName}]
  }
  if {$round > 1} {
    rescue_sram_reads
  }
  trim_late_pads $eco_capture_latest [expr {$eco_capture_latest - $eco_sink_window}]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  tool_repair_effort $eco_setup_effort
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_passes
  tool_repair_effort normal
  drive_slow_nets
  if {[sta::worst_slack -max] < 0} {
    delay_failing_captures
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  pad_listed_cells
  detailed_placement
  check_placement

  # wires of every net whose cells were added, resized or moved are routed again
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # held by name, since a later step of the round may remove a rewired net
  foreach name $clock_rewired_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  set clock_rewired_nets {}
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  summary_line "round $round edits: $changed cells added, resized or moved, [dict size $touched] nets routed again"

  # antennas, fill, detailed route
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  filler_placement $filler_masters
  global_connect
  check_placement

  lassign [split $signal_layer_range -] bottom_layer top_layer
  detailed_route -output_drc $reports/5_eco_router.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

  # nets left with violations are routed again from their guides, since the
  # extraction keeps no parasitics on a layout with shorts (sched-7, sched-9)
  set violations_file $reports/5_eco_drc.rpt
  for {set retry 0} {1} {incr retry} {
    drt::check_drc -output_file $violations_file
    set file [open $violations_file]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^\s*violation type:} $text]
    summary_line "detailed route: $violations violations in $violations_file"
    if {$violations == 0 || $retry >= $eco_route_retries} {
      break
    }
    set nets [dict create]
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
      foreach source $sources {
        if {[string match net:* $source]} {
          set net [$block findNet [string range $source 4 end]]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
    global_route -start_incremental
    foreach net [dict values $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    summary_line "detailed route: [dict size $nets] nets with violations routed again"
    detailed_route -output_drc $reports/5_eco_router.rpt \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  }
  summary_line "detailed route: [check_antennas -report_file $reports/5_eco_antenna.rpt] antenna violations"

  write_db $build_dir/5_eco.odb
  write_def $build_dir/5_eco.def

  # timing after the edits
  extract_corner_parasitics $build_dir/parasitics/5_eco
  foreach {corner delay} {slow max fast max slow min fast min} {
    summary_line [format "extracted %-4s %-3s worst slack %.3f ns, total negative slack %.3f ns" \
      $corner $delay [sta::worst_slack -scene $corner -$delay] [sta::total_negative_slack -scene $corner -$delay]]
  }
  set slow_pins [slow_clock_pins]
  summary_line "clock pin slew: $slow_pins register clock pins over $eco_clock_slew_limit ns at the slow corner"
  if {[sta::worst_slack -scene slow -max] >= $eco_round_target && [sta::worst_slack -scene fast -min] >= 0
      && $slow_pins == 0 && $balanced == 0} {
    break
  }
}

set timing $reports/5_eco_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $timing
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
