# Placement timing repair

# Give scan_en and test_mode nine cycles of setup in the flow
# Sign-off holds both in each mode. The flow leaves them free for the hold
# repair of the shift paths, and they change only between shift and capture,
# at the pace of the 10 ns shift clock. Without this, repair spends its time
# on the scan enable's fanout to every scan flop. Hold stays on the same edge.
set_multicycle_path -setup 9 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 8 -from [get_ports {scan_en test_mode}]

# Buffer the scan links between banks
# The resizer leaves a net between two block pins as it is, so the link from
# u_bank2 to u_bank3 across the shared region stayed at -448.2 ps through the
# first pass on the routed banks' views of b746ca8, and as the worst endpoint
# it ended the passes. The clock tree stage runs the same script again, and it
# skips links that already have buffers.
source $::env(TOP_FLOW_DIR)/bank_links.tcl

# Repair setup in passes once the cells are legal
# The buses and the LTE leg cross hundreds of um of the top, and their wires
# are only sized and buffered here, so that the placement figures show
# repaired paths. A pass works on the worst 5% of the failing endpoints and
# then ends. At 7f4c4b1 one pass left -167.0 ps, and a second pass on its
# result reached -61.7 ps, since other endpoints came up as the worst were
# mended. The repair stops after a pass that gains less than 5 ps.
estimate_parasitics -placement
set last_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
for {set pass 1} {$pass <= $::env(TOP_PLACE_REPAIR_PASSES)} {incr pass} {
  repair_timing_helper -setup -max_iterations $::env(TOP_PLACE_REPAIR_ITERATIONS)
  detailed_placement
  estimate_parasitics -placement
  set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "Placement repair: pass %d, worst slack %.1f ps" $pass $slack]
  if {$slack - $last_slack < 5.0} {
    break
  }
  set last_slack $slack
}
check_placement

# Put the regions back and connect the supplies of the new buffers
source $::env(TOP_FLOW_DIR)/regions_restore.tcl
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
