source flow/settings.tcl
source flow/rules.tcl
read_db $::env(MUTATE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

switch $::env(MUTATE_KIND) {
  padding {
    # the first listed cell with a plain cell to its right in the same row
    # slides over the fill until it abuts that cell
    set rows [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE_SPACER" && ![$master isBlock]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
      }
    }
    set listed [dict create]
    foreach inst [listed_cells] {
      dict set listed [$inst getName] 1
    }
    set moved 0
    dict for {y cells} $rows {
      set cells [lsort -integer -index 0 $cells]
      foreach this [lrange $cells 0 end-1] next [lrange $cells 1 end] {
        set inst [lindex $this 2]
        # a listed neighbour would count as a second unpadded cell
        if {![dict exists $listed [$inst getName]] || [dict exists $listed [[lindex $next 2] getName]]} {
          continue
        }
        set x [expr {[lindex $next 0] - [[$inst getMaster] getWidth]}]
        $inst setLocation $x $y
        puts "mutate: [$inst getName] abuts [[lindex $next 2] getName]"
        set moved 1
        break
      }
      if {$moved} {
        break
      }
    }
  }
  reserved {
    # a signal wire along the fourth reserved Metal5 track, 20 um long
    set layer [$tech findLayer Metal5]
    set y [lindex [reserved_track_grid Metal5] 3]
    set x [expr {[$die xMin] + ([$die xMax] - [$die xMin]) / 2}]
    set net [odb::dbNet_create $block rule_probe]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
    $encoder end
    puts "mutate: Metal5 wire at y [expr {double($y) / [$block getDbUnitsPerMicron]}] um"
  }
  trunk {
    # die-wide Metal3 runs on the clk_core port net, a tenth of all clock wire
    set clock_wire 0
    set queue {}
    foreach port {clk_core clk_cfg} {
      lappend queue [[$block findBTerm $port] getNet]
    }
    set seen [dict create]
    for {set index 0} {$index < [llength $queue]} {incr index} {
      set net [lindex $queue $index]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      if {[$net getWire] ne "NULL"} {
        incr clock_wire [[$net getWire] getLength]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
        set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        set gate [$inst findITerm GCLK]
        if {$gate ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
          set next [$gate getNet]
        } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
          set next [[lindex $outputs 0] getNet]
        } else {
          continue
        }
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
    set width [expr {[$die xMax] - [$die xMin]}]
    set height [expr {[$die yMax] - [$die yMin]}]
    set runs [expr {int(ceil(0.1 * $clock_wire / $width))}]
    set layer [$tech findLayer Metal3]
    set net [[$block findBTerm clk_core] getNet]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    for {set run 1} {$run <= $runs} {incr run} {
      set y [expr {[$die yMin] + round(double($run) / ($runs + 1) * $height / 420) * 420}]
      $encoder newPath $layer ROUTED
      $encoder addPoint [$die xMin] $y
      $encoder addPoint [$die xMax] $y
    }
    $encoder end
    puts "mutate: $runs Metal3 runs added to [$net getName]"
  }
}
write_db $::env(MUTATE_OUT)
