# midway between early and late rising arrival at a clock pin
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# clock pins of the clock's registers, SRAMs left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_register_arrival {clock corner} {
  set sum 0.0
  set count 0
  foreach pin [register_clock_pins $clock] {
    set time [clock_pin_arrival $pin $corner]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# a buffer: one input, and no clock or gated clock pin
proc is_tree_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[llength [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 1
    && [$master findMTerm GCLK] eq "NULL" && [$master findMTerm CLK] eq "NULL" && ![$master isBlock]}]
}

# the clock port that a tree buffer hangs from through tree buffers alone,
# or "" behind a gate or any other cell
proc ungated_source {inst} {
  set probe $inst
  while {1} {
    set input [lindex [lmap iterm [$probe getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set upstream [$input getNet]
    if {$upstream eq "NULL"} {
      return ""
    }
    if {[llength [$upstream getBTerms]] > 0} {
      return [[lindex [$upstream getBTerms] 0] getName]
    }
    set driver [$upstream getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      return ""
    }
    set probe [$driver getInst]
  }
}
