# Bank configuration from the clock tree on

# The earlier stages read config.mk alone, so settings from the clock tree
# on live here, and a change to them leaves synthesis and placement standing.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
export PRE_CTS_TCL = $(BANK_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(BANK_FLOW_DIR)/cts_post.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(BANK_FLOW_DIR)/final_report.tcl

# Global route
# The platform's FASTROUTE_TCL is read once, at the floorplan, so the bank's
# own layer settings are sourced again before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(BANK_FLOW_DIR)/fastroute.tcl
