# Bank clock tree, after synthesis

# Find the register leaves of the tree
# A leaf is reached from the clock port through the tree's buffers alone, not
# through a clock gate, and clocks registers directly. The tree's dummy loads
# drive no net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves {}
set pending [list [$block findNet $::bank_sram_clock_net]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
              && [string match *DF* [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
}
puts "Bank clock tree: [llength $leaves] register leaves below $::bank_sram_clock_net"

# Give each SRAM clock pin a leaf buffer of its own
# The new buffer copies the register leaf buffer nearest to the pin and hangs
# on the register tree's root net, two levels above that leaf. Its long wire
# to the SRAM then makes up for the level it skips, and its load delays every
# register alike. The buffer stands just outside the SRAM's pin edge, where
# detailed placement will legalize it.
set clearance [expr {2 * $dbu}]
set index 0
foreach pin $::bank_sram_clock_pins {
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [$driver getInst]
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 912 "Bank clock tree: no register leaf for [$sram getName]"
  }
  set box [$sram getBBox]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - $clearance - [[$nearest getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $clearance}]
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_$index]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set level [[[$nearest findITerm A] getNet] getFirstOutput]
  [$buffer findITerm A] connect [[[$level getInst] findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "Bank clock tree: %s clk on %s, a copy of %s, %.1f um away" \
    [$sram getName] [$buffer getName] [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
  incr index
}
global_connect
detailed_placement

# Set the port budgets on the built tree
# The flow drops SDC_FILE after placement, so the bank's own name for it
# carries the path.
set ::clock_tree_built 1
source $::env(BANK_SDC_FILE)

# Give scan_en nine cycles of setup
# Sign-off holds it in both modes. The flow leaves it free for the hold repair
# of the shift paths, and it changes only between shift and capture, at the
# pace of the 10 ns shift clock. Its hold stays on the same edge.
set_multicycle_path -setup 9 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 8 -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
