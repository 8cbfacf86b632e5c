source flow/settings.tcl
source flow/platform.tcl

set database [env_or XTC_PATH_DB $build_dir/final.odb]
read_db $database
set ::clock_tree_built 1
# parasitics before constraints, as in sign-off, because the port budgets
# pick their register on the extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final_$corner.spef
}
read_sdc [env_or XTC_PATH_SDC constraints/func.sdc]
set_propagated_clock [all_clocks]

set macros [get_cells -filter "is_macro == 1" *]
if {[llength $macros] == 0} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [get_cells [$inst getName]]
    }
  }
}
set macro_inputs {}
set macro_outputs {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro] {
    if {[sta::is_clock $pin]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend macro_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend macro_outputs $pin
    }
  }
}

set groups [list \
  "cor_ready to the output register" [list -from [get_ports cor_ready]] \
  "SRAM inputs" [list -to $macro_inputs] \
  "SRAM read stage" [list -from $macro_outputs] \
  "gather stage, to the lane operands" [list -to [get_pins {u_gather.lane_operand*/D}]] \
  "list entries to gather S3" [list -to [get_pins {u_gather.s3_*/D}]] \
  "raw stream inputs" [list -from [get_ports {raw_valid raw_last raw_data[*] raw_tag[*]}]] \
  "corrected stream outputs" [list -to [get_ports {raw_ready cor_valid cor_last cor_data[*] cor_tag[*]}]] \
  "control port" [list -from [get_ports {cfg_aw* cfg_w* cfg_b* cfg_ar* cfg_r*}]] \
]

set failures 0
puts [format "%-34s %-6s %-5s %10s  %s" group corner check "slack ns" endpoint]
foreach {label selection} $groups {
  foreach {corner delay check} {slow max setup fast min hold} {
    set ends [find_timing_paths -path_delay $delay -scene $corner {*}$selection -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts [format "%-34s %-6s %-5s %10s  %s" $label $corner $check "none" "no path found"]
      incr failures
      continue
    }
    set end [lindex $ends 0]
    puts [format "%-34s %-6s %-5s %+10.3f  %s" $label $corner $check \
      [expr {[$end slack] * 1e9}] [get_full_name [[$end path] pin]]]
  }
}
if {$failures} {
  puts "PATH REPORT FAIL: $failures groups without a path"
  exit 1
}
puts "PATH REPORT DONE"
