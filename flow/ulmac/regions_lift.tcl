# Regions lifted for legalization

# Record each region with its members, then remove it
# The detailed placer did not finish within 37 minutes with both regions in
# place, and legalized the whole top in seconds without them. Global
# placement has already kept every member inside its region, and the
# legalizer moves cells by a few sites only, so the regions are taken away
# for legalization and put back afterwards (regions_restore.tcl). Cells that
# repair added join the region that they sit in.
set block [ord::get_db_block]
set ::top_regions {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members {}
  foreach group [$region getGroups] {
    lappend members {*}[$group getInsts]
  }
  dict set ::top_regions [$region getName] [list [$region getRegionType] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] $members]
}
set added 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  dict for {name entry} $::top_regions {
    lassign $entry type x_min y_min x_max y_max members
    if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
      lappend members $inst
      dict set ::top_regions $name [list $type $x_min $y_min $x_max $y_max $members]
      incr added
      break
    }
  }
}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
puts "Top regions: lifted [dict size $::top_regions] regions for legalization, $added new cells join them"

# Move cells that repair left over a bank into the strip above it
# Timing repair places a long wire's buffers along the wire, and one over
# u_bank0 lay too far from any free row for the legalizer (DPL-0036).
set moved 0
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend banks [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  foreach bank $banks {
    if {$x > [$bank xMin] && $x < [$bank xMax] && $y > [$bank yMin] && $y < [$bank yMax]} {
      $inst setLocation [$cell xMin] [$bank yMax]
      incr moved
      break
    }
  }
}
puts "Top regions: moved $moved cells from over the banks into the strip above them"
