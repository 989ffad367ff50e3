# Scan chain order by clock leaf

# Links between registers of one leaf net share the clock path down to the
# leaf, so only their own wire counts against hold. Placement stitched the
# chains by location, before the tree existed, and about half the links then
# joined registers of different leaves, which the derate on the unshared
# part of the tree took below the hold margin.

set block [ord::get_db_block]
set chains $::env(TOP_SCAN_CHAINS)

set first_bank [$block findInst u_bank0]
if {$first_bank eq "NULL"} {
  utl::error FLW 950 "Scan reorder: no u_bank0"
}

# Find the scan flop that drives a net, through repair buffers
proc chain_driver {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Walk each chain back from the first bank's scan input
set order {}
for {set k 0} {$k < $chains} {incr k} {
  set net [[$first_bank findITerm "scan_in\[$k\]"] getNet]
  set flops {}
  while {1} {
    set inst [chain_driver $net]
    if {$inst eq ""} {
      set source $net
      break
    }
    set flops [linsert $flops 0 $inst]
    set net [[$inst findITerm SI] getNet]
  }
  if {[llength $flops] == 0} {
    utl::error FLW 951 "Scan reorder: chain $k has no top flops"
  }
  dict set order $k [list $source $flops]
}

# Find the clock of every scan flop
set ::scan_flop_clock [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 953 "Scan reorder: [$inst getName] has [llength $clocks] clocks"
  }
  dict set ::scan_flop_clock [$inst getName] [get_name [lindex $clocks 0]]
}

proc flop_clock {inst} {
  return [dict get $::scan_flop_clock [$inst getName]]
}

# Group each chain's flops by leaf, in the order of each leaf's first flop
# The leaves of clk_reg follow each other where the first of them stands, so
# that a chain crosses between the two clocks only twice. A reset
# synchronizer's second stage stays right behind its first, so that no link
# leaves the first stage for anything else.
proc leaf_order {flops} {
  set leaves [dict create]
  set leaf_clock [dict create]
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $inst
    if {![dict exists $leaf_clock $leaf]} {
      dict set leaf_clock $leaf [flop_clock $inst]
    }
  }
  set core_leaves {}
  set reg_leaves {}
  set reg_at -1
  set seen [dict create]
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {[dict exists $seen $leaf]} {
      continue
    }
    dict set seen $leaf 1
    if {[dict get $leaf_clock $leaf] eq "clk_reg"} {
      if {$reg_at < 0} {
        set reg_at [llength $core_leaves]
      }
      lappend reg_leaves $leaf
    } else {
      lappend core_leaves $leaf
    }
  }
  if {$reg_at < 0} {
    set leaf_list $core_leaves
  } else {
    set leaf_list [linsert $core_leaves $reg_at {*}$reg_leaves]
  }
  set seconds [dict create]
  foreach inst $flops {
    if {[regexp {^(.*reset_sync/stage_q\\?\[)0(\\?\].*)$} [$inst getName] -> head tail]} {
      dict set seconds [$inst getName] "${head}1${tail}"
    }
  }
  # Skip a second stage that comes up on its own leaf, since it follows its first
  set behind [dict create]
  foreach second [dict values $seconds] {
    dict set behind $second 1
  }
  set placed [dict create]
  set result {}
  foreach leaf $leaf_list {
    foreach member [dict get $leaves $leaf] {
      if {[dict exists $placed [$member getName]] || [dict exists $behind [$member getName]]} {
        continue
      }
      dict set placed [$member getName] 1
      lappend result $member
      if {[dict exists $seconds [$member getName]]} {
        set second [[ord::get_db_block] findInst [dict get $seconds [$member getName]]]
        dict set placed [$second getName] 1
        lappend result $second
      }
    }
  }
  return $result
}

# Count links between leaves
proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Take the base revision's order in the narrow revision
# Its leaves differ, but both revisions must ship one netlist.
if {[info exists ::env(TOP_SCAN_ORDER_WRITE)] && $::env(TOP_SCAN_ORDER_WRITE)} {
  set order_file [open $::env(TOP_SCAN_LEAF_ORDER) w]
  dict for {k entry} $order {
    foreach inst [leaf_order [lindex $entry 1]] {
      puts $order_file "$k [$inst getName]"
    }
  }
  close $order_file
  puts "Scan reorder: wrote the order by leaf to $::env(TOP_SCAN_LEAF_ORDER)"
}
set given [dict create]
set order_file [open $::env(TOP_SCAN_LEAF_ORDER) r]
while {[gets $order_file line] >= 0} {
  set k [lindex [split $line " "] 0]
  set name [string range $line [expr {[string length $k] + 1}] end]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 954 "Scan reorder: $name in the order file is no instance of this netlist"
  }
  dict lappend given $k $inst
}
close $order_file

# Stitch each chain again in the new order
# Repair buffers that fed only a scan input are left without loads and are
# removed with their nets.
set removed 0
dict for {k entry} $order {
  lassign $entry source flops
  set reordered [dict get $given $k]
  if {[lsort [lmap inst $reordered {$inst getName}]] ne [lsort [lmap inst $flops {$inst getName}]]} {
    utl::error FLW 952 "Scan reorder: chain $k holds other flops than its order in $::env(TOP_SCAN_LEAF_ORDER)"
  }
  set previous $source
  set bank_input [$first_bank findITerm "scan_in\[$k\]"]
  set old_nets [list [$bank_input getNet]]
  foreach inst $reordered {
    lappend old_nets [[$inst findITerm SI] getNet]
  }
  foreach inst $reordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $bank_input disconnect
  $bank_input connect $previous
  foreach net [lsort -unique $old_nets] {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set iterm [lindex [$net getITerms] 0]
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || ![$iterm isOutputSignal]} {
        break
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  puts "Scan reorder: chain $k, [llength $flops] top flops, [leaf_changes $flops] leaf changes before, [leaf_changes $reordered] after"
}
puts "Scan reorder: $removed repair buffers removed"
