read_db $::env(MUTATE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [ord::get_db_tech]

switch $::env(MUTATE_KIND) {
  pin {
    # raw_data[0] leaves the west end for a free track near the east corner
    set x [expr {(round(([$die xMax] - 20 * $dbu) / 480.0 / 5) * 5 + 2) * 0.48}]
    place_pin -pin_name {raw_data[0]} -layer Metal4 -location [list $x 0.5] -pin_size {0.2 1.0}
  }
  macro {
    # the first low word SRAM turns pins down
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        puts "mutate: [$inst getName] now R0"
        break
      }
    }
  }
  strap {
    # a supply strap on the reserved Metal5 track at y = 210 um
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer Metal5] [$die xMin] 209300 [$die xMax] 210700 STRIPE
  }
  metal4_strap {
    # a VDD strap on Metal4 over the core's height, through the pads of one
    # column of rail feeds
    set net [$block findNet VDD]
    set core [$block getCoreArea]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal4"} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          break
        }
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire [$tech findLayer Metal4] [expr {$x - 600}] [$core yMin] [expr {$x + 600}] [$core yMax] STRIPE
  }
  metal2_strap {
    # a VSS strap on Metal2, 20 um long, beside the core's south-west corner
    set core [$block getCoreArea]
    set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    set x [expr {[$core xMin] + 60000}]
    odb::dbSBox_create $swire [$tech findLayer Metal2] $x [expr {[$core yMin] + 20000}] [expr {$x + 400}] \
      [expr {[$core yMin] + 40000}] STRIPE
  }
  padding {
    # two padded cells abut in the first row of the core
    source flow/settings.tcl
    source flow/rules.tcl
    set core [$block getCoreArea]
    set x [expr {[$core xMin] + 96000}]
    foreach inst [lrange [listed_cells] 0 1] {
      $inst setLocation $x [$core yMin]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }
  spare {
    # the spare groups of the western third go
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] && [[$inst getBBox] xMax] < 1000 * $dbu} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
          }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "mutate: $removed spare cells removed"
  }
  chain {
    # the first scan flop of chain 0 loses its scan input, behind the port,
    # repair and hold buffers and inverters if any
    set net [[$block findBTerm {scan_in[0]}] getNet]
    set cut 0
    for {set step 0} {$step < 16 && !$cut} {incr step} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          $iterm disconnect
          set cut 1
          break
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set next [$output getNet]
          }
        }
      }
      if {$next eq ""} {
        break
      }
      set net $next
    }
    if {!$cut} {
      puts "mutate: no scan input found behind scan_in\[0\]"
      exit 1
    }
    puts "mutate: scan input of chain 0's first flop disconnected after $step steps"
  }
}
write_db $::env(MUTATE_OUT)
