# Top level clock tree, after synthesis

source /opt/signoff/sdc.tcl

# Share the settings with the procedures below
# The flow sources this hook inside a procedure of its own.
global block dbu spine_cell spine_step delay_cell delay_step leaf_step stage_delay
global register_at balance_target branch_room group_room balance_count branch_step
global balance_share balance_targets top_register_pins top_west_pins
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set dbu [$block getDbUnitsPerMicron]
set spine_cell BUFx12f_ASAP7_75t_L
set spine_step 100.0
set delay_cell BUFx2_ASAP7_75t_L

# Clock insertion delay of the bank, bank_insertion
source $::env(TOP_FLOW_DIR)/bank_clock.tcl

# Update the clock arrivals alone
# A full timing update of the top takes minutes, and the clock network's
# arrivals need only the delay calculation and the clock search.
proc update_clock_arrivals {} {
  estimate_parasitics -placement
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks clk_core]
  sta::redirect_string_end
}

# Mean clock arrival at a pin, in ps
proc pin_arrival {pin_name corner {clock clk_core}} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] $clock $corner] * 1e12}]
}

# Mean clock arrival at the top's registers of a clock, in ps
# Clock gates and the banks are no sinks of the tree, as in the port budgets.
proc register_mean {clock corner {pins ""}} {
  if {$pins eq ""} {
    set pins $::top_register_pins
  }
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrivals $clock $corner]} {
      set sum [expr {$sum + [dict get $arrivals $clock $corner]}]
      incr count
    }
  }
  return [expr {$sum / $count * 1e12}]
}

# First and 99th percentile of a clock's register arrivals, in ps
proc register_spread {clock corner {pins ""}} {
  if {$pins eq ""} {
    set pins $::top_register_pins
  }
  set times {}
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrivals $clock $corner]} {
      lappend times [expr {[dict get $arrivals $clock $corner] * 1e12}]
    }
  }
  set times [lsort -real $times]
  set count [llength $times]
  return [list [lindex $times [expr {int($count * 0.01)}]] [lindex $times [expr {int($count * 0.99)}]]]
}

proc bank_pin_arrival {bank corner} {
  return [pin_arrival $bank/clk_core $corner]
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Clock buffer at a place in um, fed from a net, with a clock net of its own
proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Buffered line from a net through points in um
# Each leg between two points gets equal stages of at most spine_step um,
# with a buffer at the end of every stage.
proc clock_line {prefix input points} {
  set net $input
  lassign [lindex $points 0] last_x last_y
  foreach point [lrange $points 1 end] {
    lassign $point x y
    set length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set stages [expr {max(1, int(ceil($length / $::spine_step)))}]
    for {set i 1} {$i <= $stages} {incr i} {
      set net [clock_buffer ${prefix}_[incr ::top_line_index] $::spine_cell \
        [expr {$last_x + ($x - $last_x) * $i / $stages}] \
        [expr {$last_y + ($y - $last_y) * $i / $stages}] $net]
    }
    set last_x $x
    set last_y $y
  }
  return $net
}
set ::top_line_index 0

# Remove the tree builder's repeaters above an input pin
# repair_clock_nets names them wire*. A repeater goes only while the pin is
# its one load, and the pin ends on the net above.
proc strip_repeaters {iterm} {
  set removed 0
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
      break
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match wire* [$driver getName]]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $iterm connect $upper
    incr removed
  }
  return $removed
}

# Remove repeaters left without a load, upwards from a net
proc strip_unloaded {net} {
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match wire* [$driver getName]]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upper
  }
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Add delay buffers in series in front of an input pin
proc add_delay {iterm count prefix} {
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  for {set i 0} {$i < $count} {incr i} {
    set index [incr ::top_delay_index]
    insert_buffer -buffer_cell $::delay_cell -load_pins $pin -location [location $iterm] \
      -buffer_name ${prefix}_delay_$index -net_name ${prefix}_delay_$index
    [$iterm getNet] setSigType CLOCK
  }
}
set ::top_delay_index 0

