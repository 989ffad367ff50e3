# Top level clock tree, before synthesis

# Take away the banks' ideal clock latency
# bank_latency.tcl gives the banks' clock pins negative ideal latency for the
# placement stages. OpenSTA keeps a pin's latency on a propagated clock too,
# so it must go before the tree hangs the banks early.
unset_clock_latency [get_pins u_bank*/clk_core]

# Take the regions away for good
# The detailed placer runs after the tree and after each repair, and it did
# not finish within 37 minutes with the regions in place. Placement has put
# every cell in its region, and the later steps move cells by a few sites.
source $::env(TOP_FLOW_DIR)/regions_lift.tcl

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, while M5, where the tree's
# trunks run, has 19.
set_wire_rc -clock -layer M5

# Take the banks' clock pins off the clock net
# With the banks on its net, the tree builder puts them and every clock gate
# on a macro tree and delays the register tree against that tree's mean,
# which gave the registers 1.5 ns of latency. Without them, it builds one
# tree for the registers and the clock gates, and cts_post.tcl hangs the
# banks on a spine of their own.
set ::top_bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ulmac_bank"} {
    set pin [$inst findITerm clk_core]
    if {[[$pin getNet] getName] ne "clk_core"} {
      utl::error FLW 961 "Top clock tree: [$inst getName] is not clocked by clk_core"
    }
    $pin disconnect
    lappend ::top_bank_clock_pins $pin
    puts "Top clock tree: [$inst getName] clk_core taken off the clock net"
  }
}

# Move the sinks outside the shared region off the register net
# The LTE port's registers and clock gates stand 400 um west of the shared
# region, and the banks' reset registers in the strip over the banks. On the
# register net, they stretched the builder's H-tree over the whole row, and
# its branches ran west and back before they reached leaves in the shared
# region, 400 ps after the median register at 7f4c4b1. The LTE port's sinks
# move to a buffer amid them, for which the builder makes a tree of its own,
# and cts_post.tcl feeds that buffer from the spine root. The reset registers
# come off the clock net until cts_post.tcl hangs each on its bank's leaf.
set block [ord::get_db_block]
lassign [dict get $::top_regions shared] type shared_x_min shared_y_min shared_x_max shared_y_max
set core_net [$block findNet clk_core]
set ::top_reset_clock_pins {}
set west_sinks {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y >= $shared_y_max && ($x < $shared_x_min || $x >= $shared_x_max)} {
    lappend ::top_reset_clock_pins $iterm
  } elseif {$x < $shared_x_min} {
    lappend west_sinks $iterm
  } elseif {$x >= $shared_x_max} {
    utl::error FLW 963 "Top clock tree: [$inst getName] stands east of the shared region"
  }
}
foreach iterm $::top_reset_clock_pins {
  $iterm disconnect
  puts "Top clock tree: [[$iterm getInst] getName] taken off the clock net"
}

# Place the branch buffer amid the LTE port's sinks
set sum_x 0.0
set sum_y 0.0
foreach iterm $west_sinks {
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set west_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clk_core_west]
$west_buffer setLocation [expr {round($sum_x / [llength $west_sinks])}] [expr {round($sum_y / [llength $west_sinks])}]
$west_buffer setPlacementStatus PLACED
[$west_buffer findITerm A] connect $core_net
set west_net [odb::dbNet_create $block clk_core_west]
$west_net setSigType CLOCK
[$west_buffer findITerm Y] connect $west_net
foreach iterm $west_sinks {
  $iterm disconnect
  $iterm connect $west_net
}
puts "Top clock tree: [llength $west_sinks] sinks west of the shared region moved to clk_core_west"
