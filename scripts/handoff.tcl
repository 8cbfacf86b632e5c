source flow/settings.tcl
source scripts/views.tcl
set_thread_count $thread_count

set handoff [env_or XTC_HANDOFF build/handoff]
set reports $handoff/reports
file mkdir $handoff $reports

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_file {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc flow_file {name} {
  set path $::build_dir/$name
  if {![file exists $path]} {
    error "handoff: $path not found; run the finishing stage first"
  }
  return $path
}

# views that the finishing stage wrote
foreach {name target} {
  final.odb xtc.odb
  final.def xtc.def
  final.gds xtc.gds
  final.v xtc.v
  xtc_slow.lib xtc_slow.lib
  xtc_fast.lib xtc_fast.lib
  final_slow.spef xtc_slow.spef
  final_typ.spef xtc_typ.spef
  final_fast.spef xtc_fast.spef
} {
  file copy -force [flow_file $name] $handoff/$target
  puts "handoff: $target from $build_dir/$name"
}

# LEF abstract
# The finishing stage drops the first rectangle block of each reserved layer
# from the full abstract, which it means to be the layer's blockage. On Metal4
# that block is the port of the first pin, so the pin loses its shape and the
# whole-layer blockage closes the feedthrough channels. The hand-off takes the
# pins and the other layers' blockages from the full abstract and only the
# channel blockages from the finishing stage's LEF.

proc split_abstract {text path} {
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "handoff: $path has no obstruction section"
  }
  set head [string range $text 0 $start]
  set obstructions [string range $text [expr {$start + 7}] $end]
  set tail [string range $text [expr {$end + 7}] end]
  set blocks {}
  foreach line [split [string trimright $obstructions \n] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend blocks [list $layer "$line\n"]
    } elseif {[regexp {^\s*RECT\s} $line] && [llength $blocks] > 0} {
      lset blocks end 1 "[lindex $blocks end 1]$line\n"
    } else {
      error "handoff: unexpected obstruction line in $path: $line"
    }
  }
  return [list $head $blocks $tail]
}

set full_path [flow_file reports/final_abstract_full.lef]
set cut_path [flow_file $design_top.lef]
lassign [split_abstract [read_file $full_path] $full_path] head full_blocks tail
lassign [split_abstract [read_file $cut_path] $cut_path] - cut_blocks -

set blocks {}
foreach block $cut_blocks {
  if {[lindex $block 0] in $reserved_layers && $block ni $full_blocks} {
    lappend blocks $block
  }
}
foreach layer $reserved_layers {
  if {[llength [lsearch -all -index 0 $blocks $layer]] != 1} {
    error "handoff: $cut_path holds no single channel blockage on $layer"
  }
}
foreach block $full_blocks {
  if {[lindex $block 0] ni $reserved_layers} {
    lappend blocks $block
  }
}
set obstructions [join [lmap block $blocks {lindex $block 1}] ""]
write_file $handoff/$design_top.lef "$head  OBS\n$obstructions  END\n$tail"
puts "handoff: $design_top.lef with the pins of the full abstract and the channels on [join $reserved_layers { and }]"

# typical timing view
# Written as the finishing stage writes the slow and fast ones, in a session
# of its own and from the SDC without set_driving_cell.

set view_sdc [flow_file reports/final_view.sdc]
set script $reports/view_typ.tcl
set file [open $script w]
foreach library [view_libraries typ] {
  puts $file [list read_liberty $library]
}
puts $file [list read_db [flow_file final.odb]]
puts $file [list read_sdc $view_sdc]
puts $file {set_propagated_clock [all_clocks]}
puts $file [list read_spef [flow_file final_typ.spef]]
puts $file [list write_timing_model -library_name ${design_top}_typ $handoff/${design_top}_typ.lib]
close $file
set tool [info nameofexecutable]
exec $tool -no_splash -threads $thread_count -exit $script >& $reports/view_typ.log
puts "handoff: ${design_top}_typ.lib"

# constraints of each mode
# Each mode is read on the final database with the corner parasitics, as
# sign-off reads it, and written out whole, so that the port budgets name the
# register that the mean clock arrival picks and the files stand alone.

foreach mode {func shift} {
  set script $reports/sdc_$mode.tcl
  set file [open $script w]
  puts $file "source flow/settings.tcl"
  puts $file "source flow/platform.tcl"
  puts $file [list read_db [flow_file final.odb]]
  puts $file "set ::clock_tree_built 1"
  foreach corner {slow fast} {
    puts $file [list read_spef -corner $corner [flow_file final_$corner.spef]]
  }
  puts $file [list read_sdc constraints/$mode.sdc]
  puts $file {set_propagated_clock [all_clocks]}
  puts $file [list write_sdc $handoff/${design_top}_$mode.sdc]
  close $file
  exec $tool -no_splash -threads $thread_count -exit $script >& $reports/sdc_$mode.log
  puts "handoff: ${design_top}_$mode.sdc"
}

read_db [flow_file final.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist for LVS
# Fill cells hold no devices, so they are left out as in the timing netlist.
# Antenna diodes stay.

write_verilog -include_pwr_gnd -remove_cells $filler_masters $handoff/${design_top}_lvs.v
puts "handoff: ${design_top}_lvs.v"

# pin order

set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  if {[llength $shapes] != 1} {
    error "handoff: $name has [llength $shapes] pin shapes, the pin order takes one"
  }
  set box [lindex $shapes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set across_x [expr {double([$box xMax] - [$box xMin]) / $dbu}]
  set across_y [expr {double([$box yMax] - [$box yMin]) / $dbu}]
  if {[$box yMin] == [$die yMin]} {
    lassign [list south 0 $x $x $across_x] edge side position key width
  } elseif {[$box xMax] == [$die xMax]} {
    lassign [list east 1 $y $y $across_y] edge side position key width
  } elseif {[$box yMax] == [$die yMax]} {
    lassign [list north 2 $x [expr {-$x}] $across_x] edge side position key width
  } elseif {[$box xMin] == [$die xMin]} {
    lassign [list west 3 $y [expr {-$y}] $across_y] edge side position key width
  } else {
    error "handoff: $name lies on no edge of the block"
  }
  set layer [[$box getTechLayer] getName]
  lappend rows [list $side $key $name [string tolower [$bterm getIoType]] $edge $layer $position $width]
}

set lines [list \
  "# pin order of $design_top, generated by scripts/handoff.tcl from [flow_file final.odb]" \
  "# edges in turn: south west to east, east south to north, north east to west, west north to south" \
  "# position is the pin centre along its edge from the block origin; width is the pin along the edge" \
  "# the supply pins VDD and VSS are TopMetal1 straps over the whole block, given in the LEF" \
  "order,pin,direction,edge,layer,position_um,width_um"]
set order 0
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row - - name direction edge layer position width
  lappend lines [format "%d,%s,%s,%s,%s,%.3f,%.3f" [incr order] $name $direction $edge $layer $position $width]
}
write_file $handoff/${design_top}_pins.csv "[join $lines \n]\n"
puts "handoff: ${design_top}_pins.csv with $order pins"