# Report the arrivals at every kind of sink
proc report_tree {label} {
  foreach corner {slow fast} {
    set pins {}
    foreach pin $::top_bank_clock_pins {
      lappend pins [bank_pin_arrival [[$pin getInst] getName] $corner]
    }
    set inside [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [bank_insertion $corner] * 1e12}]
    set core [register_mean clk_core $corner]
    puts [format "Top clock tree: %s, %s, bank pins %s ps, inside the banks %.1f ps, clk_core registers %.1f ps (%+.1f), clk_reg registers %.1f ps (%+.1f)" \
      $label $corner [join [lmap at $pins {format %.1f $at}] ", "] $inside \
      $core [expr {$core - $inside}] [register_mean clk_reg $corner] [expr {[register_mean clk_reg $corner] - $core}]]
    foreach clock {clk_core clk_reg} {
      lassign [register_spread $clock $corner] first last
      puts [format "Top clock tree: %s, %s, %s registers p1 %.1f ps, p99 %.1f ps, %.1f ps apart" \
        $label $corner $clock $first $last [expr {$last - $first}]]
    }
    if {[catch {register_mean clk_core $corner $::top_west_pins} west]} {
      puts "Top clock tree: $label, $corner, LTE port registers not yet clocked"
    } else {
      lassign [register_spread clk_core $corner $::top_west_pins] first last
      puts [format "Top clock tree: %s, %s, LTE port registers %.1f ps (%+.1f), p1 %.1f ps, p99 %.1f ps, %.1f ps apart" \
        $label $corner $west [expr {$west - $core}] $first $last [expr {$last - $first}]]
    }
  }
}

