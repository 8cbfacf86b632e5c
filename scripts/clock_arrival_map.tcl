source flow/settings.tcl
source flow/platform.tcl
source flow/clock_arrival.tcl
source flow/clock_structure.tcl

proc fail {message} {
  puts stderr "clock arrival map: $message"
  exit 1
}

foreach name {XTC_ARRIVAL_DB XTC_ARRIVAL_OUT} {
  if {[env_or $name ""] eq ""} {
    fail "$name is not set"
  }
}
set database $::env(XTC_ARRIVAL_DB)
set spef [env_or XTC_ARRIVAL_SPEF ""]
set output $::env(XTC_ARRIVAL_OUT)

if {[catch {read_db $database} message]} {
  fail "$database not read: $message"
}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# parasitics before constraints, as in sign-off
if {$spef ne "" && [catch {read_spef -corner slow $spef} message]} {
  fail "$spef not read: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} {
  fail "constraints/func.sdc not read: $message"
}
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  # clock wires on the trunk layers, as the tree was built
  foreach name $clock_trunk_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    dict set trunk_layers [$layer getDirection] $name
  }
  foreach corner [dict keys $corner_capacitance_scale] {
    set_wire_rc -corner $corner -clock -layers [list [dict get $trunk_layers HORIZONTAL] [dict get $trunk_layers VERTICAL]]
  }
  estimate_parasitics -placement
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::unit}]]
}

# slow-corner arrival, each pin timed once
set arrivals [dict create]
proc arrival {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::arrivals $name]} {
    set time [clock_pin_arrival $pin slow]
    if {$time eq ""} {
      fail "$name has no rising clock arrival at the slow corner"
    }
    dict set ::arrivals $name [format %.4f $time]
  }
  return [dict get $::arrivals $name]
}

set core [$block getCoreArea]
set lines [list "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"]

# registers
set registers {}
foreach pin [register_clock_pins clk_core] {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  lappend registers "reg [microns [$box xCenter]] [microns [$box yCenter]] [arrival $pin]"
}
if {[llength $registers] == 0} {
  fail "clk_core reaches no register"
}

# SRAMs
set macro_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_pins [$inst getName] [get_full_name $pin]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $macro_pins $name]} {
    fail "SRAM $name has no clock pin"
  }
  # the two-port SRAM has A_CLK and B_CLK, and A_CLK is drawn
  set pins [lsort [dict get $macro_pins $name]]
  set times [lmap pin $pins {arrival [get_pins $pin]}]
  puts "$name: [join [lmap pin $pins time $times {list [file tail $pin] $time}] {, }]"
  set time [lindex $times 0]
  set reads [sram_read_clock_pins $inst]
  if {[llength $reads] == 0} {
    fail "SRAM $name has no read registers"
  }
  set earliest [tcl::mathfunc::min {*}[lmap iterm $reads {arrival [sta_pin $iterm]}]]
  set box [$inst getBBox]
  lappend lines [format "sram %s %s %s %s %s %s %.4f" $name [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]] $time [expr {$earliest - $time}]]
}

set file [open $output w]
puts $file [join [concat $lines $registers] \n]
close $file
puts "clock arrival map: [llength $registers] registers, [expr {[llength $lines] - 1}] SRAMs, written to $output"
