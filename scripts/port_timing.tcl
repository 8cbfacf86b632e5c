source flow/settings.tcl
source scripts/views.tcl
set_thread_count $thread_count

set corner $::env(XTC_VIEW_CORNER)

foreach library [view_libraries $corner] {
  read_liberty $library
}
read_db $::env(XTC_VIEW_DB)
read_sdc $::env(XTC_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(XTC_VIEW_SPEF)

# the chip adds its own uncertainty, and the views time every input as an
# ordinary path despite the resets' max delay
set_clock_uncertainty 0 [all_clocks]
unset_path_exceptions -from [all_inputs]

# queries: kind port clock transition clock_slew data_slew_or_load
set file [open $::env(XTC_VIEW_QUERIES)]
set queries {}
set port_clocks [dict create]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6 || [lindex $line 0] ni {setup hold late early latest earliest}} {
    error "port_timing: unparsed query: $line"
  }
  lappend queries $line
  dict set port_clocks [lindex $line 1] [lindex $line 2] 1
}
close $file

# a clock filter makes the search walk every register of the clock, so it is
# only given for a port with arcs to both clocks
proc clock_filter {option port clock} {
  if {[dict size [dict get $::port_clocks $port]] > 1} {
    return [list $option [get_clocks $clock]]
  }
  return {}
}

proc worst_path {delay arguments} {
  set paths [find_timing_paths -path_delay $delay {*}$arguments]
  if {[llength $paths] == 0} {
    return ""
  }
  return [lindex $paths 0]
}

proc clock_latency {clock transition kind} {
  with_output_to_variable text {report_clock_latency -clock [get_clocks $clock] -digits 6}
  set section [string range $text [string first "$transition -> $transition" $text] end]
  if {![string match "$transition -> *" $section]
      || ![regexp -line {^\s*(\S+)\s+(\S+)\s+latency$} $section -> earliest latest]} {
    return none
  }
  return [set $kind]
}

# check arcs keep the derates, since the chip cannot derate a check inside a
# view. Delay arcs are nominal because the chip derates them as cell delays
set results {}
foreach phase {checks delays} {
  if {$phase eq "delays"} {
    unset_timing_derate
  }
  set clock_slews [dict create]
  set delay_clock ""
  foreach query [lsort -index 4 -real [lsort -index 2 $queries]] {
    lassign $query kind port clock transition clock_slew value
    if {($phase eq "checks") != ($kind in {setup hold})} {
      continue
    }
    if {![dict exists $clock_slews $clock] || [dict get $clock_slews $clock] != $clock_slew} {
      set_input_transition $clock_slew [get_ports [get_property [get_clocks $clock] sources]]
      dict set clock_slews $clock $clock_slew
    }

    if {$kind in {setup hold}} {
      # every input of the clock gets its delay at once, since each change
      # of an input delay times the design again
      if {$clock ne $delay_clock} {
        set inputs {}
        foreach other $queries {
          if {[lindex $other 0] in {setup hold} && [lindex $other 2] eq $clock} {
            lappend inputs [lindex $other 1]
          }
        }
        set_input_delay 0 -clock $clock [get_ports [lsort -unique $inputs]]
        set delay_clock $clock
      }
      set_input_transition $value [get_ports $port]
      set delay [expr {$kind eq "setup" ? "max" : "min"}]
      set path [worst_path $delay [concat -${transition}_from [get_ports $port] [clock_filter -to $port $clock]]]
      if {$path eq ""} {
        set result none
      } elseif {$kind eq "setup"} {
        set result [expr {[get_property [get_clocks $clock] period] - [get_property $path slack]}]
      } else {
        set result [expr {-[get_property $path slack]}]
      }
    } elseif {$kind in {latest earliest}} {
      set result [clock_latency $clock $transition $kind]
    } else {
      set_load $value [get_ports $port]
      set delay [expr {$kind eq "late" ? "max" : "min"}]
      set path [worst_path $delay [concat [clock_filter -from $port $clock] -${transition}_to [get_ports $port]]]
      if {$path eq ""} {
        set result none
      } else {
        set result [get_property [lindex [get_property $path points] end] arrival]
      }
    }
    lappend results [join [list $kind $port $clock $transition $result]]
  }
}

set file [open $::env(XTC_VIEW_RESULTS) w]
puts $file [join $results \n]
close $file
puts "port timing: [llength $results] arcs timed at the $corner corner"
