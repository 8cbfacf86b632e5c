# clock tree and repair cell counts of a layout, for the run records:
# tree buffers by kind, gate instances, the ungated tree's size, hold and
# delay cells, and the routed wire of the ungated tree
source flow/settings.tcl
source flow/platform.tcl
source flow/clock_arrival.tcl
source flow/clock_structure.tcl

proc fail {message} {
  puts stderr "clock figures: $message"
  puts "CLOCK FIGURES FAIL"
  exit 1
}

set database [env_or XTC_FIGURES_DB ""]
if {$database eq ""} {
  fail "XTC_FIGURES_DB is not set"
}
if {[catch {read_db $database} message]} {
  fail "$database not read: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "$sdc_file not read: $message"
}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# cells named by the flow's clock edits, and the tree builder's buffers
set kinds {
  clkbuf_ "tree builder buffers"
  clock_balance_pad "subtree balance delay buffers"
  sram_clock_buffer_ "SRAM branch buffers"
  sram_clock_pad "SRAM delay buffers"
  read_clock_pad "read register delay buffers"
  clock_lift_pad "early register delay buffers"
  capture_clock_pad "failing capture delay buffers"
  clock_match "clk_cfg match buffers"
}
set counts [dict create]
foreach {prefix label} $kinds {
  dict set counts $prefix 0
}
set hold 0
set delay_cells 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set name [$inst getName]
  foreach {prefix label} $kinds {
    if {[string match ${prefix}* $name]} {
      dict incr counts $prefix
      break
    }
  }
  if {[string match hold* $name]} {
    incr hold
  }
  if {[string match *dlygate* [$master getName]]} {
    incr delay_cells
  }
}
if {$cells == 0} {
  fail "$database holds no standard cells"
}

lassign [ungated_tree_size $cts_sram_clock] tree_buffers tree_box gate_instances
set routed 0.0
foreach inst [$block getInsts] {
  if {![is_tree_buffer $inst] || [ungated_source $inst] ne $cts_sram_clock} {
    continue
  }
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL" || ![sta::is_clock [sta_pin [output_iterm $inst]]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set routed [expr {$routed + double([$wire getLength]) / $unit}]
  }
}

# hold buffers by the pin that their chain ends on: a chain neighbour's scan
# input, a data input, an SRAM input or another cell
proc hold_sink_kind {inst} {
  set frontier [list $inst]
  for {set depth 0} {$depth < 50 && [llength $frontier]} {incr depth} {
    set next {}
    foreach buffer $frontier {
      foreach iterm [$buffer getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          if {[string match hold* [$load_inst getName]]} {
            lappend next $load_inst
            continue
          }
          set pin [[$load getMTerm] getName]
          if {[[$load_inst getMaster] isBlock]} {
            return "SRAM inputs"
          } elseif {$pin eq "SCD"} {
            return "scan inputs"
          } elseif {$pin eq "D"} {
            return "data inputs"
          }
          return "other cells"
        }
      }
    }
    set frontier $next
  }
  return "other cells"
}
set hold_kinds [dict create "scan inputs" 0 "data inputs" 0 "SRAM inputs" 0 "other cells" 0]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr hold_kinds [hold_sink_kind $inst]
  }
}

# placed standard cells by class, fill and taps left out
set classes [dict create "spare cells" 0 "tie cells" 0 "scan_en tree buffers" 0 "clock gates" 0 \
  "clock tree buffers" 0 "hold buffers" 0 "antenna diodes" 0 "repair buffers on logic nets" 0 "logic and registers" 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set cell [$master getName]
  if {[regexp {^spare_\d+_} $name] && ![string match *_tie_* $name]} {
    set class "spare cells"
  } elseif {[string match sg13g2_tie* $cell]} {
    set class "tie cells"
  } elseif {[string match scan_enable_* $name] || [string match scan_gate_enable_* $name]} {
    set class "scan_en tree buffers"
  } elseif {[$master findMTerm GCLK] ne "NULL"} {
    set class "clock gates"
  } elseif {[string match hold* $name]} {
    set class "hold buffers"
  } elseif {[string match *antenna* $cell]} {
    set class "antenna diodes"
  } elseif {[is_tree_buffer $inst] && [output_iterm $inst] ne "NULL" && [sta::is_clock [sta_pin [output_iterm $inst]]]} {
    set class "clock tree buffers"
  } elseif {[regexp {^(rebuffer|fanout|load_slew|split|wire|max_length)} $name]} {
    # named by the repairs
    set class "repair buffers on logic nets"
  } else {
    set class "logic and registers"
  }
  dict incr classes $class
}

puts "clock figures: $database"
foreach {prefix label} $kinds {
  puts [format "%-36s %8d" $label [dict get $counts $prefix]]
}
puts [format "%-36s %8d" "clock gate instances" $gate_instances]
puts [format "%-36s %8d" "ungated tree buffers" $tree_buffers]
puts [format "%-36s %8.0f" "ungated tree net bounding box (um)" $tree_box]
puts [format "%-36s %8.0f" "ungated tree routed wire (um)" $routed]
puts [format "%-36s %8d" "hold buffers (hold*)" $hold]
dict for {kind count} $hold_kinds {
  puts [format "%-36s %8d" "  hold buffers ending on $kind" $count]
}
puts [format "%-36s %8d" "delay cells (dlygate)" $delay_cells]
puts [format "%-36s %8d" "standard cells" $cells]
dict for {class count} $classes {
  puts [format "%-36s %8d" "  $class" $count]
}
puts "CLOCK FIGURES DONE"
