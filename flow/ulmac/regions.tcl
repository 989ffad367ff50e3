# Top level regions

source $::env(TOP_FLOW_DIR)/row.tcl
set plan [row_plan]
set dbu [dict get $plan dbu]
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {round(1.08 * $dbu)}]
set bank_top [expr {[dict get $plan bank_y] + [dict get $plan height]}]

# Create a region with its group and the instances that it holds
# The placers keep every other cell out of a region too. Buffers that repair
# adds later join the region that they sit in (regions_lift.tcl).
proc make_region {name x_min y_min x_max y_max insts} {
  if {[llength $insts] == 0} {
    utl::error FLW 918 "Top regions: no cells found for region $name"
  }
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $insts {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set box_area [expr {double($x_max - $x_min) * ($y_max - $y_min)}]
  puts [format "Top regions: %s (%.3f %.3f) to (%.3f %.3f) um holds %d cells, %.1f um2, %.1f%% of its area" \
    $name [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}] \
    [expr {double($x_max) / $dbu}] [expr {double($y_max) / $dbu}] \
    [llength $insts] [expr {$area / $dbu / $dbu}] [expr {100.0 * $area / $box_area}]]
}

# Find each bank's reset register and the cells between it and the bank
# The register drives the bank's reset pin through its inverter alone, so the
# chain from the pin back to the first flop is short.
proc reset_chain {iterm} {
  set cells {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} {
      return $cells
    }
    set iterm NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set iterm $input
      }
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  utl::error FLW 917 "Top regions: no register found within three cells of a bank's reset pin"
}

set bank_resets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set bank_resets [$inst getName] [reset_chain [$inst findITerm rst_n]]
  }
}

# Find the bank that a tie cell drives
proc tie_bank {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return [[$load getInst] getName]
      }
    }
  }
  return ""
}

# Sort the logic into the LTE port and the shared logic
# The LTE port goes to the west end. Everything else of the top's own logic,
# the shared units, the register file, the reset synchronizers and pipeline
# and the gather ORs, goes to the middle. The outer banks' chain inputs at
# the die's ends, about 650 a bank, are tied low: their tie cells go to a
# column beside the bank's outer edge. Other tie cells stay beside the pins
# that they drive.
set lte_port {}
set shared {}
set ties_west {}
set ties_east {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    switch -- [tie_bank $inst] {
      u_bank0 {lappend ties_west $inst}
      u_bank5 {lappend ties_east $inst}
    }
    continue
  }
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[lsearch -exact [concat {*}[dict values $bank_resets]] $inst] >= 0} {
    continue
  }
  set name [$inst getName]
  if {[string match u_lte_port/* $name] || [string match lte_port_rst_n* $name]} {
    lappend lte_port $inst
  } else {
    lappend shared $inst
  }
}

# Fence the LTE port between the west edge and the tie column beside u_bank0
set tie_column [expr {round($::env(TOP_TIE_COLUMN) * $dbu)}]
set lte_east [expr {[dict get $plan lte_east] - $halo}]
make_region lte_port [$core xMin] [$core yMin] [expr {$lte_east - $tie_column}] [$core yMax] $lte_port

# Fence the outer banks' tie cells in columns beside their outer edges
make_region ties_west [expr {$lte_east - $tie_column}] [$core yMin] $lte_east [$core yMax] $ties_west
set bank5_east [expr {[lindex [dict get $plan bank_x] 5] + [dict get $plan width] + $halo}]
make_region ties_east $bank5_east [$core yMin] [$core xMax] [$core yMax] $ties_east

# Fence the shared logic between u_bank2 and u_bank3, below the north strip
# The strip above stays free for the clock spine, the reset pipeline, the
# scan links and the LTE leg, which run over the whole row.
make_region shared [dict get $plan shared_west] [$core yMin] [dict get $plan shared_east] [expr {$bank_top + $halo}] $shared

# Fence each bank's reset register in the north strip above the bank's reset pin
# The bank's own reset tree takes about half the cycle after its pin, so the
# register sits beside the pin and the long wire from the synchronizer comes
# before it.
set reset_half [expr {round(3.0 * $dbu)}]
dict for {bank cells} $bank_resets {
  set pin [[[$block findInst $bank] findITerm rst_n] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  make_region reset_$bank [expr {$x - $reset_half}] [expr {$bank_top + $halo}] [expr {$x + $reset_half}] \
    [$core yMax] $cells
}
