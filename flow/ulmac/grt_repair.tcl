# Top level repair after global routing

# Repair slew, capacitance and fanout on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup for a bounded number of iterations, then hold
estimate_parasitics -global_routing
repair_timing_helper -setup -max_iterations $::env(TOP_SETUP_REPAIR_ITERATIONS)
if {$::env(TOP_HOLD_REPAIR)} {
  repair_timing_helper -hold
} else {
  puts "Top repair: hold repair skipped (TOP_HOLD_REPAIR = 0)"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement

# Report timing on the routed estimate and keep the new guides
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
write_guides $::env(RESULTS_DIR)/route.guide
