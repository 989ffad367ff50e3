# Bank hold margin by threshold swaps

source $::env(SCRIPTS_DIR)/load.tcl

# Load the swapped bank, with the SLVT LEF ahead of Liberty (ORD-2056)
source_env_var_if_exists PLATFORM_TCL
read_db {*}[hier_options] $::env(RESULTS_DIR)/5_8_late_swap.odb
set db [ord::get_db]
set block [ord::get_db_block]
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Annotate each corner with the closing stage's extraction
# The late swaps kept every wire, so that extraction still holds.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_7_close_after.spef
}

proc report_figures {label} {
  puts "Bank hold: figures $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -format end -group_path_count 10 -digits 1
  report_checks -path_delay min -format end -group_path_count 10 -digits 1
}

proc report_worst {} {
  foreach scene {slow fast} {
    foreach delay {max min} {
      set worst [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] 0]
      puts [format "Bank hold: %s %s worst slack %.1f ps at %s" $scene $delay \
        [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
    }
  }
}

report_figures "before swaps"
report_worst

proc flavour {inst} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> tag]} {
    return $tag
  }
  return ""
}

proc swap_flavour {inst tag} {
  set name [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$tag"]
  set twin [$::db findMaster $name]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
    return 0
  }
  return 1
}

proc setup_through {inst} {
  set setup 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  return $setup
}

# Slow a cell by one threshold on trial
# The swap stays if it gains hold at the path's end and every path through
# the cell keeps the setup margin. Swaps keep the footprint, so nothing is
# routed.
proc try_slower {inst end_pin} {
  set tag [flavour $inst]
  set slower [dict get {SL L L R} $tag]
  set master [[$inst getMaster] getName]
  set hold [get_property $end_pin slack_min]
  if {![swap_flavour $inst $slower]} {
    return 0
  }
  if {[setup_through $inst] < $::setup_margin || [get_property $end_pin slack_min] < $hold + 0.2} {
    swap_flavour $inst $tag
    return 0
  }
  puts $::changes "[$inst getName] $master [[$inst getMaster] getName]"
  puts [format "Bank hold: %s %s to %s, %.1f to %.1f ps at %s" [$inst getName] $master \
    [[$inst getMaster] getName] $hold [get_property $end_pin slack_min] [get_full_name $end_pin]]
  return 1
}

# Slow the flops and logic cells of every path under the hold margin
# Flat timing across the hierarchy read hold inside a block 4 to 6 ps worse
# than the block alone, so the bank keeps 8 ps, 2 ps above that. The
# capturing flop tries first, since a slower flop costs no feedthrough its
# setup. Clock tree cells and launching flops keep their threshold.
set hold_margin 8.0
set setup_margin 10.0
set changes [open $::env(RESULTS_DIR)/5_9_hold_swaps.txt w]
set count 0
for {set round 1} {$round <= 10} {incr round} {
  set paths {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_margin] {
    set cells {}
    foreach pin [[$path path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getNet] getSigType] ne "CLOCK" && ![[$inst getMaster] isSequential]
          && [flavour $inst] in {SL L}} {
        set cells [linsert $cells 0 $inst]
      }
    }
    set iterm [sta::sta_to_db_pin [$path pin]]
    if {$iterm ne "NULL" && $iterm ne ""} {
      set flop [$iterm getInst]
      if {[[$flop getMaster] isSequential] && [flavour $flop] in {SL L}} {
        set cells [linsert $cells 0 $flop]
      }
    }
    lappend paths [$path pin] $cells
  }

  set slowed 0
  foreach {end_pin cells} $paths {
    foreach inst $cells {
      while {[get_property $end_pin slack_min] < $hold_margin && [flavour $inst] in {SL L}
             && [try_slower $inst $end_pin]} {
        incr slowed
      }
    }
  }
  incr count $slowed
  puts "Bank hold: round $round, [expr {[llength $paths] / 2}] endpoints under $hold_margin ps, $slowed swaps"
  if {$slowed == 0} {
    break
  }
}
close $changes

# Time the bank afresh
# Trial swaps of flop masters can leave a stale worst slack behind.
sta::delays_invalid
report_figures "after swaps"
report_check_types -max_slew -max_capacitance -violators -digits 1
report_worst
puts "Bank hold: $count swaps"

write_db $::env(RESULTS_DIR)/5_9_hold.odb
puts "Bank hold: wrote 5_9_hold.odb"
