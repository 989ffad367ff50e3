# Top level clock tree, before synthesis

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

# Move the sinks outside the shared region onto branches of their own
# The LTE port's registers and clock gates stand 400 um west of the shared
# region, and the banks' reset registers in the strip over the banks. On the
# register net, they stretched the builder's H-tree over the whole row, and
# its branches ran west and back before they reached leaves in the shared
# region, 400 ps after the median register at 7f4c4b1. A buffer at each end
# of the shared region drives them, the builder gives each its own tree, and
# cts_post.tcl hangs both on the register tree's root.
set shared_box [dict get $::top_regions shared]
lassign $shared_box type shared_x_min shared_y_min shared_x_max shared_y_max
set core_net [[ord::get_db_block] findNet clk_core]
set ::top_branch_buffers {}
foreach side {west east} {
  set x [expr {$side eq "west" ? $shared_x_min : $shared_x_max - round(3.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set y [expr {($shared_y_min + $shared_y_max) / 2}]
  set sinks {}
  foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] sink_x sink_y
    if {($side eq "west" && $sink_x < $shared_x_min) || ($side eq "east" && $sink_x >= $shared_x_max)} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set name clk_core_$side
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $core_net
  set branch_net [odb::dbNet_create [ord::get_db_block] $name]
  $branch_net setSigType CLOCK
  [$buffer findITerm Y] connect $branch_net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $branch_net
  }
  lappend ::top_branch_buffers $buffer
  puts "Top clock tree: [llength $sinks] sinks $side of the shared region moved to $name"
}
