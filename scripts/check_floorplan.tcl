# Floorplan and scan check of a placed bank

# Usage: openroad -exit -no_init scripts/check_floorplan.tcl with
# CHECK_ODB, CHECK_REV (base or narrow), CHECK_TOP_LAYER (the limits' top layer)
# and CHECK_MAX_ROUTING_LAYER (the flow's setting) in the environment.

set failures 0

proc judge {ok what} {
  global failures
  if {$ok} {
    puts "check_floorplan: pass $what"
  } else {
    puts "check_floorplan: FAIL $what"
    incr failures
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set revision $::env(CHECK_REV)
puts "check_floorplan: $::env(CHECK_ODB), revision $revision"

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [um [$die yMax]]
set die_east [um [$die xMax]]
set die_west [um [$die xMin]]

# Measure utilization: cells, taps and macros over the core
source [file join [file dirname [info script]] utilization.tcl]
set area [partition_area $block]
set utilization [dict get $area percent]
puts [format "check_floorplan: utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization [dict get $area cells] [dict get $area macros] [dict get $area core]]

# Sort flops and macros
set flops {}
set plain_flops {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  } elseif {[string match DFF* [$master getName]]} {
    lappend plain_flops $inst
  }
}
if {$revision eq "base"} {
  judge [expr {$utilization >= 41.0 && $utilization <= 43.0}] "base utilization within 42 +- 1%"
} else {
  judge [expr {$utilization <= 48.0}] "narrow utilization at most 48%"
}

# Check the SRAMs: count, orientation, north edge, keep-out
set data_srams {}
set descriptor_srams {}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  if {$name eq "fakeram_256x128"} {
    lappend data_srams $inst
  } elseif {$name eq "fakeram7_256x32"} {
    lappend descriptor_srams $inst
  }
}
judge [expr {[llength $data_srams] == 2 && [llength $descriptor_srams] == 1}] "two data SRAMs and one descriptor SRAM"
set orients [lsort [lmap inst $data_srams {$inst getOrient}]]
judge [expr {$orients eq {MY R0}}] "data SRAMs placed MY and R0 ($orients)"
if {[llength $data_srams] == 2} {
  lassign $data_srams first second
  if {[[$first getBBox] xMin] > [[$second getBBox] xMin]} {
    lassign [list $second $first] first second
  }
  judge [expr {[$first getOrient] eq "MY" && [$second getOrient] eq "R0"}] "data SRAM pin edges face each other"
}
foreach inst [concat $data_srams $descriptor_srams] {
  set gap [expr {[um [$core yMax]] - [um [[$inst getBBox] yMax]]}]
  judge [expr {$gap >= 0.0 && $gap <= 2.2}] [format "%s hangs from the north edge (%.2f um below the core top)" [$inst getName] $gap]
}

# Check the macros lie in the core, on the grid, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
judge [expr {[llength $illegal] == 0}] "macros legal ([lrange $illegal 0 3])"

# Check every supply pin is on a supply net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        incr floating
      }
    }
  }
}
judge [expr {$floating == 0}] "every supply pin on a supply net ($floating floating)"

# Keep standard cells off the SRAMs' edges
set keep_out 0.5
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[um [$box xMax]] > [um [$mbox xMin]] - $keep_out && [um [$box xMin]] < [um [$mbox xMax]] + $keep_out &&
        [um [$box yMax]] > [um [$mbox yMin]] - $keep_out && [um [$box yMin]] < [um [$mbox yMax]] + $keep_out} {
      incr intruders
    }
  }
}
judge [expr {$intruders == 0}] "no cell within $keep_out um of an SRAM ($intruders found)"

