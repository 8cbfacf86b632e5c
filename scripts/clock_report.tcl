source flow/settings.tcl
source flow/platform.tcl
source flow/clock_structure.tcl

set database [env_or XTC_CLOCK_DB $build_dir/3_cts.odb]
set spef_dir [env_or XTC_SPEF_DIR ""]
set corners {slow fast}

# the specification's limits, in ns
set insertion_limit 3.0
set skew_limit 0.6
set match_limit 0.1

set failures 0

proc verdict {item passed detail} {
  puts [format "%-12s %s  %s" $item [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  if {$::failures > 0} {
    puts "CLOCKS FAIL ($::failures items)"
    exit 1
  }
  puts "CLOCKS PASS"
  exit 0
}

if {![file exists $database]} {
  verdict database 0 "$database not found"
  finish
}
if {[catch {read_db $database} message]} {
  verdict database 0 "$database not read: $message"
  finish
}
set block [ord::get_db_block]

# clocks propagated, nominal delays
# port delays stay on the ideal clocks, since only sink arrivals are read
set ::clock_tree_built 0
if {[catch {read_sdc $sdc_file} message]} {
  verdict constraints 0 "$sdc_file not read: $message"
  finish
}
set_propagated_clock [all_clocks]

# core_clock and control_clock are taken by the constraints
set core_name clk_core
set config_name clk_cfg

# parasitics
if {$spef_dir ne ""} {
  foreach corner $corners {
    if {[catch {read_spef -corner $corner $spef_dir/$corner.spef} message]} {
      verdict parasitics 0 "$spef_dir/$corner.spef not read: $message"
      finish
    }
  }
  set parasitics "read from $spef_dir"
} else {
  # clock wires on the trunk layers, as the tree was built
  foreach name $clock_trunk_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    dict set trunk_layers [$layer getDirection] $name
  }
  foreach corner [dict keys $corner_capacitance_scale] {
    set_wire_rc -corner $corner -clock -layers [list [dict get $trunk_layers HORIZONTAL] [dict get $trunk_layers VERTICAL]]
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on [join $clock_trunk_layers {, }]"
}
puts "clock report: $database ([clock format [file mtime $database] -format {%Y-%m-%d %H:%M}]),\
  constraints $sdc_file, parasitics $parasitics"

# constraint files in the order that they are scanned
set constraint_files [lsort [glob -nocomplain [file dirname $sdc_file]/*.sdc [file dirname $sdc_file]/*.tcl]]

# sinks of a clock: register clock pins, and the SRAM clock pins apart
proc clock_sinks {clock} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  return [list $registers $macros]
}

# early and late rising arrival, or an empty list
proc rise_arrivals {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

proc rise_arrival {pin clock corner} {
  return [lindex [rise_arrivals $pin $clock $corner] 1]
}

proc statistics {times} {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# a tree must stand between the clock ports and the registers
foreach clock [list $core_name $config_name] {
  lassign [clock_sinks $clock] registers macros
  set port_net [[$block findBTerm $clock] getNet]
  set direct 0
  foreach pin $registers {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq $port_net} {
      incr direct
    }
  }
  dict set sinks $clock [list $registers $macros]
  if {[llength $registers] == 0} {
    verdict tree 0 "$clock reaches no register"
  } elseif {$direct > $cts_cluster_size} {
    verdict tree 0 "$direct $clock registers hang on the clock port's own net, no tree is built"
  }
}
if {$failures > 0} {
  finish
}

# insertion delay and skew with OCV
# The slow corner's targets include the constraints' derate. Insertion is the
# latest late-derated arrival and skew the spread of the late arrivals over
# all sinks. The earliest early-derated arrival is shown beside them.
set derated_latest [dict create]
puts "slow corner with the constraints' derates, late arrivals"
puts [format "%-6s %-9s %-10s %6s %8s %7s %7s %7s %7s" corner clock sinks count earliest min mean max skew]
foreach clock [list $core_name $config_name] {
  lassign [dict get $sinks $clock] registers macros
  set early_times {}
  set late_times {}
  foreach pin [concat $registers $macros] {
    set times [rise_arrivals $pin $clock slow]
    if {[llength $times] == 2} {
      lappend early_times [lindex $times 0]
      lappend late_times [lindex $times 1]
    }
  }
  if {[llength $late_times] < [llength $registers] + [llength $macros]} {
    verdict arrival 0 "slow $clock: [expr {[llength $registers] + [llength $macros] - [llength $late_times]}]\
      clock pins have no rising arrival with the derates"
    continue
  }
  set earliest [lindex [lsort -real $early_times] 0]
  lassign [statistics $late_times] low mean high skew
  set latest_index [lsearch -exact -real $late_times $high]
  dict set derated_latest $clock [list [lindex [concat $registers $macros] $latest_index] $high]
  puts [format "%-6s %-9s %-10s %6d %8.3f %7.3f %7.3f %7.3f %7.3f" slow $clock "all sinks" \
    [llength $late_times] $earliest $low $mean $high $skew]
  verdict insertion [expr {$high <= $insertion_limit}] \
    [format "slow %s latest sink %.3f ns with the late derate (%.1f allowed)" $clock $high $insertion_limit]
  verdict skew [expr {$skew <= $skew_limit}] \
    [format "slow %s over all sinks %.3f ns between late arrivals (%.1f allowed); earliest early arrival %.3f ns" \
      $clock $skew $skew_limit $earliest]
}

# nominal arrivals
# the fast corner's limits and the SRAM leads and clock match of both corners
# are read without derates. The slow corner's nominal figures are shown only
unset_timing_derate

# the same latest sink without derates, which shows that the constraints
# derate the clock paths at all
dict for {clock entry} $derated_latest {
  lassign $entry pin derated
  set nominal [rise_arrival $pin $clock slow]
  set ratio [expr {$nominal > 0 ? $derated / $nominal : 0}]
  verdict derate [expr {$ratio > 1.001}] [format "slow %s latest sink %s %.3f ns nominal, %.3f derated (%.3f times)" \
    $clock [get_full_name $pin] $nominal $derated $ratio]
}

puts "nominal delays, derates removed"
puts [format "%-6s %-9s %-10s %6s %7s %7s %7s %7s" corner clock sinks count min mean max skew]
foreach corner $corners {
  foreach clock [list $core_name $config_name] {
    lassign [dict get $sinks $clock] registers macros
    set register_times {}
    set unreached 0
    foreach pin $registers {
      set time [rise_arrival $pin $clock $corner]
      if {$time eq ""} {
        incr unreached
      } else {
        lappend register_times $time
      }
    }
    if {$unreached > 0} {
      verdict arrival 0 "$corner $clock: $unreached register clock pins have no rising arrival"
    }
    set macro_times {}
    foreach pin $macros {
      set time [rise_arrival $pin $clock $corner]
      if {$time eq ""} {
        verdict arrival 0 "$corner $clock: [get_full_name $pin] has no rising arrival"
      } else {
        lappend macro_times [list [get_full_name $pin] $time]
      }
    }
    if {[llength $register_times] == 0} {
      continue
    }
    lassign [statistics $register_times] low mean high skew
    dict set means $corner $clock $mean
    puts [format "%-6s %-9s %-10s %6d %7.3f %7.3f %7.3f %7.3f" $corner $clock registers \
      [llength $register_times] $low $mean $high $skew]
    set all_times [concat $register_times [lmap item $macro_times {lindex $item 1}]]
    lassign [statistics $all_times] low all_mean high skew
    if {[llength $macro_times] > 0} {
      puts [format "%-6s %-9s %-10s %6d %7.3f %7.3f %7.3f %7.3f" $corner $clock "with SRAMs" \
        [llength $all_times] $low $all_mean $high $skew]
    }
    if {$corner eq "slow"} {
      puts [format "%-12s      slow %s latest sink %.3f ns, over all sinks %.3f ns, nominal" \
        insertion $clock $high $skew]
    } else {
      verdict insertion [expr {$high <= $insertion_limit}] \
        [format "%s %s latest sink %.3f ns (%.1f allowed)" $corner $clock $high $insertion_limit]
      verdict skew [expr {$skew <= $skew_limit}] \
        [format "%s %s over all sinks %.3f ns (%.1f allowed)" $corner $clock $skew $skew_limit]
    }
    set clock_leads {}
    foreach item $macro_times {
      lassign $item name time
      lappend clock_leads [list $name $time [expr {$mean - $time}]]
    }
    dict set leads $corner $clock $clock_leads
  }

  # SRAM clock pins against the register mean
  foreach clock [list $core_name $config_name] {
    if {![dict exists $leads $corner $clock]} {
      continue
    }
    foreach item [dict get $leads $corner $clock] {
      lassign $item name time lead
      puts [format "%-6s %-9s SRAM %-40s arrival %.3f, %.3f ahead of the mean" $corner $clock $name $time $lead]
    }
  }

  # SRAM clock pins against their own read registers
  # the planned lead is a slow-corner figure, and the fast corner is shown
  foreach pin [lindex [dict get $sinks $core_name] 1] {
    set macro [sta::sta_to_db_inst [$pin instance]]
    set planned [dict get $cts_sram_leads [[$macro getMaster] getName]]
    set reads [sram_read_clock_pins $macro]
    set earliest ""
    foreach iterm $reads {
      set time [rise_arrival [sta_pin $iterm] $core_name $corner]
      if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
        set earliest $time
      }
    }
    set time [rise_arrival $pin $core_name $corner]
    if {$earliest eq "" || $time eq ""} {
      verdict "SRAM lead" 0 "$corner [get_full_name $pin]: no read register arrival"
      continue
    }
    set lead [expr {$earliest - $time}]
    set line [format "%s %s %d read registers from %.3f ns, lead %.3f ns (%.2f planned)" $corner \
      [get_full_name $pin] [llength $reads] $earliest $lead $planned]
    if {$corner eq "slow"} {
      verdict "SRAM lead" [expr {$lead >= $planned}] $line
    } else {
      puts [format "%-12s      %s" "SRAM lead" $line]
    }
  }

  # clk_cfg against clk_core
  if {[dict exists $means $corner $core_name] && [dict exists $means $corner $config_name]} {
    set difference [expr {[dict get $means $corner $config_name] - [dict get $means $corner $core_name]}]
    verdict match [expr {abs($difference) <= $match_limit}] \
      [format "%s %s mean less %s mean %.3f ns (%.1f allowed)" $corner $config_name $core_name $difference \
        $match_limit]
  }
}

# clock slew, where the constraints limit it
set slew_limit ""
foreach file $constraint_files {
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} {
      continue
    }
    set value ""
    foreach word [lrange [split [string trim $line]] 1 end] {
      if {$word eq "" || [string match -* $word]} {
        continue
      }
      set value $word
      break
    }
    if {![string is double -strict $value]} {
      verdict slew 0 "$file:$number: no limit read from: $line"
      continue
    }
    puts "clock slew limit $value ns in $file:$number"
    if {$slew_limit eq "" || $value < $slew_limit} {
      set slew_limit $value
    }
  }
  close $channel
}

# every pin from the clock ports to the sinks, through buffers and gates
proc tree_pins {clock} {
  set pins {}
  set seen [dict create]
  set queue [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set name "[$inst getName]/[[$output getMTerm] getName]"
        if {[dict exists $seen $name] || [get_property [get_pins $name] clocks] eq ""} {
          continue
        }
        dict set seen $name 1
        lappend pins $name
        lappend queue [$output getNet]
      }
    }
  }
  return $pins
}

# the slew property is the worst of both corners, so a pin is read by corner
# only where that bound can still reach the limit or the worst so far
if {$slew_limit eq ""} {
  puts "clock slew: the constraints set no set_max_transition -clock_path, so slew is not limited"
} else {
  foreach clock [list $core_name $config_name] {
    set pins [tree_pins $clock]
    set ranked {}
    foreach name $pins {
      set pin [get_pins $name]
      set bound [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      lappend ranked [list $bound $name]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    foreach corner $corners {
      set worst 0.0
      set worst_pin ""
      set over 0
      set read 0
      foreach item $ranked {
        lassign $item bound name
        if {$bound <= $worst && $bound <= $slew_limit} {
          break
        }
        incr read
        with_output_to_variable text {report_slews -scenes $corner -digits 6 [get_pins $name]}
        if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
          verdict slew 0 "$corner $clock: no slew read at $name"
          continue
        }
        set slew [expr {max($rise_late, $fall_late)}]
        if {$slew > $slew_limit} {
          incr over
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $name
        }
      }
      verdict slew [expr {$over == 0}] [format "%s %s %d tree pins, worst %.3f ns at %s, %d over %.3f" \
        $corner $clock [llength $pins] $worst $worst_pin $over $slew_limit]
    }
  }
}

finish
