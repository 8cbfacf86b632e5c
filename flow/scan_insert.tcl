set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan insertion: port scan_en is missing or unconnected"
}
set scan_enable [$scan_enable_port getNet]

# clock and data tracing

proc scan_signal_pin {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return [$inst findITerm CLK]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength [$master getMTerms]] <= 4} {
    return [lindex $inputs 0]
  }
  return ""
}

# port behind buffers, inverters and clock gates
proc scan_source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    foreach bterm $bterms {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set pin [scan_signal_pin [$driver getInst]]
    if {$pin eq ""} {
      return ""
    }
    set net [$pin getNet]
  }
  return ""
}

proc scan_clock_domain {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return ""
  }
  return [scan_source_port [$clock_pin getNet]]
}

# a synchronizer's first stage takes D from a port and feeds one register D.
# Look-alikes are kept off chain ends too
proc scan_synchronizer_first {inst} {
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL" || [scan_source_port $data_net] eq ""} {
    return 0
  }
  set output_net [[$inst findITerm Q] getNet]
  if {$output_net eq "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$output_net getBTerms]] > 0} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"}]
}

# registers to convert

set registers {}
foreach cell [all_registers -cells] {
  lappend registers [sta::sta_to_db_inst $cell]
}

set swapped [dict create]
set domains [dict create]
set excluded [dict create]
set pending {}
foreach inst $registers {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^sg13g2_sdf} $name]} {
    dict incr excluded "$name (already scan)"
    continue
  }
  if {![regexp {^sg13g2_dfrbp(q?)_([0-9])$} $name -> only_q drive]} {
    dict incr excluded "$name (no scan twin)"
    continue
  }
  set twin [$db findMaster sg13g2_sdfrbp${only_q}_$drive]
  if {$twin eq "NULL"} {
    dict incr excluded "$name (no scan twin in the library)"
    continue
  }
  lappend pending [list $inst $twin]
}

# swap each register for its scan twin

set serial 0
set first_stages 0
foreach item $pending {
  lassign $item inst twin
  set old_name [$inst getName]
  set old_master [[$inst getMaster] getName]
  set domain [scan_clock_domain $inst]
  if {$domain eq ""} {
    set domain unknown
  }
  set first_stage [scan_synchronizer_first $inst]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] || $net ne "NULL" && [$iterm isOutputSignal]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set new_inst [odb::dbInst_create $block $twin "scan_swap_$serial"]
  incr serial
  odb::dbInst_destroy $inst
  $new_inst rename $old_name
  foreach {pin net} $connections {
    [$new_inst findITerm $pin] connect $net
  }

  set output [$new_inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${old_name}_scan_q"]
  }
  [$new_inst findITerm SCE] connect $scan_enable
  [$new_inst findITerm SCD] connect [$output getNet]

  odb::dbStringProperty_create $new_inst scan_domain $domain
  if {$first_stage} {
    odb::dbIntProperty_create $new_inst scan_sync_first 1
    incr first_stages
  }
  dict incr swapped "$old_master -> [$twin getName]"
  dict incr domains $domain
}

# report

puts "scan insertion: [llength $pending] registers converted"
dict for {key count} $swapped {
  puts [format "  %-40s %7d" $key $count]
}
puts "scan insertion: registers by clock domain"
dict for {key count} $domains {
  puts [format "  %-40s %7d" $key $count]
}
puts "scan insertion: $first_stages synchronizer first stages, kept off chain ends"
puts "scan insertion: registers left as they are"
if {[dict size $excluded] == 0} {
  puts "  none"
}
dict for {key count} $excluded {
  puts [format "  %-40s %7d" $key $count]
}
if {[dict exists $domains unknown]} {
  error "scan insertion: [dict get $domains unknown] registers have no traceable clock port"
}
