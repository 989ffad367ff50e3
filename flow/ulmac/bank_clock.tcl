# Clock insertion delay of the bank at one corner, from its timing view
# write_timing_model gives the clock pin a min_ and a max_clock_tree_path
# arc, the earliest and the latest register inside the bank. Their middle
# is the bank's mean, as sign-off takes a register's latency midway between
# early and late. The result is in seconds.
proc bank_insertion {corner} {
  set file [open $::env(TOP_BANK_VIEWS)/ulmac_bank_$corner.lib r]
  set text [read $file]
  close $file
  set pattern {timing_type\s*:\s*SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([^"]+)"\)}
  set sum 0.0
  foreach side {min max} {
    if {![regexp [string map [list SIDE $side] $pattern] $text -> value]} {
      utl::error FLW 953 "Top clock tree: no ${side}_clock_tree_path in ulmac_bank_$corner.lib"
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / 2 * 1e-12}]
}
