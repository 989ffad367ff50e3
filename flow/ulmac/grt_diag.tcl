# Top level global route for diagnosis

# Load the kept tree, or the placed database when TOP_GRT_DIAG_STAGE names it
# The tree and its hold chains add about a tenth to the demand, but the
# placement alone shows where the floorplan runs short of tracks.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TOP_GRT_DIAG_STAGE)] ? $::env(TOP_GRT_DIAG_STAGE) : "4_cts"}]
load_design $stage.odb $stage.sdc
source $::env(TOP_FLOW_DIR)/fastroute.tcl

# Route with few congestion iterations and keep the overflow
# The stock stage ran its 30 extra iterations and then took the non-default
# rules off one clock net of the LTE port region at a time, each with 30
# more, and was stopped after two hours. This route stops after three, or
# after TOP_GRT_DIAG_ITERATIONS, and keeps what it found, for the congestion
# map and the report.
set iterations [expr {[info exists ::env(TOP_GRT_DIAG_ITERATIONS)] ? $::env(TOP_GRT_DIAG_ITERATIONS) : 3}]
file delete -force $::env(REPORTS_DIR)/congestion_diag.rpt
global_route -congestion_iterations $iterations -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_diag.rpt

# Sum the overflow of the reported cells in strips of 25 um along the die
# The router writes no report when it leaves no congestion, and an older
# report from an earlier route must not be read in its place.
set strips [dict create]
set total 0
if {![file exists $::env(REPORTS_DIR)/congestion_diag.rpt]} {
  set report [open $::env(REPORTS_DIR)/congestion_diag.rpt w]
  close $report
}
set report [open $::env(REPORTS_DIR)/congestion_diag.rpt r]
while {[gets $report line] >= 0} {
  if {[regexp {overflow:(\d+)} $line -> overflow]} {
    set pending $overflow
  } elseif {[regexp {bbox = \(([0-9.]+),} $line -> x]} {
    dict incr strips [expr {int($x / 25.0) * 25}] $pending
    incr total $pending
  }
}
close $report
foreach strip [lsort -integer [dict keys $strips]] {
  puts [format "Top global route: overflow %6d in x %4d to %4d um" [dict get $strips $strip] $strip [expr {$strip + 25}]]
}
puts "Top global route: overflow $total in the reported cells"

gui::show "source $::env(TOP_FLOW_DIR)/grt_heatmap.tcl" false
