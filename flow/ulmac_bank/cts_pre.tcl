# Bank clock tree, before synthesis

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, while M5, where the tree's
# trunks run, has 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would clock them from a macro tree of their own, ahead of
# the registers. They are hung on the register tree once it is built.
set ::bank_sram_clock_net clk_core
set ::bank_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne $::bank_sram_clock_net} {
      utl::error FLW 911 "Bank clock tree: [$inst getName] is not clocked by $::bank_sram_clock_net"
    }
    $pin disconnect
    lappend ::bank_sram_clock_pins $pin
    puts "Bank clock tree: [$inst getName] clk taken off $::bank_sram_clock_net"
  }
}

# Move each input port's buffer to its pin
# Placement left many of them beside the logic they feed, up to 70 um from
# the pin, so that the outside driver drove the long wire. At global route
# that cost the feedthroughs up to 128 ps. From the pin, the port buffer
# drives the wire, and repair can add repeaters to it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK"
      || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst isFixed]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min(([$pin xMin] + [$pin xMax]) / 2, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min(([$pin yMin] + [$pin yMax]) / 2, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  incr moved
}
detailed_placement
puts "Bank clock tree: moved $moved input port buffers to their pins"
