# Top level configuration from the clock tree on

# The earlier stages read config.mk alone, so settings from the clock tree
# on live here, and a change to them leaves synthesis and placement standing.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The flow drops SDC_FILE after placement, so the hooks read it by this name.
export TOP_SDC_FILE = $(TOP_FLOW_DIR)/func.sdc

# Clock tree
# The base revision writes the chain order by clock leaf, and the narrow
# revision stitches its chains in that order, so that both ship one netlist.
export TOP_SCAN_LEAF_ORDER = $(TOP_REPO_DIR)/build/flow/ulmac_base/scan_leaf_order.txt
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Build one tree for the registers and clock gates
# The tree builder otherwise puts every clock gate on a macro tree of its
# own and delays the registers against it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay

# Keep the built tree before the hook, so that cts_post.tcl can be run again
# on it alone
export CTS_SNAPSHOTS = 1

# Timing repair
# Setup is repaired after the tree in passes, each on the worst 5% of the
# failing endpoints, as after placement, and hold after it. Setup and hold
# are repaired again after global routing. The passes run with the
# reconvergence credit off, which took an iteration from about 14 s to
# under a second on the tree of 0edab27 (cts_repair.tcl).
# Setup repair works on the worst 1% of failing endpoints, takes no last
# gasp, and stops after this many iterations. The netlist misses setup by
# about 600 ps on paths that only the RTL can mend. The iteration bound
# holds for each endpoint only, and with 5% of the endpoints the repair
# after the tree went past 575 iterations in 6 minutes and then took a
# minute an iteration. On the balanced tree each iteration took about 30 s.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 1
export SKIP_LAST_GASP = 1
export TOP_SETUP_REPAIR_ITERATIONS = 20
export TOP_CTS_REPAIR_PASSES = 4
export TOP_CTS_REPAIR_ITERATIONS = 1500
export TOP_CTS_REPAIR_TNS_PERCENT = 5
export TOP_HOLD_REPAIR ?= 1



# Global route
# The platform's FASTROUTE_TCL is read once, at the floorplan, so the top's
# own layer settings are sourced again before global routing. The stock
# repair after global routing is unbounded, so grt_repair.tcl repairs in
# its place.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_repair.tcl

# GDS
# The routed bank's GDS is merged, and the SRAMs inside it stay black boxes.
export ADDITIONAL_GDS = $(TOP_REPO_DIR)/build/flow/ulmac_bank_$(rev)/results/asap7/ulmac_bank/$(rev)/6_final.gds

# Final report
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