# Registers below a clock net, through buffers and clock gates
proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output NULL
    foreach name {Y GCLK} {
      set candidate [$inst findITerm $name]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set output $candidate
      }
    }
    if {$output ne "NULL"} {
      lappend found {*}[tree_sinks [$output getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Keep the LTE port's registers apart from the shared logic's
set west_sinks {}
foreach iterm [tree_sinks [[[$block findInst clk_core_west] findITerm Y] getNet]] {
  dict set west_sinks $iterm 1
}
set ::top_register_pins {}
set ::top_west_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {![string match ICG* [[[$pin instance] cell] name]] && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    if {[dict exists $west_sinks [sta::sta_to_db_pin $pin]]} {
      lappend ::top_west_pins $pin
    } else {
      lappend ::top_register_pins $pin
    }
  }
}
puts "Top clock tree: [llength $::top_register_pins] registers in the shared logic, [llength $::top_west_pins] in the LTE port"

# Take the tree builder's repeaters off both roots
# They ran from the east pins at about 0.7 ps/um. Own lines of BUFx12f at
# 100 um steps replace them, which came out the fastest of the buffers and
# steps that were tried.
set core_root [$block findInst clkbuf_0_clk_core]
set reg_root [$block findInst clkbuf_0_clk_reg]
foreach root [list $core_root $reg_root] {
  if {$root eq "NULL"} {
    utl::error FLW 962 "Top clock tree: no root buffer clkbuf_0_clk_core or clkbuf_0_clk_reg"
  }
  set removed [strip_repeaters [$root findITerm A]]
  puts "Top clock tree: $removed repeaters taken off [$root getName]"
}

# Take the LTE port's branch off the register tree
# The builder puts the branch buffer of cts_pre.tcl on a leaf of the
# register tree. Hung on the tree's root by a line, its registers came 230 ps
# after the shared logic's on the tree of b2bd59e, which gave every other
# register 11 to 19 delay buffers below the root, on the part of its clock
# path that it shares with no other register. The branch is fed from the
# spine root by a line of its own once the spine is built, and balanced on
# its own.
set west_buffer [$block findInst clk_core_west]
if {$west_buffer eq "NULL"} {
  utl::error FLW 964 "Top clock tree: no branch buffer clk_core_west"
}
set west_input [$west_buffer findITerm A]
strip_repeaters $west_input
set old_net [$west_input getNet]
$west_input disconnect
strip_unloaded $old_net

# Balance each register tree's branches
# The builder takes every clock gate as a sink, so the registers behind a
# gate arrive later by the gate and its own tree, and those behind the
# builder's repeaters in the west later still. Delay buffers go in front of
# the early branches, each chain as high in the tree as the whole branch
# allows, up to the arrival of the latest 1% of the clock's registers. The
# LTE port's gated registers, about 3% of them, came 90 ps after the median
# on the tree of 7f4c4b1, and with the target at the latest 5% the registers
# spread over 98.0 ps at SS; with the latest 1%, over 30.8 ps.
proc clock_output {inst} {
  foreach name {Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc branch_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[dict exists $::register_at $iterm]} {
      lappend found $iterm
      continue
    }
    set output [clock_output [$iterm getInst]]
    if {$output ne "NULL"} {
      lappend found {*}[branch_registers [$output getNet]]
    }
  }
  return $found
}

# Delay that a net's whole branch can take, in ps
# A leaf net asks for the mean of its registers' distances to the target.
proc branch_room {net} {
  set rooms {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[dict exists $::register_at $iterm]} {
      lappend registers [expr {$::balance_target - [dict get $::register_at $iterm]}]
      continue
    }
    set output [clock_output [$iterm getInst]]
    if {$output ne "NULL"} {
      set room [branch_room [$output getNet]]
      dict set ::branch_room $iterm $room
      lappend rooms $room
    }
  }
  if {[llength $registers]} {
    set room [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    if {[llength $rooms]} {
      dict set ::group_room $net $room
    }
    lappend rooms $room
  }
  if {![llength $rooms]} {
    return 0.0
  }
  return [expr {max(0.0, [tcl::mathfunc::min {*}$rooms])}]
}

# Chain delay buffers in front of each branch
proc delay_branches {net given prefix} {
  foreach iterm [$net getITerms] {
    if {![dict exists $::branch_room $iterm]} {
      continue
    }
    set below [[clock_output [$iterm getInst]] getNet]
    set count [expr {max(0, int(round(([dict get $::branch_room $iterm] - $given) / $::branch_step)))}]
    if {$count} {
      lassign [location $iterm] x y
      set upper [$iterm getNet]
      $iterm disconnect
      for {set i 0} {$i < $count} {incr i} {
        set upper [clock_buffer ${prefix}_delay_[incr ::top_delay_index] $::delay_cell $x $y $upper]
      }
      $iterm connect $upper
      incr ::balance_count $count
    }
    delay_branches $below [expr {$given + $count * $::branch_step}] $prefix
  }

  # Delay a leaf's own registers beside its clock gates
  # The builder clusters gates with registers, so a leaf net often drives
  # both. Its registers then move as a group onto a chain whose last buffer
  # is a BUFx4f, which drives them as the leaf did.
  if {![dict exists $::group_room $net]} {
    return
  }
  set count [expr {int(round(([dict get $::group_room $net] - $given) / $::branch_step))}]
  if {$count < 1} {
    return
  }
  set registers {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {[dict exists $::register_at $iterm]} {
      lappend registers $iterm
      lassign [location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set x [expr {$sum_x / [llength $registers]}]
  set y [expr {$sum_y / [llength $registers]}]
  set upper $net
  for {set i 1} {$i <= $count} {incr i} {
    set master [expr {$i < $count ? $::delay_cell : "BUFx4f_ASAP7_75t_L"}]
    set upper [clock_buffer ${prefix}_delay_[incr ::top_delay_index] $master $x $y $upper]
  }
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $upper
  }
  incr ::balance_count $count
}

# Delay buffers of earlier runs gave 18.2 to 19.2 ps each at the slow
# corner in front of a tree's root, and 21.2 ps on average in the chains of
# the branches once placed. A second pass measures again and fills what the
# first left, against the same target. Each pass measures on a legal
# placement, since a new chain stands on one site until the placer spreads
# it, and its delay grows by the wires that this adds.
set delay_step 18.5
set branch_step 21.0
set balance_share 0.99
set balance_targets {}
proc balance_trees {trees} {
  foreach pass {1 2} {
    global_connect
    detailed_placement
    update_clock_arrivals
    foreach {label clock root pins} $trees {
      set ::register_at {}
      foreach pin $pins {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrivals $clock slow]} {
          dict set ::register_at [sta::sta_to_db_pin $pin] [expr {[dict get $arrivals $clock slow] * 1e12}]
        }
      }
      set root_net [[clock_output $root] getNet]
      set times [lsort -real [lmap iterm [branch_registers $root_net] {dict get $::register_at $iterm}]]
      set count [llength $times]
      if {$pass == 1} {
        dict set ::balance_targets $label [lindex $times [expr {int($count * $::balance_share)}]]
      }
      set ::balance_target [dict get $::balance_targets $label]
      set ::branch_room {}
      set ::group_room {}
      set ::balance_count 0
      set given [branch_room $root_net]
      delay_branches $root_net $given ${label}_balance
      puts [format "Top clock tree: pass %d, %s registers at %.1f to %.1f ps (p1 %.1f, p99 %.1f), %d delay buffers up to %.1f ps" \
        $pass $label [lindex $times 0] [lindex $times end] [lindex $times [expr {int($count * 0.01)}]] \
        [lindex $times [expr {int($count * 0.99)}]] $::balance_count $::balance_target]
    }
  }
}
balance_trees [list clk_core clk_core $core_root $::top_register_pins clk_reg clk_reg $reg_root $::top_register_pins]

# Build the port line of clk_core to the spine root
# The root stands in the middle of the north strip, and a buffer right at
# the east pin takes the input's slow edge off the long wire.
set die [$block getDieArea]
set strip_y [expr {double([$die yMax]) / $dbu - $::env(TOP_NORTH_STRIP) / 2.0}]
set middle_x [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set core_port [$block findBTerm clk_core]
set reg_port [$block findBTerm clk_reg]
proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}
lassign [port_location $core_port] port_x port_y
set spine_root [clock_line clk_core_spine [$core_port getNet] \
  [list [list $port_x $port_y] [list [expr {$port_x - 1.0}] $strip_y] [list $middle_x $strip_y]]]
puts [format "Top clock tree: spine root at (%.1f, %.1f) um" $middle_x $strip_y]

# Feed the register tree's root from the spine root
set root_input [$core_root findITerm A]
lassign [location $root_input] root_x root_y
set feed [clock_line clk_core_feed $spine_root \
  [list [list $middle_x $strip_y] [list $root_x $strip_y] [list $root_x [expr {$root_y + 1.0}]]]]
$root_input disconnect
$root_input connect $feed

# Build an arm of the spine to each side's banks
# The arm runs to a hub over the middle bank of its side. From the hub, a
# branch of equal stages runs to each bank, and a leaf buffer 1 um above the
# pin drives it. The middle bank's branch runs out and back along the strip,
# so that its stages carry the same wire as the outer branches. The leaf is a
# BUFx24, since the placed bank's view gives the pin 257 fF.
set branch_y [expr {$strip_y - 4.0}]
set sides {}
foreach pin $::top_bank_clock_pins {
  lassign [location $pin] x y
  dict lappend sides [expr {$x < $middle_x ? "west" : "east"}] [list $pin $x $y]
}
dict for {side banks} $sides {
  set banks [lsort -real -index 1 $banks]
  lassign [lindex $banks [expr {[llength $banks] / 2}]] hub_pin hub_x hub_y
  set hub [clock_line clk_${side}_arm $spine_root [list [list $middle_x $strip_y] [list $hub_x $strip_y]]]
  set reach 0.0
  foreach entry $banks {
    set reach [expr {max($reach, abs([lindex $entry 1] - $hub_x))}]
  }
  set stages [expr {max(1, int(ceil($reach / $spine_step)))}]
  foreach entry $banks {
    lassign $entry pin x y
    set bank [[$pin getInst] getName]
    set net $hub
    for {set i 1} {$i <= $stages} {incr i} {
      if {$x == $hub_x} {
        set branch_x [expr {$hub_x + $reach * min($i, $stages - $i) / $stages}]
      } else {
        set branch_x [expr {$hub_x + ($x - $hub_x) * $i / $stages}]
      }
      set net [clock_buffer clk_${bank}_branch_$i $spine_cell $branch_x $branch_y $net]
    }
    $pin connect [clock_buffer clk_${bank}_leaf BUFx24_ASAP7_75t_L $x [expr {$y + 1.0}] $net]
  }
}

# Feed the LTE port's branch from the spine root and balance it
# Its line runs west along the strip and down to the branch buffer. The
# trim below delays the whole branch to the registers' due time.
lassign [location $west_input] west_x west_y
$west_input connect [clock_line clk_core_west_line $spine_root \
  [list [list $middle_x $strip_y] [list $west_x $strip_y] [list $west_x [expr {$west_y + 1.0}]]]]
balance_trees [list lte clk_core $west_buffer $::top_west_pins]

# Hang each bank's reset register on its bank's leaf
# The register stands beside the bank's reset pin, near the leaf over the
# bank's clock pin. A chain of delay buffers for the bank's insertion brings
# it to the register tree's target, as the reset register on the tree was.
set reset_count [expr {int(round([bank_insertion slow] * 1e12 / $branch_step))}]
foreach iterm $::top_reset_clock_pins {
  lassign [location $iterm] x y
  set nearest ""
  foreach pin $::top_bank_clock_pins {
    set distance [expr {abs([lindex [location $pin] 0] - $x)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $pin
      set nearest_distance $distance
    }
  }
  set net [$nearest getNet]
  for {set i 0} {$i < $reset_count} {incr i} {
    set net [clock_buffer clk_reset_delay_[incr ::top_delay_index] $delay_cell $x $y $net]
  }
  $iterm connect $net
  puts [format "Top clock tree: %s hung on the leaf of %s through %d delay buffers" \
    [[$iterm getInst] getName] [[$nearest getInst] getName] $reset_count]
}

# Build the port line of clk_reg beside clk_core's
# Both clocks leave the chip's clock controller aligned. The clk_reg line
# takes the same buffers and steps 4 um north of it, to a root beside the
# spine root, and then the path of clk_core's tree towards the register
# file, so that the two clocks meet at the registers with few delay buffers.
set reg_y [expr {$strip_y + 4.0}]
lassign [port_location $reg_port] port_x port_y
set reg_spine [clock_line clk_reg_spine [$reg_port getNet] \
  [list [list $port_x $port_y] [list [expr {$port_x - 1.0}] $reg_y] [list $middle_x $reg_y]]]
set reg_input [$reg_root findITerm A]
lassign [location $reg_input] reg_root_x reg_root_y
set reg_feed [clock_line clk_reg_feed $reg_spine \
  [list [list $middle_x $reg_y] [list $reg_root_x $reg_y] [list $reg_root_x [expr {$reg_root_y + 1.0}]]]]
$reg_input disconnect
$reg_input connect $reg_feed

global_connect
detailed_placement
update_clock_arrivals
report_tree built

# Clock path of a pin up to the spine root or a port, as buffers from the top
proc clock_path {iterm stop} {
  set path {}
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver [[$net getFirstOutput] getInst]
    if {$driver eq $stop} {
      break
    }
    set path [linsert $path 0 $driver]
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
  }
  return $path
}

proc output_arrival {inst corner {clock clk_core}} {
  return [pin_arrival [$inst getName]/Y $corner $clock]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Delay of a line of the spine's buffers over a distance, in ps
proc line_delay {length} {
  return [expr {max(1, int(ceil($length / $::spine_step))) * $::stage_delay}]
}

# Delay buffers for a difference in ps, rounded to the nearest
proc delay_count {difference} {
  return [expr {max(0, int(round($difference / $::delay_step)))}]
}

# Delay buffers for a bank behind the latest, none that would pass it
proc bank_delay_count {difference} {
  return [expr {max(0, int(floor($difference / $::leaf_step)))}]
}

# Measure a stage of the spine
set spine_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_(core_spine|west_arm|east_arm|u_bank\d+_branch)_\d+$} [$inst getName]]} {
    lappend spine_insts $inst
  }
}
set spine_root_inst [[$spine_root getFirstOutput] getInst]
set spine_first [[lindex [[$core_port getNet] getITerms] 0] getInst]
set stage_count [llength [clock_path [$spine_root_inst findITerm A] $spine_first]]
set stage_delay [expr {([output_arrival $spine_root_inst slow] - [output_arrival $spine_first slow]) / ($stage_count + 1)}]

