# Top level timing repair after the clock tree

# Set the port budgets on the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)

# Give scan_en and test_mode nine cycles of setup, as in placement
# The hold cycles count at the capture clock. Counted at the launch clock,
# as by default, they put the hold check of the paths into clk_reg's
# registers 8138 ps late, and hold repair would have padded them by that.
set_multicycle_path -setup 9 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold -end 8 -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Buffer the scan links between banks
source $::env(TOP_FLOW_DIR)/bank_links.tcl

# Repair slew and capacitance on the built tree
# The stage stitched the top's chains again by clock leaf, and the new links
# are unbuffered. On the tree of b2bd59e this found 59 slew and 13
# capacitance misses.
repair_design_helper
detailed_placement
estimate_parasitics -placement

# Repair setup in passes, as after placement
# Placement saw ideal clocks. On the tree of b2bd59e setup fell from -7.6 ps
# to -489.5 ps (TNS -333 ns): launch registers that the tree reaches later
# than the capture registers, and the derates on the part of the tree that
# two registers do not share, cost thousands of endpoints 50 to 100 ps,
# which the bounded repair after global routing does not reach. A pass that
# gains less than 5 ps on the worst endpoint and less than a tenth of the
# total ends the repair, since one endpoint can hold the worst slack while
# the others are mended. The passes size, swap and clone but insert no
# buffers: on the broadcast into the banks, whose nets reach all six, the
# repair with buffering stalled on the tree of 0edab27 (7 iterations in 20
# minutes at u_bank5/bcast_i[122]), and without it went on. The clock gates
# keep their sizes, since a gate moves the clock of all its registers.
# The passes run with the reconvergence credit off. With it, the search for
# required times walks path tags kept apart for each clock path, and an
# iteration took about 14 s on the tree of 0edab27; without it, about 0.3 s.
# The repair then works against slack without the credit, which is the
# pessimistic side, and the credit comes back once the passes end.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set_dont_touch $clock_gates
set ::sta_crpr_enabled 0
set last_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set last_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
for {set pass 1} {$pass <= $::env(TOP_CTS_REPAIR_PASSES)} {incr pass} {
  set start [clock seconds]
  repair_timing_helper -setup -repair_tns $::env(TOP_CTS_REPAIR_TNS_PERCENT) \
    -max_iterations $::env(TOP_CTS_REPAIR_ITERATIONS) -skip_buffering
  detailed_placement
  estimate_parasitics -placement
  set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "Tree repair: pass %d, worst slack %.1f ps, TNS %.1f ns, %d s" $pass $slack \
    [expr {$total / 1000.0}] [expr {[clock seconds] - $start}]]
  if {$slack - $last_slack < 5.0 && $total - $last_total < -0.1 * $last_total} {
    break
  }
  set last_slack $slack
  set last_total $total
}
unset_dont_touch $clock_gates
set ::sta_crpr_enabled 1
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

# Repair hold with two rounds of chains, each sized on fresh timing
# After one round of chains on the tree of
# 052d09b, the flow's hold repair took -64.1 to -34.1 ns in 880 iterations
# on endpoints whose setup leaves no room, and neither its iteration nor its
# buffer bound stopped it. TOP_HOLD_REPAIR = 0 leaves hold unrepaired, for a
# run that is judged at global route only.
if {$::env(TOP_HOLD_REPAIR)} {
  source $::env(TOP_FLOW_DIR)/hold_chains.tcl
  source $::env(TOP_FLOW_DIR)/hold_chains.tcl
} else {
  puts "Top repair: hold repair skipped (TOP_HOLD_REPAIR = 0)"
}
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_design_area
