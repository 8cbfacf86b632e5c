source flow/settings.tcl
source flow/platform.tcl
set_thread_count $thread_count

read_db $build_dir/4_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rules.tcl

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
# Sign-off holds the slew at register clock pins to 150 ps at the typical
# corner, where it is about 0.7 times the slow corner's on this tree. Each
# tree buffer that drives a register clock pin slower than
# eco_clock_slew_limit at the slow corner is sized up one step, for up to
# eco_clock_rounds rounds.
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
        puts [format "eco: clock pin slew: %s (%s) drives %.3f ns at its largest size" [$inst getName] $master_name $worst]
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

# slow nets on late paths
# The kit's XOR and XNOR cells come in one drive strength, and the repair on
# routed wires takes back the buffers that it tries on their long nets. On
# each path that still misses the setup margin, a cell output whose slew at
# the slow corner exceeds eco_slow_net_slew gets a strong buffer at the
# driver, which then drives only that short stub.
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
# Each round edits the routed database, routes the touched nets again and
# extracts. Rerouting moves single paths by up to 0.1 ns, so a path that the
# edits left near its limit can come out short; a further round takes the
# new extraction as it stands. The repair ends once setup keeps
# eco_round_target at the slow corner and hold is met at the fast one.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  # cells before the edits
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # edits
  # Every repair changes the netlist inside an incremental global route, so the
  # guides of the touched nets follow. Fill comes out first to give the new and
  # resized cells room near their old places.
  remove_fillers
  global_route -start_incremental
  tool_repair_price $eco_area_per_period
  size_up_clock_drivers
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_passes
  drive_slow_nets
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

  set violations_file $reports/5_eco_drc.rpt
  drt::check_drc -output_file $violations_file
  set file [open $violations_file]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  summary_line "detailed route: $violations violations in $violations_file"
  summary_line "detailed route: [check_antennas -report_file $reports/5_eco_antenna.rpt] antenna violations"

  write_db $build_dir/5_eco.odb
  write_def $build_dir/5_eco.def

  # timing after the edits
  extract_corner_parasitics $build_dir/parasitics/5_eco
  foreach {corner delay} {slow max fast max slow min fast min} {
    summary_line [format "extracted %-4s %-3s worst slack %.3f ns, total negative slack %.3f ns" \
      $corner $delay [sta::worst_slack -scene $corner -$delay] [sta::total_negative_slack -scene $corner -$delay]]
  }
  if {[sta::worst_slack -scene slow -max] >= $eco_round_target && [sta::worst_slack -scene fast -min] >= 0} {
    break
  }
}

set timing $reports/5_eco_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $timing
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