# A delay buffer gave about 25 ps in front of a bank's leaf, whose BUFx24
# is the heavier load. The trim at the end corrects what the estimates leave.
set leaf_step 25.0

# Registers of both clocks are due at the bank pins' mean arrival plus the
# banks' mean insertion
set bank_at {}
foreach pin $::top_bank_clock_pins {
  set bank [[$pin getInst] getName]
  dict set bank_at $bank [bank_pin_arrival $bank slow]
}
set latest [tcl::mathfunc::max {*}[dict values $bank_at]]
set target [expr {[tcl::mathop::+ {*}[dict values $bank_at]] / [dict size $bank_at] + [bank_insertion slow] * 1e12}]

# Read every arrival that the changes below need before making them
set core_mean [register_mean clk_core slow]
set core_depth [expr {$core_mean - [pin_arrival [$core_root getName]/A slow]}]
set reg_depth [expr {[register_mean clk_reg slow] - [pin_arrival [$reg_root getName]/A slow clk_reg]}]
set spine_at {}
foreach inst $spine_insts {
  dict set spine_at $inst [output_arrival $inst slow]
}
set reg_place [location $reg_input]
set nearest ""
foreach pin $::top_register_pins {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk_core]} {
    continue
  }
  set place [location [sta::sta_to_db_pin $pin]]
  if {$nearest eq "" || [distance $place $reg_place] < $nearest_distance} {
    set nearest [sta::sta_to_db_pin $pin]
    set nearest_distance [distance $place $reg_place]
  }
}
set core_path {}
foreach inst [clock_path $nearest $spine_root_inst] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    break
  }
  lappend core_path [list [[$inst getMaster] getName] [output_arrival $inst slow] [location [$inst findITerm Y]]]
}

