# Ideal latency of the banks' clock pins, before the clock tree
# A bank's timing view times its data pins against the clock at its clock
# pin, and its registers take that clock after the bank's own insertion
# delay. The top's tree hangs the banks early by that delay, so that their
# registers and the top's registers take the clock together (cts_post.tcl).
# With ideal clocks the pins would take it at the same time as the top's
# registers, which gives paths into a bank a credit of the insertion and
# paths out of it a penalty of the same size, until the tree. Each bank's
# clock pin gets the insertion at the slow corner as negative ideal latency,
# so that placement and its repair time the paths as the tree will leave
# them. It is set at the floorplan, whose constraints the placement stages
# read, and cts_pre.tcl takes it away before the tree. The signed-off
# constraints (func.sdc) do not hold it.
source $::env(TOP_FLOW_DIR)/bank_clock.tcl
set bank_clock_pins [get_pins u_bank*/clk_core]
if {[llength $bank_clock_pins] != 6} {
  utl::error FLW 970 "Bank latency: [llength $bank_clock_pins] bank clock pins, not 6"
}
set bank_latency [expr {-[bank_insertion slow] * 1e12}]
if {$bank_latency > -50.0 || $bank_latency < -1000.0} {
  utl::error FLW 971 "Bank latency: insertion of [format %.1f [expr {-$bank_latency}]] ps is outside 50 to 1000 ps"
}
set_clock_latency $bank_latency $bank_clock_pins
puts "Bank latency: [llength $bank_clock_pins] bank clock pins at [format %.1f $bank_latency] ps of ideal latency"
