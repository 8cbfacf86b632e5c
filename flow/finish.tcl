source flow/settings.tcl
source flow/platform.tcl
set_thread_count $thread_count

read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set reports $build_dir/reports

# spare flops held now that the tree and its routed balance are done
source flow/spares.tcl
hold_spares flops

# sign-off database, netlist and constraints

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_masters $build_dir/final.v
write_sdc $build_dir/final.sdc

# block abstract
# every layer is blocked whole except for a channel of one minimum wire and
# its spacing along each reserved track, closed only where an SRAM stops it

source flow/rules.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set abstract_full $reports/final_abstract_full.lef
write_abstract_lef -bloat_occupied_layers $abstract_full

proc channel_obstructions {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  set clearance [expr {$half_width + [$layer getSpacing]}]
  set die $::die
  if {[$layer getDirection] eq "VERTICAL"} {
    set vertical 1
    lassign [list [$die xMin] [$die xMax] [$die yMin] [$die yMax]] low high start end
  } else {
    set vertical 0
    lassign [list [$die yMin] [$die yMax] [$die xMin] [$die xMax]] low high start end
  }
  set macros [macros_blocking $layer_name]
  set boxes {}
  set edge $low
  foreach position [reserved_track_grid $layer_name] {
    set left [expr {$position - $clearance}]
    set right [expr {$position + $clearance}]
    if {$left > $edge} {
      lappend boxes [list $edge $start $left $end]
    }
    set edge $right
    set closed_from $start
    foreach span [open_spans $position $half_width $start $end $macros $vertical] {
      lassign $span open_start open_end
      if {$open_start > $closed_from} {
        lappend boxes [list $left $closed_from $right $open_start]
      }
      set closed_from $open_end
    }
    if {$closed_from < $end} {
      lappend boxes [list $left $closed_from $right $end]
    }
  }
  if {$edge < $high} {
    lappend boxes [list $edge $start $high $end]
  }
  set text "    LAYER $layer_name ;\n"
  foreach box $boxes {
    lassign $box across_low along_low across_high along_high
    if {$vertical} {
      set rect [list $across_low $along_low $across_high $along_high]
    } else {
      set rect [list $along_low $across_low $along_high $across_high]
    }
    append text "      RECT [join [lmap value $rect {format %.3f [expr {double($value) / $::dbu}]}]] ;\n"
  }
  return $text
}

# only the obstruction section is edited, since the pins name the same layers
set file [open $abstract_full]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
  error "finish: the abstract has no obstructions"
}
set pins [string range $text 0 [expr {$start + 6}]]
set obstructions [string range $text [expr {$start + 7}] end]
set channels ""
foreach layer_name $reserved_layers {
  set pattern "(^|\n)\\s*LAYER $layer_name ;\n(\\s*RECT\[^\n\]*\n)+"
  if {![regsub $pattern $obstructions "\\1" obstructions]} {
    error "finish: the abstract does not block $layer_name"
  }
  append channels [channel_obstructions $layer_name]
}
set text "$pins$channels$obstructions"
set file [open $build_dir/$design_top.lef w]
puts -nonewline $file $text
close $file

# parasitics

extract_corner_parasitics $build_dir/final

# timing views
# each corner gets a session of its own, since with several corners loaded a
# view takes the slow clock-to-output. set_driving_cell is left out, or its
# delay would be counted into every arc

set file [open $build_dir/final.sdc]
set lines [split [read $file] \n]
close $file
set view_sdc $reports/final_view.sdc
set file [open $view_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $file $line
  }
}
close $file

foreach corner $view_corners {
  set script $reports/final_view_$corner.tcl
  set file [open $script w]
  foreach library [get_libs *] {
    if {[string match "*_${corner}_*" [file tail [$library filename]]]} {
      puts $file [list read_liberty [$library filename]]
    }
  }
  puts $file [list read_db $build_dir/final.odb]
  puts $file [list read_sdc $view_sdc]
  puts $file {set_propagated_clock [all_clocks]}
  puts $file [list read_spef $build_dir/final_$corner.spef]
  puts $file [list write_timing_model -library_name ${design_top}_$corner $build_dir/${design_top}_$corner.lib]
  close $file
  exec [info nameofexecutable] -exit $script >& $reports/final_view_$corner.log
}

# GDS

set python [env_or PYTHON_EXE python3]
set arguments [list --def $build_dir/final.def --tech $platform_dir/sg13g2.lyt --out $build_dir/final.gds \
  --lef $platform_dir/lef/sg13g2_tech.lef --lef $platform_dir/lef/sg13g2_stdcell.lef \
  --gds $pdk_dir/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master [list $sram_bank_master $sram_list_master] {
  lappend arguments --lef $sram_dir/lef/$master.lef --gds $sram_dir/gds/$master.gds
}
exec $python scripts/merge_gds.py {*}$arguments >& $reports/final_gds.log
puts [exec tail -1 $reports/final_gds.log]

# layout picture
# the router draws no pictures, so OpenROAD renders the DEF. Fill, supplies,
# Metal4 and Metal5 would hide the SRAM columns at this width

set script $reports/final_picture.tcl
set file [open $script w]
puts $file [list read_lef $platform_dir/lef/sg13g2_tech.lef]
puts $file [list read_lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach master [list $sram_bank_master $sram_list_master] {
  puts $file [list read_lef $sram_dir/lef/$master.lef]
}
puts $file [list read_def $build_dir/final.def]
set hidden {Instances/Physical/Fill\ cell Nets/Power Nets/Ground Layers/Metal4 Layers/Metal5}
puts $file "save_image -width $layout_picture_width [join [lmap item $hidden {list -display_option [list $item false]}]] $build_dir/final.png"
close $file
exec env QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit $script >& $reports/final_picture.log
