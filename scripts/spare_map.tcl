source flow/settings.tcl
source flow/platform.tcl

proc fail {message} {
  puts stderr "spare map: $message"
  exit 1
}

foreach name {XTC_SPARE_DB XTC_SPARE_OUT} {
  if {[env_or $name ""] eq ""} {
    fail "$name is not set"
  }
}
if {[catch {read_db $::env(XTC_SPARE_DB)} message]} {
  fail "$::env(XTC_SPARE_DB) not read: $message"
}
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
proc microns {value} {
  return [format %.3f [expr {$value / $::unit}]]
}

set core [$block getCoreArea]
set lines [list "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"]
lappend lines "reach $spare_distance"
set spares 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend lines "sram [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  } elseif {[regexp {^spare_(\d+)_} [$inst getName] -> group] && ![string match *_tie_* [$inst getName]]} {
    set kind gate
    if {[$inst findITerm SCD] ne "NULL"} {
      set property [odb::dbProperty_find $inst scan_domain]
      set kind [expr {$property eq "NULL" ? "flop" : [$property getValue]}]
    }
    lappend lines "spare $group $kind [microns [$box xCenter]] [microns [$box yCenter]]"
    incr spares
  }
}
if {$spares == 0} {
  fail "no spare cells in $::env(XTC_SPARE_DB)"
}
set file [open $::env(XTC_SPARE_OUT) w]
puts $file [join $lines \n]
close $file
puts "spare map: $spares spare cells written to $::env(XTC_SPARE_OUT)"
