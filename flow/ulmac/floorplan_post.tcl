# Top floorplan, after its steps
# The flow takes one hook here: the scan flop swap, then the banks' ideal
# clock latency for the placement stages.
source [file join $::env(TOP_FLOW_DIR) .. ulmac_bank scan_swap.tcl]
source [file join $::env(TOP_FLOW_DIR) bank_latency.tcl]