# Check pin sides, depth, layers and pairing
set inner_inputs {bcast_i cmd_nr_i cmd_lte_i}
set inner_outputs {gat_nr_o gat_lte_o dret_nr_o dret_lte_o}
set outer_outputs {bcast_o cmd_nr_o cmd_lte_o}
set outer_inputs {gat_nr_i gat_lte_i dret_nr_i dret_lte_i}
set north_ports {clk_core rst_n bank_id scan_in scan_out scan_en test_mode}
set pin_y [dict create]
set wrong_side {}
set too_deep {}
set wrong_layer {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bus [regsub {\[.*} $name {}]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        lappend supply_layers "$name:[[$box getTechLayer] getName]"
      }
    }
    continue
  }
  if {[llength $pins] == 0} {
    lappend wrong_side "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {$bus in [concat $inner_inputs $inner_outputs]} {
    set side east
  } elseif {$bus in [concat $outer_inputs $outer_outputs]} {
    set side west
  } elseif {$bus in $north_ports} {
    set side north
  } else {
    lappend wrong_side "$name has no planned side"
    continue
  }
  if {($side eq "east" && abs($x - $die_east) > 0.5) || ($side eq "west" && abs($x - $die_west) > 0.5) ||
      ($side eq "north" && abs($y - $die_top) > 0.5)} {
    lappend wrong_side $name
  }
  if {$side ne "north"} {
    if {$die_top - $y > 100.0} {
      lappend too_deep $name
    }
    if {$layer ni {M4 M6}} {
      lappend wrong_layer "$name on $layer"
    }
    dict set pin_y $name [format %.3f [expr {$die_top - $y}]]
  }
}
set supply_layers [lsort -unique $supply_layers]
judge [expr {$supply_layers eq {VDD:M6 VSS:M6}}] "supply pins on M6 only ($supply_layers)"
judge [expr {[llength $wrong_side] == 0}] "every pin on its planned edge ([lrange $wrong_side 0 4])"
judge [expr {[llength $too_deep] == 0}] "bus pins within 100 um of the north edge ([lrange $too_deep 0 4])"
judge [expr {[llength $wrong_layer] == 0}] "bus pins on M4 or M6 ([lrange $wrong_layer 0 4])"

# Pair each bus bit with its other side at the same height
set unpaired {}
foreach {inner outer} {bcast_i bcast_o cmd_nr_i cmd_nr_o cmd_lte_i cmd_lte_o gat_nr_o gat_nr_i gat_lte_o gat_lte_i dret_nr_o dret_nr_i dret_lte_o dret_lte_i} {
  dict for {name depth} $pin_y {
    if {[regsub {\[.*} $name {}] ne $inner} {
      continue
    }
    set other [string map [list $inner $outer] $name]
    if {![dict exists $pin_y $other] || [dict get $pin_y $other] != $depth} {
      lappend unpaired $name
    }
  }
}
judge [expr {[llength $unpaired] == 0}] "each bus bit enters and leaves at one height ([lrange $unpaired 0 4])"

# Trace the scan chains from scan_in to scan_out
judge [expr {[llength $plain_flops] == 0}] "every flop is a scan flop ([llength $plain_flops] plain)"
set on_chain 0
set broken {}
for {set k 0} {$k < 8} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set steps 0
  set reached 0
  while {$net ne "NULL" && $steps < 100000} {
    incr steps
    if {[llength [$net getBTerms]] > 0 && [lsearch -exact [lmap term [$net getBTerms] {$term getName}] "scan_out\[$k\]"] >= 0} {
      set reached 1
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        incr length
        set next [[$inst findITerm QN] getNet]
        break
      } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            set next [$out getNet]
          }
        }
        break
      }
    }
    set net $next
  }
  if {!$reached} {
    lappend broken $k
  }
  incr on_chain $length
  puts "check_floorplan: chain $k holds $length scan flops"
}
judge [expr {[llength $broken] == 0}] "all 8 chains run from scan_in to scan_out (broken: $broken)"
judge [expr {$on_chain == [llength $flops]}] "every scan flop is on a chain ($on_chain of [llength $flops])"

# Check the routing layer against the limits
judge [expr {$::env(CHECK_MAX_ROUTING_LAYER) eq $::env(CHECK_TOP_LAYER)}] \
  "flow routes up to $::env(CHECK_MAX_ROUTING_LAYER), the limits' top layer is $::env(CHECK_TOP_LAYER)"

if {$failures > 0} {
  puts "check_floorplan: FAIL, $failures checks failed"
  exit 1
}
puts "check_floorplan: PASS"
