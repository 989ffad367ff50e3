# Partition utilization check

# Usage: openroad -exit -no_init scripts/check_utilization.tcl with UTIL_ODB,
# UTIL_REV (base or narrow) and UTIL_STAGE (placed or final) in the
# environment.
source [file join [file dirname [info script]] utilization.tcl]

set revision $::env(UTIL_REV)
set stage $::env(UTIL_STAGE)
set label "check_utilization: $revision $stage"
if {![file readable $::env(UTIL_ODB)]} {
  puts "$label: FAIL, cannot read $::env(UTIL_ODB)"
  exit 1
}
puts "$label: $::env(UTIL_ODB)"
read_db $::env(UTIL_ODB)

# Measure cells, taps and macros over the core
set area [partition_area [ord::get_db_block]]
set percent [dict get $area percent]
puts [format "%s: utilization %.2f%% (cells %.2f um2, macros %.2f um2, core %.2f um2)" $label $percent \
  [dict get $area cells] [dict get $area macros] [dict get $area core]]

# Judge against the revision's limit
# The base outline is sized for 42% at placement, and the flow's later cells
# (tree, repair, hold and ECO buffers) then take it up by a few points, so
# the base revision's final database is held to the partitions' ceiling of
# 48% and its placed one to 42 +- 1%.
if {$revision eq "base" && $stage eq "placed"} {
  set ok [expr {$percent >= 41.0 && $percent <= 43.0}]
  set rule "within 42 +- 1%"
} else {
  set ok [expr {$percent <= 48.0}]
  set rule "at most 48%"
}
if {!$ok} {
  puts [format "%s: FAIL, %.2f%% against %s" $label $percent $rule]
  exit 1
}
puts [format "%s: PASS, %.2f%% %s" $label $percent $rule]
