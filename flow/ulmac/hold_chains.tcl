# Hold chains in front of failing endpoints

# Each register input under the hold margin gets a chain of buffers in front
# of it, sized from one timing update, as far as its setup slack allows. The
# repair that follows then works on what is left. The clk_reg to clk_core
# paths share no clock path, so the derate on both trees' full latency
# counts, and about 1,100 of them missed hold by 70 ps on average. The flow's
# hold repair times again after each buffer and mended about 1 ns of the
# total a minute at this size.

# Collect every endpoint under the margin at either corner, with its worst hold
proc hold_endpoints {margin} {
  set worst [dict create]
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 200000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set pin [$path pin]
      set slack [expr {[$path slack] * 1e12}]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
  }
  return $worst
}

set chain_cell BUFx2_ASAP7_75t_R
set chain_fast 12.0
set chain_slow 26.0
set setup_keep 40.0
set margin $::env(HOLD_SLACK_MARGIN)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set endpoints [hold_endpoints $margin]
puts "Hold chains: [dict size $endpoints] endpoints under $margin ps"

# Size every chain before the first insertion
# Each insertion makes the next slack query time the design again.
set chains {}
set short 0
dict for {pin slack} $endpoints {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup]} {
    set setup 1e6
  }
  set count [expr {int(ceil(($margin - $slack) / $chain_fast))}]
  set room [expr {int(floor(($setup - $setup_keep) / $chain_slow))}]
  if {$room < $count} {
    incr short
    set count [expr {max(0, $room)}]
  }
  if {$count > 0} {
    lappend chains [list $pin $iterm $count]
  }
}

# Insert the chains beside their registers
set added 0
set done 0
if {![info exists ::hold_chain_index]} {
  set ::hold_chain_index 0
}
foreach chain $chains {
  lassign $chain pin iterm count
  lassign [[$iterm getInst] getLocation] x y
  set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $chain_cell -load_pins $pin -location $location \
      -buffer_name hold_chain_[incr ::hold_chain_index] -net_name hold_chain
  }
  incr added $count
  if {[incr done] % 1000 == 0} {
    puts "Hold chains: $done of [llength $chains] endpoints chained"
  }
}
puts "Hold chains: $added buffers on [llength $chains] endpoints, $short endpoints with too little setup for a full chain"

# Legalize the chains and time again
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