# Equalize the banks' clock pins at the slow corner
# The buffers go in ahead of the changes by odb, after which the
# resizer's parasitics no longer match the netlist (EST-0104).
dict for {bank at} $bank_at {
  set count [bank_delay_count [expr {$latest - $at}]]
  if {$count} {
    add_delay [[$block findInst clk_${bank}_leaf] findITerm A] $count clk_$bank
    puts "Top clock tree: $bank takes $count delay buffers up to the latest bank"
  }
}

# Start the register tree where its own depth meets the banks' insertion
# The tree's root is fed from the point on the spine whose arrival, with a
# line of the spine's buffers to the root, comes nearest the registers' due
# time less the tree's own depth, and not after it. Points on the port line
# ahead of the spine root are left out: fed from the port line's first
# buffer, the registers shared 6 ps of derate with the banks' paths where
# they had shared 44 ps.
set root_due [expr {$target - $core_depth}]
set root_place [location $root_input]
set best ""
foreach inst $spine_insts {
  if {[string match clk_core_spine_* [$inst getName]] && $inst ne $spine_root_inst} {
    continue
  }
  set at [expr {[dict get $spine_at $inst] + [line_delay [distance [location [$inst findITerm Y]] $root_place]]}]
  if {$at <= $root_due + $stage_delay / 4 && ($best eq "" || $at > $best_at)} {
    set best $inst
    set best_at $at
  }
}
puts [format "Top clock tree: registers due at %.1f ps, their tree %.1f ps deep, its root due at %.1f ps" \
  $target $core_depth $root_due]
