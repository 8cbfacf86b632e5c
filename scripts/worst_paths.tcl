source flow/settings.tcl
source scripts/views.tcl
set_thread_count $thread_count

set signoff_dir [env_or XTC_WORST_SIGNOFF build/signoff/xtc]
set out_dir [env_or XTC_WORST_OUT $signoff_dir/worst_paths]
set mode [env_or XTC_WORST_MODE func]
set corner [env_or XTC_WORST_CORNER slow]
set session ${mode}_$corner
set failures 0

proc fail {message} {
  puts "WORST PATHS FAIL $::session: $message"
  exit 1
}

# sign-off's layout, parasitics and constraints
# the layout is read from the DEF beside sign-off's database, because that
# database has an older schema than the router's executable reads
set database $signoff_dir/layout/final.def
set spef $signoff_dir/parasitics/[dict get $view_conditions $corner stdcell].spef
set sdc constraints/$mode.sdc
foreach file [list $database $spef $sdc] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}
file mkdir $out_dir
set summary_file $out_dir/$session.summary
file delete $summary_file

if {[catch {
  foreach library [view_libraries $corner] {
    read_liberty $library
  }
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir [env_or PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master [list $sram_bank_master $sram_list_master] {
    read_lef $sram_dir/lef/$master.lef
  }
  read_def $database
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
} message]} {
  fail $message
}

# analysis settings as at sign-off
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# functional data pins whose names start with a prefix
proc endpoints {args} {
  set found {}
  foreach pin $::capture_pins {
    set name [get_full_name $pin]
    foreach prefix $args {
      if {[string match $prefix* $name]} {
        lappend found $pin
        break
      }
    }
  }
  if {[llength $found] == 0} {
    fail "no endpoint starts with [join $args {, }]"
  }
  return $found
}

proc port_list {direction patterns} {
  set found [get_ports -quiet -filter "direction == $direction" $patterns]
  if {[llength $found] == 0} {
    fail "no $direction port matches $patterns"
  }
  return $found
}

proc pin_list {patterns} {
  set found [get_pins -quiet $patterns]
  if {[llength $found] == 0} {
    fail "no pin matches $patterns"
  }
  return $found
}

set sram_cells [get_cells -quiet -filter "ref_name == $sram_bank_master || ref_name == $sram_list_master" *]
if {[llength $sram_cells] == 0} {
  fail "no SRAM instance found"
}
set sram_inputs {}
set sram_outputs {}
foreach pin [get_pins -of_objects $sram_cells] {
  if {[sta::is_clock $pin]} {
    continue
  }
  switch [get_property $pin direction] {
    input {lappend sram_inputs $pin}
    output {lappend sram_outputs $pin}
  }
}

# functional data pins: register D inputs and SRAM inputs, without the
# scan data and enable pins and the lockup latch
set capture_pins $sram_inputs
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[string match */D $name] && ![string match scan_lockup_* $name]} {
    lappend capture_pins $pin
  }
}

# groups of each session: name, check, selection
set groups {}
switch $session {
  func_slow {
    lappend groups \
      sram_read setup [list -from $sram_outputs] \
      lanes setup [list -to [endpoints g_lane]] \
      output_sequencer setup [list -to [endpoints u_out_seq.]] \
      walk setup [list -to [endpoints u_scheduler.]] \
      control_port setup [list -to [concat [endpoints u_axil. u_cfg_reset.] [port_list output cfg_*]]] \
      hub_inputs setup [list -from [port_list input {raw_* cor_ready}]] \
      hub_outputs setup [list -to [port_list output {raw_ready cor_*}]]
  }
  func_fast {
    lappend groups all hold {}
  }
  shift_slow {
    lappend groups \
      all setup {} \
      scan_en setup [list -from [get_ports scan_en]] \
      capture setup [list -to $capture_pins] \
      lockup_in setup [list -to [pin_list scan_lockup_*/D]] \
      lockup_out setup [list -through [pin_list scan_lockup_*/Q]]
  }
  shift_fast {
    lappend groups \
      all hold {} \
      scan_en hold [list -from [get_ports scan_en]] \
      capture hold [list -to $capture_pins] \
      lockup_in hold [list -to [pin_list scan_lockup_*/D]] \
      lockup_out hold [list -through [pin_list scan_lockup_*/Q]]
  }
  default {
    fail "no groups for mode $mode at corner $corner"
  }
}

# the paths of the release 1.6 change, from the flops and pins of its plan
set eco_plan [env_or XTC_WORST_ECO_PLAN ""]
if {$eco_plan ne "" && $mode eq "func"} {
  if {![file exists $eco_plan]} {
    fail "$eco_plan not found"
  }
  set flags {}
  set clear ""
  set file [open $eco_plan]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] function kind spare
    if {$kind ne "flop"} {
      continue
    }
    if {$function eq "saturated_clear"} {
      set clear $spare
    } else {
      lappend flags $spare
    }
  }
  close $file
  if {$clear eq "" || [llength $flags] == 0} {
    fail "$eco_plan names no flag or clear flop"
  }
  set flag_cells [get_cells $flags]
  set flag_data [get_pins -of_objects $flag_cells -filter "lib_pin_name == D"]
  set read_data [pin_list u_regs.ack_error*/D]
  for {set bit 0} {$bit < [llength $flags]} {incr bit} {
    lappend read_data {*}[pin_list "u_regs.ack_rdata\\\[$bit\\\]*/D"]
  }
  set resets [get_pins -of_objects [get_cells [concat $flags $clear]] -filter "lib_pin_name == RESET_B"]
  set check [dict get {slow setup fast hold} $corner]
  lappend groups \
    eco_select $check [list -to $flag_data] \
    eco_clear $check [list -from [get_cells $clear] -to $flag_data] \
    eco_flag_read $check [list -from $flag_cells -to $read_data] \
    eco_read $check [list -to $read_data] \
    eco_write_clear $check [list -to [get_pins -of_objects [get_cells $clear] -filter "lib_pin_name == D"]] \
    eco_reset $check [list -to $resets]
}

# one report and one summary row a group
set summary [open $summary_file w]
foreach {group check selection} $groups {
  set delay [dict get {setup max hold min} $check]
  set ends [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "WORST PATHS FAIL $session: group $group selects no path"
    incr failures
    continue
  }
  set end [lindex $ends 0]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set slack [expr {[$end slack] * 1e9}]
  puts $summary [format "%-16s %-5s %-4s %-5s %+8.3f  %s  %s" $group $mode $corner $check $slack $start $finish]

  set report $out_dir/${session}_$group.rpt
  report_checks -path_delay $delay {*}$selection -group_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
  if {![file exists $report] || [file size $report] == 0} {
    puts "WORST PATHS FAIL $session: $report not written"
    incr failures
  }
}
close $summary

if {[file size $summary_file] == 0} {
  incr failures
}
if {$failures} {
  puts "WORST PATHS FAIL $session: $failures groups"
  exit 1
}
puts "WORST PATHS DONE $session"
