# Row plan

# Size of a LEF master in database units
proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 911 "Row plan: no master $master_name"
  }
  return [list [$master getWidth] [$master getHeight]]
}

# Size of the bank in a LEF file, in database units
proc lef_size {file_name dbu} {
  set lef [open $file_name r]
  set text [read $lef]
  close $lef
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    utl::error FLW 912 "Row plan: no SIZE in $file_name"
  }
  return [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
}

if {![info exists ::top_outline_step]} {
  set ::top_outline_step 0
}

# Width of the shared region, in database units
# The region is sized from the synthesized netlist like the bank outline: the
# area of the shared logic, with every flop counted as the scan flop that
# replaces it and synthesis buffers left out, over the target utilization and
# the narrow revision's height, so that both revisions share one row. The
# outline measures it and keeps the figure in the results, since the
# floorplan removes unused cells before the later steps plan the row again.
proc shared_width {plan_height site} {
  set record $::env(RESULTS_DIR)/shared_width.txt
  if {!$::top_outline_step} {
    if {![file exists $record]} {
      utl::error FLW 915 "Row plan: no $record from the outline step"
    }
    set file [open $record r]
    set width [string trim [read $file]]
    close $file
    return $width
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [master_size SDFHx1_ASAP7_75t_R] scan_width scan_height
  set area 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[string match BUF* $name] || [string match u_lte_port/* [$inst getName]]} {
      continue
    }
    if {[string match DFF* $name] || [string match SDF* $name]} {
      set area [expr {$area + double($scan_width) * $scan_height}]
      incr flops
    } else {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set width [expr {$area / $::env(TOP_SHARED_UTILIZATION) / $plan_height}]
  set width [expr {$site * int(ceil($width / $site))}]
  puts [format "Row plan: shared logic %.1f um2 with %d flops, region %.3f um wide at %.0f%%" \
    [expr {$area / $dbu / $dbu}] $flops [expr {double($width) / $dbu}] [expr {100.0 * $::env(TOP_SHARED_UTILIZATION)}]]
  set file [open $record w]
  puts $file $width
  close $file
  return $width
}

# Place the parts of the row from west to east, in database units
# The row is the sum of the LTE port region, the banks with their channels,
# the gaps around the shared region and the east margin. Each bank starts on
# a site and puts its north pins on M5 tracks (offset 0.012, pitch 0.048 um,
# in the bank as at the top), for R0 and for MY alike. The die height is the
# base bank's height with the south margin and the north strip, and the
# narrow revision cuts 8% of it, in whole rows, from the south.
proc row_plan {} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set um [list apply {{dbu value} {expr {round($value * $dbu)}}} $dbu]
  lassign [master_size ulmac_bank] width height
  set margin [{*}$um 1.08]
  set site [{*}$um 0.054]
  set row_height [{*}$um 0.27]
  set track_offset [{*}$um 0.012]
  set track_pitch [{*}$um 0.048]

  # Offsets within one common step of sites and tracks
  set step [expr {$site * $track_pitch / [gcd $site $track_pitch]}]
  set west_phase 0
  set east_phase -1
  set mirrored_phase [expr {(2 * $track_offset - $width) % $track_pitch}]
  for {set x 0} {$x < $step} {incr x $site} {
    if {$east_phase < 0 && $x % $track_pitch == $mirrored_phase} {
      set east_phase $x
    }
  }
  set snap [list apply {{step phase x} {expr {$phase + $step * round(double($x - $phase) / $step)}}} $step]

  set channel [{*}$um $::env(TOP_CHANNEL)]
  set x0 [{*}$snap $west_phase [{*}$um $::env(TOP_LTE_REGION)]]
  set x1 [{*}$snap $west_phase [expr {$x0 + $width + $channel}]]
  set x2 [{*}$snap $west_phase [expr {$x1 + $width + $channel}]]
  set gap [{*}$um $::env(TOP_SHARED_GAP)]

  # Size the shared region for the narrow revision's height below the strip
  set north [{*}$um $::env(TOP_NORTH_STRIP)]
  set base_height $height
  if {$::env(TOP_REVISION) ne "base"} {
    lassign [lef_size $::env(TOP_BASE_BANK_LEF) $dbu] base_width base_height
  }
  set base_die_height [expr {[{*}$um $::env(TOP_SOUTH_MARGIN)] + $base_height + $north}]
  set cut [expr {$row_height * round($::env(TOP_SOUTH_CUT) * $base_die_height / $row_height)}]
  if {[info exists ::env(TOP_SHARED_REGION)]} {
    set shared [{*}$um $::env(TOP_SHARED_REGION)]
  } else {
    set shared [shared_width [expr {$base_die_height - $cut - $north - 2 * $margin}] $site]
  }
  set middle [expr {2 * $gap + $shared}]
  set x3 [{*}$snap $east_phase [expr {$x2 + $width + $middle}]]
  set x4 [{*}$snap $east_phase [expr {$x3 + $width + $channel}]]
  set x5 [{*}$snap $east_phase [expr {$x4 + $width + $channel}]]
  set die_width [expr {$x5 + $width + [{*}$um $::env(TOP_EAST_MARGIN)]}]

  # Stack the height from the base bank
  if {$::env(TOP_REVISION) ne "base" && $base_width != $width} {
    utl::error FLW 914 "Row plan: the narrow bank is $width wide, the base bank $base_width"
  }
  set die_height $base_die_height
  if {$::env(TOP_REVISION) ne "base"} {
    set die_height [expr {$base_die_height - $cut}]
  }
  set bank_y [expr {$die_height - $north - $height}]
  if {$bank_y < $margin || ($bank_y - $margin) % $row_height != 0} {
    utl::error FLW 913 "Row plan: banks at y $bank_y lie off the rows of the core"
  }

  return [dict create dbu $dbu width $width height $height margin $margin \
    bank_x [list $x0 $x1 $x2 $x3 $x4 $x5] bank_y $bank_y \
    die_width $die_width die_height $die_height base_die_height $base_die_height cut $cut \
    shared_west [expr {$x2 + $width + $gap}] shared_east [expr {$x3 - $gap}] \
    lte_east $x0 north_strip $north]
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