if {$best eq ""} {
  set count [delay_count [expr {$core_mean - $target}]]
  foreach head [$spine_root getITerms] {
    if {[string match clk_*_arm_* [[$head getInst] getName]]} {
      add_delay $head $count [[$head getInst] getName]
    }
  }
  puts "Top clock tree: the register tree is deeper than the banks need, both arms take $count delay buffers"
} else {
  foreach inst [clock_path $root_input $spine_root_inst] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  lassign [location [$best findITerm Y]] tap_x tap_y
  set feed [clock_line clk_core_feed [[$best findITerm Y] getNet] \
    [list [list $tap_x $tap_y] [list $root_x $tap_y] [list $root_x [expr {$root_y + 1.0}]]]]
  $root_input connect $feed
  puts [format "Top clock tree: register tree fed from %s at (%.1f, %.1f) um, %.1f ps with its line" \
    [$best getName] $tap_x $tap_y $best_at]
}

# Follow clk_core's path towards the register file with clk_reg
# The clk_reg line copies the buffers of clk_core's path from the spine
# root towards the clk_core register nearest clk_reg's tree root, as far as
# its tree's depth allows, one row band beside them.
set reg_due [expr {$target - $reg_depth}]
set copies {}
set last_at [output_arrival $spine_root_inst slow]
set last_place [list $middle_x $reg_y]
foreach entry $core_path {
  lassign $entry master at place
  if {$at + [line_delay [distance $place $reg_place]] > $reg_due + $stage_delay / 4} {
    break
  }
  lappend copies [list $master $place]
  set last_at $at
  set last_place $place
}
foreach inst [clock_path $reg_input [[$reg_spine getFirstOutput] getInst]] {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set net $reg_spine
foreach copy $copies {
  lassign $copy master place
  lassign $place x y
  set net [clock_buffer clk_reg_twin_[incr ::top_line_index] $master $x [expr {$y + 1.0}] $net]
}
set net [clock_line clk_reg_feed $net [list $last_place [list $reg_root_x [lindex $last_place 1]] \
  [list $reg_root_x [expr {$reg_root_y + 1.0}]]]]
$reg_input connect $net
puts [format "Top clock tree: clk_reg follows %d buffers of clk_core's path to %.1f ps, its tree %.1f ps deep, due at %.1f ps" \
  [llength $copies] $last_at $reg_depth $reg_due]

global_connect
detailed_placement
update_clock_arrivals
report_tree balanced

# Trim the registers of both clocks, and the banks
# The delay buffers and the lines were placed by estimate, and the slow
# corner's measure now adds what is left.
set bank_at {}
foreach pin $::top_bank_clock_pins {
  set bank [[$pin getInst] getName]
  dict set bank_at $bank [bank_pin_arrival $bank slow]
}
set latest [tcl::mathfunc::max {*}[dict values $bank_at]]
set target [expr {[tcl::mathop::+ {*}[dict values $bank_at]] / [dict size $bank_at] + [bank_insertion slow] * 1e12}]

# Delay the rest to the LTE port's registers where they come later
# Their branch runs 600 um from the spine root, and its gated registers
# stand behind trees of their own, so that only delay on the other paths
# can meet them.
set west_mean [register_mean clk_core slow $::top_west_pins]
set bank_extra 0
if {$west_mean > $target} {
  set bank_extra [expr {int(round(($west_mean - $target) / $leaf_step))}]
  set latest [expr {$latest + $bank_extra * $leaf_step}]
  set target [expr {$target + $bank_extra * $leaf_step}]
}
set trims {}
foreach clock {clk_core clk_reg} root [list $core_root $reg_root] {
  set count [delay_count [expr {$target - [register_mean $clock slow]}]]
  if {$count} {
    add_delay [$root findITerm A] $count $clock
  }
  lappend trims $count
}
set count [delay_count [expr {$target - $west_mean}]]
if {$count} {
  add_delay $west_input $count clk_core_west
}
lappend trims $count
dict for {bank at} $bank_at {
  set count [bank_delay_count [expr {$latest - $at}]]
  if {$count} {
    add_delay [[$block findInst clk_${bank}_leaf] findITerm A] $count clk_$bank
  }
  lappend trims $count
}
puts "Top clock tree: trimmed with [join $trims {, }] delay buffers (clk_core, clk_reg, the LTE port, then each bank)"
global_connect
detailed_placement
update_clock_arrivals
report_tree final
puts "Top clock tree: [llength [get_cells -quiet *_delay_*]] delay buffers in the tree"

# Stitch the scan chains again by clock leaf
source $::env(TOP_FLOW_DIR)/scan_reorder.tcl

# Keep the tree before timing repair
save_progress 4_1_tree

source $::env(TOP_FLOW_DIR)/cts_repair.tcl
