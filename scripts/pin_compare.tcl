# Pin locations of the two revisions

# Usage: openroad -exit -no_init scripts/pin_compare.tcl with PIN_BASE_ODB,
# PIN_NARROW_ODB and PIN_LEVEL (a name for the report) in the environment.

set level $::env(PIN_LEVEL)
set failures 0

proc judge {ok what} {
  global failures level
  if {$ok} {
    puts "pin-compare: $level: pass $what"
  } else {
    puts "pin-compare: $level: FAIL $what"
    incr failures
  }
}

# Read one database and list its signal pins
# Positions count from the die's north-west corner, where both revisions of
# a level meet, since the narrow revision moves only the south edge. Each
# entry is NAME {EDGE X Y BOXES}, with X and Y the first box's centre and
# BOXES every box as LAYER and corners, in database units. EDGE is the die
# edge nearest to the first box, or "none" for an unplaced pin.
proc read_pins {file} {
  global level
  if {![file readable $file]} {
    puts "pin-compare: $level: FAIL, cannot read $file"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set die [$block getDieArea]
  set west [$die xMin]
  set north [$die yMax]
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] eq "NONE"} {
        continue
      }
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $west}] [expr {$north - [$box yMax]}] \
          [expr {[$box xMax] - $west}] [expr {$north - [$box yMin]}]]
      }
    }
    if {![llength $boxes]} {
      dict set pins [$bterm getName] [list none 0 0 {}]
      continue
    }
    set boxes [lsort $boxes]
    lassign [lindex $boxes 0] layer x_min depth_min x_max depth_max
    set distances [dict create west $x_min east [expr {[$die dx] - $x_max}] \
      north $depth_min south [expr {[$die dy] - $depth_max}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict set pins [$bterm getName] [list $edge [expr {($x_min + $x_max) / 2}] [expr {($depth_min + $depth_max) / 2}] $boxes]
  }
  set result [dict create dbu [$block getDbUnitsPerMicron] height [$die dy] width [$die dx] pins $pins]
  odb::dbDatabase_destroy $db
  return $result
}

puts "pin-compare: $level: base $::env(PIN_BASE_ODB)"
puts "pin-compare: $level: narrow $::env(PIN_NARROW_ODB)"
set base [read_pins $::env(PIN_BASE_ODB)]
set narrow [read_pins $::env(PIN_NARROW_ODB)]
set dbu [dict get $base dbu]
set base_pins [dict get $base pins]
set narrow_pins [dict get $narrow pins]
set cut [expr {[dict get $base height] - [dict get $narrow height]}]
puts [format "pin-compare: %s: die %.3f by %.3f um (base), %.3f by %.3f um (narrow), south edge %.3f um higher" $level \
  [expr {double([dict get $base width]) / $dbu}] [expr {double([dict get $base height]) / $dbu}] \
  [expr {double([dict get $narrow width]) / $dbu}] [expr {double([dict get $narrow height]) / $dbu}] \
  [expr {double($cut) / $dbu}]]

# Check both revisions have the same pins, all placed
set base_names [lsort [dict keys $base_pins]]
set narrow_names [lsort [dict keys $narrow_pins]]
judge [expr {$base_names eq $narrow_names}] "same [llength $base_names] signal pins in both revisions"
set unplaced {}
foreach name $base_names {
  foreach pins [list $base_pins $narrow_pins] {
    if {[dict exists $pins $name] && [lindex [dict get $pins $name] 0] eq "none"} {
      lappend unplaced $name
    }
  }
}
judge [expr {![llength $unplaced]}] "every pin placed ([lrange [lsort -unique $unplaced] 0 4])"

# Compare north, west and east pins box by box
set counts [dict create north 0 west 0 east 0 south 0]
set moved {}
set changed_edge {}
set base_south {}
set narrow_south {}
foreach name $base_names {
  if {![dict exists $narrow_pins $name]} {
    continue
  }
  lassign [dict get $base_pins $name] edge x depth boxes
  lassign [dict get $narrow_pins $name] narrow_edge narrow_x narrow_depth narrow_boxes
  if {$edge eq "none" || $narrow_edge eq "none"} {
    continue
  }
  dict incr counts $edge
  if {$edge ne $narrow_edge} {
    lappend changed_edge "$name $edge to $narrow_edge"
    continue
  }
  if {$edge eq "south"} {
    lappend base_south [list $name $x $boxes]
    lappend narrow_south [list $name $narrow_x $narrow_boxes]
    continue
  }
  if {$boxes ne $narrow_boxes} {
    lappend moved [format "%s (%.3f, %.3f) to (%.3f, %.3f)" $name [expr {double($x) / $dbu}] [expr {double($depth) / $dbu}] \
      [expr {double($narrow_x) / $dbu}] [expr {double($narrow_depth) / $dbu}]]
  }
}
set kept [expr {[dict get $counts north] + [dict get $counts west] + [dict get $counts east]}]
puts [format "pin-compare: %s: %d north, %d west, %d east and %d south pins in the base revision" $level \
  [dict get $counts north] [dict get $counts west] [dict get $counts east] [dict get $counts south]]
judge [expr {![llength $changed_edge]}] "every pin on the same edge ([lrange $changed_edge 0 4])"
judge [expr {![llength $moved]}] "[expr {$kept - [llength $moved]}] of $kept north, west and east pins at identical places ([lrange $moved 0 4])"

# Compare the south pins' order and their height above the moved edge
# A box that keeps its height above the south edge lies deeper below the
# north edge by exactly the cut.
set base_order [lmap pin [lsort -integer -index 1 $base_south] {lindex $pin 0}]
set narrow_order [lmap pin [lsort -integer -index 1 $narrow_south] {lindex $pin 0}]
set out_of_order 0
foreach a $base_order b $narrow_order {
  if {$a ne $b} {
    incr out_of_order
  }
}
judge [expr {$out_of_order == 0}] "[llength $base_order] south pins in the same west-to-east order ($out_of_order places differ)"
set off_edge {}
set widest_shift 0
foreach base_pin $base_south narrow_pin $narrow_south {
  lassign $base_pin name x boxes
  lassign $narrow_pin - narrow_x narrow_boxes
  set shift [expr {$narrow_x - $x}]
  set expected [lsort [lmap box $boxes {
    lassign $box layer x_min depth_min x_max depth_max
    list $layer [expr {$x_min + $shift}] [expr {$depth_min - $cut}] [expr {$x_max + $shift}] [expr {$depth_max - $cut}]
  }]]
  if {$expected ne $narrow_boxes} {
    lappend off_edge $name
  }
  set widest_shift [expr {max($widest_shift, abs($shift))}]
}
judge [expr {![llength $off_edge]}] [format "%d south pins moved up %.3f um with the south edge, shape and layer kept (%s)" \
  [expr {[llength $base_south] - [llength $off_edge]}] [expr {double($cut) / $dbu}] [lrange $off_edge 0 4]]
puts [format "pin-compare: %s: south pins shifted along the edge by at most %.3f um" $level [expr {double($widest_shift) / $dbu}]]

if {$failures} {
  puts "pin-compare: $level: FAIL, checks failed: $failures"
  exit 1
}
puts "pin-compare: $level: PASS"
