# Partition utilization

# Area of standard cells and macros over the core, in um2, as the plan
# measures it: scan flops, taps, tie cells and every buffer count, filler
# cells do not.
proc partition_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [dict create cells $cells macros $macros core $core_area \
    percent [expr {100.0 * ($cells + $macros) / $core_area}]]
}
