# Top level outline

source $::env(TOP_FLOW_DIR)/row.tcl
set ::top_outline_step 1
set plan [row_plan]
set ::top_outline_step 0
set dbu [dict get $plan dbu]
set margin [dict get $plan margin]
set die_width [dict get $plan die_width]
set die_height [dict get $plan die_height]

# Set the die from the row plan and the core one margin inside it
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [expr {double($margin) / $dbu}] [expr {double($margin) / $dbu}] \
  [expr {double($die_width - $margin) / $dbu}] [expr {double($die_height - $margin) / $dbu}]]

puts [format "Top outline: bank %.3f x %.3f um, revision %s" [expr {double([dict get $plan width]) / $dbu}] \
  [expr {double([dict get $plan height]) / $dbu}] $::env(TOP_REVISION)]
puts [format "Top outline: banks at x %s, y %.3f um" \
  [join [lmap x [dict get $plan bank_x] {format %.3f [expr {double($x) / $dbu}]}] " "] \
  [expr {double([dict get $plan bank_y]) / $dbu}]]
puts [format "Top outline: shared region %.3f to %.3f um, base die height %.3f um, south cut %.3f um" \
  [expr {double([dict get $plan shared_west]) / $dbu}] [expr {double([dict get $plan shared_east]) / $dbu}] \
  [expr {double([dict get $plan base_die_height]) / $dbu}] [expr {double([dict get $plan cut]) / $dbu}]]
puts "Top outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
